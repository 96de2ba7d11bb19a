Mouhoun-MDD specification
=========================

Mouhoun-MDD (level and top module ``mdd``) decodes the SBE market data of one
channel group of the feed-handler NIC. It takes the two live multicast feeds A
and B and the TCP replay stream from the PCS, passes the first copy of each
packet sequence number, fills gaps from the gap buffer and the replay stream,
and sends one normalized 256-bit record for each message block on an
AXI4-Stream. It is built flat in ASAP7 with about 84,000 cells and eight SRAM
macros, and its core runs at 1.125 GHz. A second speed grade runs the core at
1.25 GHz in the same slot (section The 1.25 GHz grade).

The ports, the formats and the rules seen from outside are specified in
Mouhoun-MDD ports and registers.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - instance
     - module
     - clock
     - job
   * - ``u_lane_a``, ``u_lane_b``, ``u_lane_r``
     - ``mdd_lane_eb``
     - lane, core
     - input register, elastic buffer of eight 67-bit entries (data, sync
       header, loss flag), Gray pointers with synchronizers
   * - ``u_hdr_a``, ``u_hdr_b``, ``u_hdr_r``
     - ``mdd_rx_header``
     - core
     - 64b/66b block decode, framing, Ethernet with an optional VLAN tag,
       IPv4, UDP (A, B) or TCP (replay), filters, FCS check, payload
       realigned so that the sequence number is at byte 0 of a word
   * - ``u_merge``
     - ``mdd_merge``
     - core
     - first-copy selection, parking in the gap buffer (``u_gap_ram0`` to
       ``u_gap_ram3``), replay staging (``u_stage_ram``), drain and cutover
   * - ``u_msg``
     - ``mdd_msg``
     - core
     - packet and message headers, template lookup (``u_dir_ram``),
       descriptor read (``u_desc_ram0``, ``u_desc_ram1``), one 32-byte
       window a block, replicated window registers
   * - ``g_field[i].u_field``
     - ``mdd_field_extract``
     - core
     - one field a window: select, normalize, place (i = 0 to
       ``NUM_FIELDS`` - 1)
   * - ``u_record``
     - ``mdd_record``
     - core
     - merges the placed fields, builds ``tuser``, record buffer and the
       output register
   * - ``u_ring``
     - ``mdd_ring``
     - ring, core
     - frame forwarding, register and table requests through a toggle
       handshake
   * - ``u_regs``
     - ``mdd_regs``
     - core
     - configuration, status, counters, table access
   * - ``u_core_rst``, ``u_rxa_rst``, ``u_rxb_rst``, ``u_rxr_rst``,
       ``u_ring_rst``
     - ``mdd_reset_sync``
     - own
     - reset release for each clock domain

Every SRAM sits behind a wrapper (``mdd_sram_256x64``, ``mdd_sram_256x128``,
``mdd_sram_64x28``) whose macro instance is ``u_macro``. Clock gates use
``mdd_clock_gate``, an ASAP7 ICG whose test enable is ``scan_en``. Crossings
use ``mdd_sync`` (two plain flops, ``meta_q`` and ``sync_q``).

``NUM_FIELDS`` is 6. Each descriptor table word holds four 32-bit
descriptors, so the two tables deliver eight descriptors in one read. A ninth
field would need a second read of a single-port table in every window cycle
and halve the window rate, so the count stays within 6 to 8. The trial
synthesis gave 83,863 cells at 8 and 78,936 at 6 (run r01 in runs/), both far
above the first estimate of 50,000, so the count was set to 6, which comes
nearest, and the planned size was corrected (section Area and outline). The
record places fields 0 to 5. Descriptors 2 and 3 of each table 1 word are
read with the word but not used.

Data flow
---------

Each lane's PCS words are registered on the lane clock and written into the
lane's elastic buffer. The core side reads a word once the synchronized
write pointer shows it, through an 8:1 multiplexer selected by a one-hot copy
of the read pointer. The header stage decodes the blocks, finds the frame,
checks the headers against the filters and sends the UDP or TCP payload as
64-bit beats whose first beat starts with the sequence number and carries the
payload length. The FCS is checked at the end of the frame, and the end beat
carries the status.

The merge unit takes the three header streams. A live packet is passed
cut-through, parked in the gap buffer or dropped, as the merge rules below
decide. Replay packets are always staged whole. Passed packets leave the
merge on the seg bus, in order of sequence number, as 256-bit beats.

The message unit walks each payload. It reads the template directory once for
each message and the two descriptor tables once for each block, and loads the
32 bytes from the block's first byte into the window registers together with
the descriptors. Each extractor takes one field from its copy of the
window in two cycles, and the record stage merges the placed fields,
adds ``tuser`` and holds the record in its buffer until the stream takes it.

Buses between units
-------------------

The header stage sends to the merge on one bus for each lane. A beat moves
when ``hdr_valid`` and ``hdr_ready`` are both high. Every packet is one or
more data beats, the first with ``hdr_sop``, followed by exactly one end beat.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - signal
     - width
     - meaning
   * - ``hdr_valid``
     - 1
     - a beat
   * - ``hdr_ready``
     - 1
     - from the merge
   * - ``hdr_sop``
     - 1
     - first data beat of a packet
   * - ``hdr_end``
     - 1
     - end beat, which carries only the status and no defined data. It
       follows the last data beat once the FCS is checked.
   * - ``hdr_data``
     - 64
     - payload bytes. Bytes 0 to 3 of the first data beat are the sequence
       number (little-endian).
   * - ``hdr_bytes``
     - 4
     - valid bytes of a data beat, 1 to 8 from byte 0, and 8 on every data
       beat but the last
   * - ``hdr_status``
     - 3
     - status on the end beat
   * - ``hdr_length``
     - 11
     - payload bytes, from the IPv4 total length, with the first data beat

The lane front end gives ``lane_rst``, the lane's core-side reset, to its
header stage and to the merge, so that the merge can end the lane's packet.

The merge sends to the message unit on the seg bus, with the same handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - signal
     - width
     - meaning
   * - ``seg_valid``, ``seg_ready``
     - 1
     - handshake
   * - ``seg_data``
     - 256
     - payload bytes, byte 0 first
   * - ``seg_bytes``
     - 6
     - valid bytes of a data beat, 1 to 32 from byte 0. It is a multiple of
       8 on every data beat but the packet's last, and 0 on the end beat.
   * - ``seg_sop``
     - 1
     - first data beat, with which the sideband below is valid
   * - ``seg_end``
     - 1
     - end beat (no data) with the final ``seg_status``
   * - ``seg_seq``
     - 32
     - packet sequence number
   * - ``seg_source``
     - 2
     - 0 lane A, 1 lane B, 2 replay
   * - ``seg_whole``
     - 1
     - the packet's end and status were known before its first beat left the
       merge (drained whole from the gap buffer or the replay staging).
       ``seg_status`` is then valid at ``seg_sop``.
   * - ``seg_length``
     - 11
     - payload bytes, at every ``seg_sop``
   * - ``seg_status``
     - 3
     - status on the end beat, and at ``seg_sop`` too for a whole packet
   * - ``seg_gap_skipped``
     - 1
     - first packet passed after a gap was abandoned
   * - ``seg_drained``
     - 1
     - the packet came from the gap buffer or the replay staging

The message unit knows the payload end at the packet start from
``seg_length``, so it drops a message that runs past the payload end before
it gives any record, in live and drained packets alike.

The message unit feeds the extractors with ``field_window`` and
``field_desc`` and passes ``rec_valid`` and ``rec_info`` in the same cycle.
The record stage delays ``rec_info`` by the extractors' two cycles and
returns one credit for each record that leaves its buffer. The buffer depth
``RECORD_CREDITS`` is declared once in ``mdd_pkg``.

Pipeline and latency
--------------------

A window of an in-order packet passed cut-through reaches the output
register at most 14 + k core cycles after the elastic-buffer read of the block
that completes the payload word holding the window's last byte, where the
window is the k-th that this block completes (k = 1 for the first). The
output register takes one record a core cycle, so each earlier window of the
same block delays it by one cycle, and the first window has 15. The header
stage realigns the payload and sends only whole words, so that block is in
general the one after the block holding the window's last byte. Cycle 0 below is the core
edge at which the block is loaded into the lane's read register.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - cycles
     - unit
     - work
   * - 0
     - lane front end
     - word and sync header into the read register
   * - 3 (4 for the last beat)
     - header stage
     - block decode and framing, header fields and filter compare, payload
       realignment by the header length, output register of the hdr bus
   * - 2 (3)
     - merge
     - lane select and the rule decision at a packet start (32-bit serial
       compare and select, one cycle, not pipelined), seg output register.
       The third cycle is taken when a higher control event holds the cycle.
   * - 7
     - message path
     - line buffer, message and group header fields with the block-start
       chain, directory and descriptor reads, window into the window copies,
       extractors, field merge and ``tuser``, output register. One more
       cycle for each earlier window completed by the same seg beat.

The end beat leaves the header stage 4 or 5 cycles after the terminate block is read. The directory
read and the descriptor read lie on the path when the word that completes a
window also carries its message's template ID. Both SRAMs give read data one
cycle after the address edge. For a window that reaches past the payload end,
the count starts at the read of the block that ends the frame.

Throughput and SRAM bandwidth
-----------------------------

Each header stage and the merge move one word a cycle for each stream. The
message unit, the extractors and the record stage take one window a cycle. A
live lane delivers at most 0.358 words a core cycle (402.83 MHz against
1,125 MHz), and the replay lane at most 0.143.

The message unit gives one window a cycle for blocks up to about 16 bytes, and
for larger blocks the drained input of 32 bytes a cycle is the limit. The
cycles that it loses (empty groups, a group after a long block, messages that
give no record, lines crossed without a header) are listed in Mouhoun-MDD
ports and registers, Output stream; a change of packet loses none. It takes an
end beat even with its line buffer full, since an end beat adds no line, so a
packet's end follows its last data beat and the last window of a drained
packet is not held for it. It takes a data beat while at most six of its eight
lines are held, counted from the oldest line that a stage read in the cycle
before. While the message walk is two lines or more behind the write line it
lends a seventh, counted from the oldest line read in the same cycle, so that
the merge stays far enough ahead of the walk to cover the two cycles that it
leaves between drained packets. It lends none while the walk stands near the
write line, where the block walk is what the buffer waits for and more lines
would only add windows for a live packet passed next to wait behind. The
message walk takes a packet up on its first line, wherever that lies in the
line buffer, reading the packet's first two lines into its header pair, each
in the slot of its line's parity, and the first header from the first, in the
cycle after it read the last header of the packet before.

Every macro is single-ported, so each port is budgeted as below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port
     - budget
   * - gap buffer, four 256x64 banks at one address (one 256-bit line)
     - Parked words are collected into lines and written four banks at a
       time, so parking takes at most 0.358 / 4 = 0.09 of the cycles, under
       0.1. A line write takes the port and a drain read waits. The drain
       reads one line in each remaining cycle, 32 bytes a cycle, which is
       faster than the message unit takes a block-dense payload. A drain
       that follows the writer through a packet still arriving stays one
       line behind it.
   * - replay staging, one 256x64
     - Writes come at 0.143 words a cycle and take the port through a write
       buffer of a few words while a staged read waits, so a staged packet
       is read at no less than 0.857 words a cycle and no replay word is
       lost.
   * - descriptor tables, two 256x128
     - One read for each window cycle, both tables at one address. A ring
       access steals one cycle and stalls only the descriptor read (the
       issue) for it.
   * - template directory, 64x28
     - One read at each message start, at most one a cycle. A ring access
       steals one cycle and stalls only the template lookup.

A ring access takes four 10 ns ring cycles for its frame alone and each node
has at most one access open, so table accesses steal far less than one cycle
in 45. The workload run that measures ``window_rate`` makes no table access
during the drain that it measures, because a stolen cycle would show in the
figure.

The gap buffer holds 8 KB (256 lines), which is five packets of 1,472 payload
bytes (46 lines each), and up to 8 parked packets. The replay staging holds
2 KB and up to 4 packets, one maximum-size replay packet of 1,460 bytes and
part of the next. A packet of more than 2,047 payload bytes fits in neither
and is never parked or staged. With the output ready only a quarter of the
time, back-to-back 1,448-byte replay segments overflow the staging and are
discarded.

Ring accesses to the directory and the tables are answered two core cycles
after the request. A directory write is answered only once every message
open at the write has finished its walk and its blocks have left the
lookahead and issue registers, which is later than their last descriptor
read.

Message path
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - size
   * - line buffer
     - 8 lines of 32 bytes, each packet starting on a new line
   * - packet table
     - 8 packets
   * - message queue
     - 4 messages
   * - lookahead and issue registers
     - one block each
   * - record buffer
     - 8 records, with 8 credits held by the message unit

The template directory is read at the lookup, which also counts a skipped
template in CNT_UNKNOWN_TEMPLATE. Messages that follow the end of a packet's
parsing are neither looked up nor counted. A block that starts past its
message end or past the payload end gives no window and ends its message's
walk. A block that starts exactly at the payload end gives a window of
zeros, and a root block always gives one. Sizes, lengths and offsets of
2,048 or more are taken as past the payload. The message unit is busy
(STATUS bit 3) while it holds a packet or a record is outstanding.

Merge rules
-----------

The merge keeps ``next_seq`` (the lowest sequence number not yet passed) and
whether it is set, the packet being passed and its number ``pass_seq``, the
park queue, the second-hole flag, the pending gap-skipped flag and the replay
staging queue. The park queue has 8 descriptors. Each holds either an entry
of the run of parked packets (with its head and ``park_next``) or a standby
copy of a packet that may be needed again. The staging queue holds up
to 4 packets.

Sequence numbers are compared in serial-number arithmetic. ``s`` is behind
``x`` when (s - x) mod 2^32 is 2^31 or more, and ahead of it when
(s - x) mod 2^32 is from 1 to 2^31 - 1. The floor is ``pass_seq`` while a
packet is being passed and ``next_seq`` otherwise. A packet is being passed
from the cycle its first beat is chosen until its end beat leaves the merge,
whether it comes from a lane, the gap buffer or the staging.

After a core reset, and after a resynchronize command, ``next_seq`` is unset.
The first packet start from A or B then sets ``next_seq`` to its number and
is passed as under rule 2. Replay packets never set it, and staged heads wait
while it is unset.

A packet start from A or B with sequence number ``s`` is handled by the first
rule that applies. "Park queue empty" below means that the run is empty, and
standby copies do not count.

1. ``s`` is behind the floor. The packet is a duplicate and is dropped and
   counted.
2. ``s`` equals ``next_seq`` and nothing is being passed. The packet is
   passed cut-through and ``next_seq`` becomes s + 1 at once, whether or not
   packets are parked. If it ends bad, its status says so and ``next_seq``
   returns to ``s``. If it was the packet that set ``next_seq`` and it ends
   bad, ``next_seq`` returns to unset and the park queue is emptied.
3. ``s`` equals ``pass_seq`` (the other feed's copy of the packet being
   passed). It is parked as a standby copy when the park writer is free and
   dropped otherwise. The copy is discarded when the passed packet ends good.
   When the passed packet ends bad, ``next_seq`` returns to ``s`` and the copy
   is drained in its place. A standby copy is parked even while a second hole
   is recorded, and even when the run already holds its number.
4. Any other ``s`` is ahead of the floor. This includes ``s`` equal to
   ``next_seq`` while a packet is being passed. The packet is parked if
   parking has not stopped and either the park queue is empty or ``s`` equals
   ``park_next``, and ``park_next`` becomes s + 1 once it ends good. A packet
   from the park head up to ``park_next`` - 1 is dropped as already parked. A
   packet ahead of ``park_next`` is dropped, and if it ends good while the
   run is still not empty, a second hole is recorded and parking stops until
   the run has drained. A packet ahead of the floor but behind the park head
   lies inside the open gap, so it is dropped as a park drop and records no
   second hole.

A start that would be parked while ``park_next`` equals ``next_seq`` finds a
run that holds only copies of numbers at or behind the floor, typically the
other feed's copy of the packet being passed. That run is ended, its entries
become standby copies, and the new packet starts a new run. Parking it as a
number above ``park_next`` would record a false second hole.

The park writer serves one packet at a time. A start that would be parked or
kept as standby while the writer is busy is dropped and counted. When the
feeds are close together, this drops the leading feed's copy while the writer
is still busy, which can lead to a second hole. A parked packet that ends bad,
does not fit in the gap buffer, or whose lane is reset is removed, and
``park_next`` returns to its number. A packet of more than 2,047 payload bytes
never fits. A packet drained behind the writer that turns out not to fit ends
with status 3, or 4 when its lane is reset.

When ``next_seq`` equals the park head and nothing is being passed, the
parked packets are drained in order, each as a passed packet that sets
``next_seq`` to s + 1. Standby copies are drained in the same way when their
number matches. The drain may follow the writer one line behind through a
packet that is still arriving, and that packet's status then comes at its end
as for cut-through (``seg_whole`` = 0). An entry behind the floor is
discarded. An entry equal to ``pass_seq`` is held until the passed packet
ends.

The cutover back to the live feeds is rule 2 at the next packet start once
the park queue is empty. Its 32-bit serial compare and select is done in one
cycle and is not pipelined.

Every replay packet is staged whole, and one that ends bad or does not fit is
discarded in the staging. The staged head is passed, whole and good, when its
number equals ``next_seq``, nothing is being passed and the park head is not
``next_seq``. When the park head and the staged head both equal
``next_seq``, the park drain goes first. A staged head behind the floor is
discarded, and one equal to ``pass_seq`` is held until the passed packet
ends. A staged head ahead of ``next_seq``, while nothing is being passed and
the park head is not ``next_seq``, is discarded and counted, so the staging
never blocks.

The gap-abandon command acts only when a gap is open (park queue not empty,
head ahead of ``next_seq``), nothing is being passed and the park head has
ended good. It sets ``next_seq`` to the park head and is counted. Otherwise it
does nothing, and the host may issue it again. A head that is still arriving
could yet end bad and be removed, which would leave ``next_seq`` at a number
that no feed sends. After an abandon the gap-skipped flag stays pending until
a passed packet ends good, and every packet passed meanwhile carries
``seg_gap_skipped``, so a bad live copy and the good copy after it both carry
it.

The resynchronize command ends any packet being passed as aborted (status 4),
stops the park writer and discards its packet, empties the park queue, the
staging and the second-hole flag, and leaves ``next_seq`` unset. Only packets
that start after it can set ``next_seq``, and a new start waits until the
aborted packet's end beat has left.

A lane reset ends that lane's packet being passed as aborted, and
``next_seq`` returns to its number as for any bad end. The lane's packet
being parked, kept as standby or staged is discarded.

Gap open and the second-hole release also refer to the run only, while the
parked count in STATUS counts standby copies too.

The merge takes one control event a cycle, the first of these that is
pending.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - priority
     - event
   * - 1
     - resynchronize
   * - 2
     - lane reset
   * - 3
     - end of the packet being passed
   * - 4
     - end of the park writer's packet
   * - 5
     - good end above ``park_next`` (second hole)
   * - 6
     - gap abandon
   * - 7
     - live packet start, lane A before lane B
   * - 8
     - queue action (discard behind the floor, drain, staged pass or discard)

Starts from A and B in one cycle are therefore taken A first. There is no
bypass, and every decision reads registered state. A drain or staged pass
waits for a cycle after any event, so that its compare flag matches the state
it acts on. The good end of a drain changes no compare, so when the next
parked entry is ready and no event came in the cycle before, that end also
starts its drain in the same event. A backlog of parked packets then leaves
the merge with two cycles between the last data beat of one and the first of
the next, one of them the end beat. Only a pass needs room in the merge's
output buffer, so a start that is dropped, parked or kept as standby never
waits for the output.

The Murphi models in ``model/`` check these rules. Their README lists what
the models leave out and the counterexamples that became tests.

Tolerated output stall
----------------------

When ``m_axis_tready`` is low, the record buffer fills, the message unit stops
issuing windows when its credits run out, its input buffer fills and the seg
bus stops. The merge then stops taking beats of the packet being passed, and
the header stage and elastic buffer of that packet's lane fill. The other
live lane is not held, because its copies are dropped as duplicates or
written to the gap buffer, and neither waits for the output.

At full line rate a lane writes 0.358 words a core cycle, so the eight
entries of the elastic buffer last 8 / 0.358 = 22.3 cycles. A stall of
32 cycles brings 32 x 0.358 = 11.5 words, so the header stage, the merge and
the message unit must together hold at least four more words (32 bytes) of
the stalled packet beyond the elastic buffer. The plan puts two words in the
header stage's realignment and output registers, one in the merge's output
register and at least one in the message unit's input buffer after its
credits have run out. With that, a stall of 32 core cycles loses no word.

A longer stall can overflow the elastic buffer. The words lost are flagged,
and the packet ends truncated (status 3). The silence timeout of the header
stage counts only cycles in which the stage could take a word and the buffer
offers none, so a stall never turns into a block error.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - clock
     - frequency
     - period
     - contents
   * - ``core_clk``
     - 1,125 MHz
     - 888.89 ps
     - all logic not listed below, and the eight SRAM macros
   * - ``rxa_clk``, ``rxb_clk``
     - 402.83 MHz
     - 2,482.44 ps
     - the lane's input register, elastic-buffer entries and write side
   * - ``rxr_clk``
     - 161.13 MHz
     - 6,206.17 ps
     - the same for the replay lane
   * - ``ring_clk``
     - 100 MHz
     - 10,000 ps
     - the ring node and its side of the handshake

The five clocks are asynchronous to each other. Setup uncertainty is 3% of
each period (74.5, 186.2 and 300 ps on the lane and ring clocks). On the core
clock 3% is 26.7 ps, and the constraints use the limit of 27 ps. Hold
uncertainty is 8 ps.
Cells and nets are derated by 5% early and late. Setup is timed at SS
(0.63 V, 100 C) and hold also at FF. The macros have a typical view only and
are derated by 10% either way, so their figures are estimates.

There are two modes. In ``func`` the scan pins are held at 0. In ``shift``
every clock runs at 100 MHz with 300 ps of setup uncertainty,
``scan_en`` and ``scan_mode`` are held at 1, and every reset pin is held
deasserted, as the tester does while it shifts.

Each crossing is one of three schemes, each bounded to 800 ps from register
to register without a hold check: a Gray pointer or toggle through
``mdd_sync``, a word held still while its pointer or toggle is pending (the
elastic-buffer entries and the ring request and response fields), and a reset
pin into its synchronizer.

Each domain has its own active-low reset pin. ``mdd_reset_sync`` asserts the
reset asynchronously into two asynchronous-reset flops (``async_q``) and
passes it through two plain flops (``hold_q``), so the reset that reaches the
logic is synchronous at both edges. In ``scan_mode`` its output is the raw
pin. Only the ``async_q`` flops have a reset pin. Every other flop is plain,
with a synchronous reset where it holds control state, so it can become an
ASAP7 scan flop. Datapath registers are not reset.

Each lane has a second synchronizer (``u_core_side_rst``) that brings its
reset pin into the core domain. Its core-side reset ``lane_rst`` is set by
that output or the core reset. The lane's write side stays in reset until the
core side has left reset (a level synchronized back into the lane clock), so
both Gray pointers restart from zero together.

``lane_rst`` is held until the write side has been seen in reset (a one-bit
synchronizer back into the core) and the synchronized write pointer reads
zero. Without this hold, a core reset shorter than the round trip let the
read side restart against a write pointer left from before the reset. The
lane therefore takes words from the 12th edge of its clock after its own
reset pin rises, and after a core reset alone as soon as the release reaches
the lane domain. What each reset does alone is specified in Mouhoun-MDD
ports and registers, section Resets.

Area and outline
----------------

The trial synthesis at ``NUM_FIELDS`` = 8, recorded in ``runs/`` with the
flow's run to placement, gave the cell counts below. The floorplan step takes
the cell area from the netlist with every flip-flop counted as its scan
version.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - count
     - area (um2)
   * - registers
     - 20,376
     -
   * - cells with scan
     - 83,863
     - about 14,300
   * - fakeram_256x64, 16.72 x 42 um
     - 5
     - 3,511
   * - fakeram_256x128, 16.72 x 84 um
     - 2
     - 2,809
   * - fakeram7_64x28, 14.63 x 6 um
     - 1
     - 88
   * - macros
     - 8
     - 6,408
   * - core at 52% of cells and macros
     -
     - about 39,800

The first estimate was 13,000 flip-flops and 50,000 cells in 7,800 um2, and
the size here replaces it. The registers come mainly from the three lane
front ends, the message unit's line buffer, the window register and its
copies, the extractor pipeline and the record buffer.

The macro area is 5 x 16.72 x 42 + 2 x 16.72 x 84 + 14.63 x 6 = 6,408 um2, and
the core is (14,300 + 6,408) / 0.52 = about 39,800 um2. At 1.25:1 and rounded
to whole sites and rows this is 178.6 um by 223.3 um, and the long edges face
west and east, so the west edge has room for the wide interfaces. The die
adds a margin of 2.16 um on each side, a whole number of rows, sites and M4
and M5 tracks, so that the grid stays aligned, and measures 182.9 um by
227.6 um. Cells are RVT, and SLVT is used only where timing needs it, for at
most 32% of the cells.

The outline was fixed at RTL freeze, since both neighbors abut the block. The
frozen RTL synthesizes to 13,690 um2 of cells counted with scan, which with
the macros at 52% and 1.25:1 gives a core of 3,256 sites by 814 rows, 175.82 um
by 219.78 um. The die is 180.144 um by 224.100 um (40,370 um2, 1.244:1). The
floorplan step now uses these figures as they stand. It reports the starting
utilization of the netlist it is given and stops when that exceeds 53%.

Floorplan
---------

Data enters at the north-west, goes east to the merge and the gap buffer,
turns south through the message unit to the extractors, and leaves at the
south-west. Coordinates below are from the south-west corner of the core.
The macros are placed against the north and east edges of the core, and the
regions of logic scale with it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - region
     - extent (um)
     - holds
   * - west edge, north
     - x 0 to 46, y 132 to 223
     - lane front ends and header stages, each beside its own pins, with
       the elastic buffers and synchronizers in tight clusters
   * - north edge, east of the lanes
     - x 67 to 176, y 179 to 221
     - gap-buffer banks 0 to 3 and the replay staging SRAM in one row, pins
       facing west, with a routing channel of 6.48 um between macros
   * - centre, north
     - x 46 to 179, y 135 to 179, and x 46 to 67 up to the north edge
     - merge unit, below and west of the SRAM row
   * - centre
     - x 46 to 130, y 104 to 135
     - message unit and the window register
   * - south-east corner
     - x 130 to 179, y 0 to 91
     - the two descriptor tables side by side with a channel of 6.48 um
       (x 136 to 177), and the directory above the western one, pins facing
       west toward the extractors
   * - south centre
     - x 46 to 130, y 0 to 104
     - extractors around the replicated window copies
   * - west edge, south
     - x 0 to 46, y 0 to 132
     - record stage and output registers beside the ``m_axis`` pins
   * - east edge, middle
     - x 130 to 179, y 91 to 135
     - ring node, registers and the ``core_clk`` entry

The north row is five macros of 16.72 um with four channels, about 109.5 um
wide, and 42 um deep. The corner block is two macros of 16.72 um with one
channel, 39.9 um wide, 84 um tall, with the directory 6 um tall above it.
Macros are placed unrotated (R0), which puts their pins on the west side, at
positions on a 2.16 um grid. Every macro keeps a halo of 1.08 um free of
cells.

Cells fill the remaining 33,500 um2 at about 43%. A strip of 6.48 um along the
west edge takes cells up to 40% density, so that the registers at the pins
find room and no other logic settles there. The window register is replicated,
one copy for each pair of extractors, and the copies are kept through
synthesis. The group-chain loop in the message unit and the cutover loop in
the merge are placed compactly.

The west edge holds 514 pins in the neighbors' port order, spread evenly over
the core's height: 207 lane pins from the north (about 90 um), then 307
output-stream pins (about 133 um), at a pitch of about 0.43 um, which is 9 M4
tracks, on M4 and M6 by turns. The east edge holds ``core_clk`` and
``core_rst_n`` at the middle, the ring pins and the scan pins. Signals route
on M1 to M7.

Clock plan
----------

There are five trees, one for each clock. Each has an insertion delay of at
most 350 ps and a skew of at most 80 ps.

The core tree enters at the middle of the east edge. Its trunk runs west on
M5 and M6 to the centre of the sinks, and the tree builder balances the
branches from there. The SRAM clock pins are taken off while the tree is
built. Each SRAM then gets a clock buffer of its own beside its clock pin, fed
from the net that feeds the nearest leaf buffer, so it is clocked at the level
of the register leaves and the read-data paths see no extra skew. Hung on a
leaf net directly, three SRAM pins shared one leaf, and the replay staging
SRAM became the latest core sink (skew 81.8 ps at SS, run r06). Clock gates
are nodes of the tree.

The lane trees are short and local. Each drives only its lane's input
register, elastic-buffer entries, write pointer and synchronizers (about 620
flops in a cluster of some 35 by 25 um) from the clock pin beside the lane's
data pins. A short lane tree keeps the Gray pointer bits close together. It
also eases hold at the input registers, where data may arrive 60 ps after the
clock pin on A and B and 0 ps after it on replay, so the router adds hold
delay on the input nets where the tree's insertion exceeds that.

The ring tree serves the ring node at the east edge, about 250 flops.

Each Gray pointer bus stays inside its lane's cluster. Every bit arrives in
under 800 ps and within 100 ps of the other bits of its bus.

Power grid
----------

The grid has M1 and M2 rails along the rows, straps on M5 and M6 over the
whole core, straps up to M7, and top straps on M8 and M9 where the supply
pins lie. The macros' power pins are M4 stripes, reached from the M5 straps
over each macro.

The static drop is limited to 2% of the supply on each rail, 14 mV at the
typical 0.70 V at which power is computed. The macro powers are 4 mW for each
256x128, 2.5 mW for each 256x64 and 1 mW for the 64x28, 21.5 mW together
(31 mA). The cells are estimated at about 48 mW (68 mA), from 20,376 flops at
about 2 uW each with the clock tree (41 mW) and the other cells at 10%
activity (about 7 mW). The sign-off power of the workload run replaces this
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part of the grid
     - share
     - reason
   * - M8 and M9 from the pins
     - 3 mV
     - wide top straps, short path
   * - M5 to M7 straps
     - 4 mV
     - carry the macro rows' current
   * - M1 to M4 and the rails
     - 7 mV
     - narrow rails dominate the resistance

The worst drops are expected over the south-east corner (9 mW of macros
beside the extractors) and under the north SRAM row (12.5 mW), so the strap
pitch over these regions is set from the figures of the first layout.

Scan
----

The flip-flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement into eight chains.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - chain
     - clock
     - estimated length
   * - ``scan_in[0..3]``, ``scan_out[0..3]``
     - ``core_clk``
     - about 4,600 flops each
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``rxa_clk``
     - about 620
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``rxb_clk``
     - about 620
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``rxr_clk``
     - about 620
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - about 250

No chain crosses a clock domain, and no chain ends on a synchronizer's first
stage. The ``async_q`` flops of the reset synchronizers stay out of the
chains. In shift mode the reset synchronizers pass the raw pins, and
``scan_en`` gets its own buffer tree. A shift simulation flushes every chain.

Port drivers, loads and budgets
-------------------------------

The PCS and the strategy engine abut the west edge and the ring neighbors the
east edge. Each drives and receives through its own port buffers, so every
input, clocks included, is driven by an RVT BUFx4 (``BUFx4_ASAP7_75t_R``),
and every output sees 3 fF (a buffer input of about 0.6 fF and some 12 um of
M4 at 0.19 fF/um). The constraints and the sign-off settings give the same
driver and load on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - ports
     - budget outside
     - inside the block
   * - ``rx?_valid``, ``rx?_header``, ``rx?_data`` on A and B
     - input 1,240 ps, 60 ps min, from the clock pin
     - 2,482 - 74.5 - 1,240 = 1,168 ps to the input register, plus the lane
       tree's insertion
   * - ``rxr_*``
     - input 3,100 ps, 0 ps min, from the clock pin
     - 2,920 ps
   * - ``m_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``
     - output 400 ps, against the mean core clock arrival
     - 888.9 - 27 - 400 = 462 ps from the output register's clock to the
       pin, skew included
   * - ``m_axis_tready``
     - input 400 ps, against the mean core clock arrival
     - 462 ps to the enables of the output register and the record buffer
       (about 320 loads)
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns each way
     - 5.7 ns
   * - ``core_rst_n``, ``rx?_rst_n``, ``ring_rst_n``
     - asynchronous; an input delay of 100 ps against the mean clock
       arrival of its domain only places it for the timer
     - 800 ps to every register, ignoring clock latency, with no hold check

Each reset synchronizer's ``scan_mode`` bypass drives a net that synthesis
keeps, so the bypass is a gate of its own, which the functional mode's case
analysis on ``scan_mode`` cuts. When synthesis folded the bypass into the
reset logic, the pin reached about 2,200 registers as data, the crossing check
failed, and shift-mode hold repair padded those paths until routed setup fell
to -265.8 ps (runs r03 and r04). Every path from a reset pin to a register is
bounded like a crossing and has no hold check.

The 1.25 GHz grade
------------------

Release 1.2 adds a second speed grade, ``mdd_1250``, for NICs whose chip PLL
runs the core at 1.25 GHz. It is release 1.1's RTL with ``NUM_FIELDS`` at 6,
implemented from synthesis on in a build folder of its own
(``build/mdd_1250``), and release 1.1's testbench runs it with the core clock
at 800 ps. It keeps the function, the register map and the ID (0x4D440002),
the outline, the pins with their coordinates, layers and order, the lane,
ring and shift clocks, and every port budget, the output stream's 400 ps
included. The targets stay those of the 1.125 GHz grade, with skew of 80 ps
and insertion of 350 ps on every tree, Gray-bus bits under 800 ps and within
100 ps of each other, 15 core cycles of latency, SLVT on at most 32% of the
cells and a static drop of 2% on each rail. Clocks, modes, ports, instances
and registers keep their names. Only the core clock and what follows from it
differ.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.125 GHz (releases 1.0, 1.1)
     - 1.25 GHz (release 1.2)
   * - ``core_clk`` period
     - 888.89 ps
     - 800 ps
   * - ``core_clk`` setup uncertainty
     - 27 ps
     - 24 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - latency of 15 core cycles
     - 13.3 ns
     - 12.0 ns
   * - SRAM static power for the drop, each 256x128, 256x64 and 64x28
     - 4, 2.5 and 1 mW
     - 4.444, 2.778 and 1.111 mW
   * - SRAM static power, all eight
     - 21.5 mW
     - 23.9 mW (34 mA)
   * - design file
     - ``design.json``, ``eco/design.json``
     - ``grade_1250/design.json``
   * - functional constraints
     - ``constraints/mdd_func.sdc``
     - ``constraints/mdd_1250_func.sdc``
   * - sign-off configuration and limits
     - ``signoff/mdd.toml``, ``signoff/mdd_eco.toml``, with
       ``signoff/mdd.limits.toml``
     - ``signoff/mdd_1250.toml``, with ``signoff/mdd_1250.limits.toml``

The SRAM powers are the figures of section Power grid scaled by 1.25 / 1.125,
and the workload power is expected to scale in the same way, from release
1.1's 85.2 mW to about 94.6 mW, until the grade's workload run replaces the
estimate. The shift constraints (``constraints/mdd_shift.sdc``) serve both
grades, since every tree shifts at 100 MHz. ``make grade-src`` patches a copy
of the RTL and testbench to release 1.1, ``make grade-place`` runs the flow
to placement, and ``make grade-flow`` to the routed GDS.

Core cycle
~~~~~~~~~~

At SS with 5% OCV a register-to-register path in the core has 800 - 24 =
776 ps, against 888.9 - 27 = 862 ps at 1.125 GHz. Release 1.1's worst paths,
in the group-chain loop and the cutover loop, take about 838 ps (862 ps less
their slack of +23.6 ps), so they must become about 62 ps faster, some 8% of
the cycle. Both loops stay at one cycle. The time is found by placing the
macros and logic along the data flow, by sizing and by a lower threshold
voltage on the cells of the failing paths. A restructure of either loop is
RTL work and needs a placed report of the grade as its reason.

Output stream
~~~~~~~~~~~~~

The strategy engine's launch, setup and wire do not shrink with the core
clock, so the stream keeps its 400 ps outside the block and the shorter
period comes entirely out of the block's share.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - ports
     - 1.125 GHz
     - 1.25 GHz
   * - ``m_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``
     - 462 ps
     - 800 - 24 - 400 = 376 ps from the clock at the output register to the
       pin (clock-to-output, the port's buffer and wire)
   * - ``m_axis_tready``
     - 462 ps
     - 800 - 24 - 400 = 376 ps from the pin to the enables of the output
       register and the record buffer

The outputs of the routed design of run r12 had 160.7 ps of slack against
462 ps, so they take about 301 ps and fit. ``m_axis_tready`` takes
414 to 420 ps in release 1.1, 38 to 44 ps more than the grade allows.

A registered ready (a skid buffer) does not remove that path. AXI4-Stream
holds the output register while ``m_axis_tvalid`` is high and
``m_axis_tready`` low, so the enables of its 306 flops must follow the ready
of the current cycle. A skid buffer only takes the record buffer's 14 or so
loads off the net. The path is closed in one of two ways:

* a buffer tree on ``m_axis_tready``, placed with the output registers in
  the strip along the west edge
* a clock gate on the output-register bank, enabled by the register's load
  condition (``m_axis_tready`` high or no record held), so that the pin
  drives a few gate enables instead of 306 flop enables

Note that the clock gate is a node of the core tree above the bank's leaf
buffers, so its enable is timed against an earlier clock arrival than the
flops'. The budgets outside the block are not cut to make room.

Crossings and Gray buses
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints bound every crossing at 800 ps from register to
register, as at 1.125 GHz (``set_max_delay 800``, without a hold check). At
this grade that is exactly one core period. The bound stands against both
clocks of each crossing as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - clock
     - period
     - 800 ps is
     - consequence
   * - ``core_clk``
     - 800 ps
     - one period
     - a change launched at a core edge arrives before the next core edge.
       A change arriving in the core reaches the first synchronizer stage
       within one core cycle, so the one cycle for a late sample in the
       latency still covers it.
   * - ``rxa_clk``, ``rxb_clk``
     - 2,482 ps
     - 0.32 of a period
     - the read pointer reaches the lane's synchronizer within one lane
       cycle of its change
   * - ``rxr_clk``
     - 6,206 ps
     - 0.13 of a period
     - as for lanes A and B
   * - ``ring_clk``
     - 10,000 ps
     - 0.08 of a period
     - the held request and response fields settle long before their
       toggle is sampled

The Gray-bus target is unchanged, with every bit under 800 ps and the bits of
a bus within 100 ps of each other. A pointer on the core side steps at most
once a core cycle, so its successive codes are at least 800 ps apart, eight
times the allowed spread, and every edge of the lane clock samples a valid
code. A write pointer steps at most once a lane cycle (2,482 or 6,206 ps). In
release 1.0 the slowest bit took 138.5 ps and the widest spread was 17.6 ps
at SS (Integration notes, section Gray pointer buses). Both are wire and
cell delays inside the lane clusters and do not depend on the core period.

Rates, buffers and stall
~~~~~~~~~~~~~~~~~~~~~~~~

Every unit counts its work in core cycles, so with the same lanes a faster
core leaves each rate budget more room. The figures below are recomputed
with the method of sections Throughput and SRAM bandwidth and Tolerated
output stall.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.125 GHz
     - 1.25 GHz
   * - words of lane A or B a core cycle
     - 402.83 / 1,125 = 0.358
     - 402.83 / 1,250 = 0.322
   * - words of the replay lane a core cycle
     - 161.13 / 1,125 = 0.143
     - 161.13 / 1,250 = 0.129
   * - gap-buffer cycles taken by parking
     - 0.358 / 4 = 0.09
     - 0.322 / 4 = 0.081
   * - staged replay read, at least
     - 0.857 words a cycle
     - 1 - 0.129 = 0.871 words a cycle
   * - core cycles in one ring frame (40 ns)
     - 45
     - 50
   * - eight elastic-buffer entries during a stall
     - 8 / 0.358 = 22.3 cycles
     - 8 / 0.322 = 24.8 cycles
   * - lane words brought by a stall of 32 cycles
     - 32 x 0.358 = 11.5
     - 32 x 0.322 = 10.3
   * - stall held by the buffer and four words beyond it (12 words, 29.8 ns)
     - 12 / 0.358 = 33.5 cycles
     - 12 / 0.322 = 37.2 cycles
   * - margin over the 32 cycles of stall
     - 1.5 cycles
     - 5.2 cycles

The window rate stays at one window a core cycle. Every stage from the
header stage to the output register, and both one-cycle loops, work in core
cycles, and the drained input that the workload run measures with
``window_rate`` comes from the gap buffer at 32 bytes a core cycle, whatever
the lane clocks. The elastic buffers keep eight entries. In flow the core
reads up to one word a cycle, 3.1 times the rate of lane A or B, and a word
waits at most four core cycles for its read (two for the synchronizer, one
for a late sample and the read), 3.2 ns against 3.6 ns. During a stall of 32
cycles only 2.3 of the four words held beyond the elastic buffer are needed.
The 12 words last 29.8 ns at either grade, so the margin over the stated
stall grows from 1.5 to 5.2 core cycles.

Area
~~~~

The slot fixes the outline at release 1.0's die and core (section Area and
outline), so the grade's utilization is a derived figure and not a choice.
The trial synthesis of run r19 at 800 ps gave 80,670 cells (18,576 um2 of
cells, 13,715 um2 with every flop counted as its scan version), against
release 1.0's 82,255 cells at its first synthesis (run r13). With the
6,408 um2 of macros in the core of 175.82 by 219.78 um (38,642 um2) this is
a starting utilization of (13,715 + 6,408) / 38,642 = 52.1%, under the
floorplan step's stop at 53%. Sizing, hold repair and the ready tree add
cells in the layout, and the placed density is reported with its map in the
record of run r19.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT cells. The grade sets the flow variable
``CELL_VTS`` to RVT LVT SLVT, so repair in the layout may swap a cell to
SLVT where a path needs it, and SLVT stands nowhere else. The targets check
measures the SLVT share of the routed netlist's cells against the
specification's 32%.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop rises with the current, by about 1.25 / 1.125. Release 1.1
reads 1.79%, so the grade is expected at about 2.0%, at the limit. The grid
of section Power grid is kept as it is for the first layout. If the grade's
drop passes 2% on either rail, the grid gets more metal within the same
outline, first a finer strap pitch over the south-east corner and under the
north SRAM row, where the drop is worst.

Hold at FF
~~~~~~~~~~

Faster cells and a faster tree make hold at FF worse. Release 1.1 has 7.8 ps
of hold margin, on scan-shift paths in which a flop's output drives the scan
input of a chain neighbor on another clock leaf through a bare wire. Hold is
fixed at its cause. Chains stitched by location before the tree exists cross
from one leaf to another at most of their links, so the grade's chains are
reordered once the tree is built. Each chain keeps its flops, takes its
leaves one after another, nearest first, and walks each leaf's flops by
nearness, so that only one link a leaf crosses to another. Hold repair pads
what then remains under its margin. Every link joins flops of one
clock, so no lockup element is needed. The releases at 1.125 GHz keep their
chains as stitched.

Release 1.3: power recovery
---------------------------

Release 1.3, ``mdd_lp``, is the 1.125 GHz part with less power for the same
NIC slot. It has release 1.1's function, register map and ID, and from the
core side of the synchronizers inward its logic is cycle for cycle that of
release 1.1. It keeps the outline, pins, layers, positions and order of
releases 1.0 and 1.1, and every clock, mode, port budget and target of the
1.125 GHz grade. Its locked limits are those of ``mdd`` with two goals more:
``period_ns`` at most 0.88889 and ``power_mw`` at most 70.0 on the workload
run. It is implemented from synthesis on in ``build/mdd_lp``, with release
1.0's floorplan script and release 1.0's routed database as the frozen slot.

The RTL is release 1.1's with a second patch, ``lp/rtl.patch``, applied after
``eco/rtl.patch`` to a copy in the build folder, as the grade does. A patch
leaves the sources of releases 1.0 to 1.2 as they are, so their netlists and
routed layouts rebuild byte for byte. A parameter would have put the gates
and their enables into the common RTL behind a generate condition, and the
sign-off's coverage and mutants of every release would then have counted code
that three of the four never build.

Where the power is
~~~~~~~~~~~~~~~~~~

The sign-off's figure is the final netlist with its parasitics on the
locked testbench's workload run at TT, clock pins included. Release 1.1
gives 85.18 mW (run r31). Of this, 21.50 mW is the SRAMs' static power that
the limits add for each macro, and 63.68 mW is the per-instance table. The
table's largest part is not the cells: each SRAM's Liberty view charges
1.345 pJ on each edge of its clock pin, so the eight macros draw 25.27 mW
whether they are accessed or not.

.. list-table:: Release 1.1 on the workload (r31), mW
   :header-rows: 1
   :widths: 50 20

   * - group
     - power
   * - clock network (tree buffers and their wires)
     - 10.30
   * - sequential cells (flops, clock pins included)
     - 24.51
   * - combinational cells
     - 3.60
   * - macros: clock pins in Liberty
     - 25.27
   * - macros: static power from the limits
     - 21.50
   * - total (leakage 1.06 of it)
     - 85.18

.. list-table:: Release 1.1 by unit (r31), mW, cells of the clock tree apart
   :header-rows: 1
   :widths: 50 20

   * - unit
     - power
   * - message unit with the window copies (``u_msg``)
     - 9.73
   * - record stage (``u_record``)
     - 4.22
   * - merge unit (``u_merge``)
     - 4.15
   * - six extractors (``g_field[*].u_field``)
     - 4.04
   * - header stages (``u_hdr_a``, ``u_hdr_b``, ``u_hdr_r``)
     - 3.25
   * - lane front ends (``u_lane_a``, ``u_lane_b``, ``u_lane_r``)
     - 1.65
   * - registers (``u_regs``)
     - 0.97
   * - ring node and reset synchronizers
     - 0.09
   * - clock tree buffers
     - 10.30
   * - SRAM clock pins (eight macros)
     - 25.27

``scripts/power_by_unit`` sums the table by unit. A cell whose name carries no
unit goes to the unit that holds most of the registers, SRAM pins and ports
that its fan-out cone reaches. ``scripts/enable_shares`` gives each register
bank's load enable on the same workload run, taken as the select of the hold
multiplexer in synthesis's word-level netlist. Of 18,535 flops in banks of
eight or more, 7,310 load in an average core or lane cycle. The banks that
load at every edge are pipeline stages with no enable (the window copies, the
issue, message and header pairs, the extractors' two stages, the staged
window). The banks behind an enable load rarely:

.. list-table:: Load-enable share of the largest banks on the workload (r31)
   :header-rows: 1
   :widths: 45 15 10 15

   * - bank
     - clock
     - flops
     - share
   * - ``u_msg.line_q``
     - core
     - 2048
     - 0.004
   * - ``u_record.buffer_data_q``, ``buffer_user_q``
     - core
     - 2432
     - 0.000
   * - ``u_merge.out_beat``
     - core
     - 630
     - 0.114
   * - ``u_lane_?.mem_q``
     - lane
     - 3 x 536
     - 0.122
   * - ``u_merge.in_word``
     - core
     - 482
     - 0.382
   * - ``u_msg.packet_seq_q``, ``u_merge.slot_seq``
     - core
     - 2 x 256
     - 0.000
   * - ``u_record.m_axis_tdata``
     - core
     - 256
     - 0.048
   * - ``u_regs.count_q``
     - core
     - 256
     - 0.008
   * - ``u_regs`` configuration and staging
     - core
     - 342
     - 0.002

So the clock pins of flops and SRAMs that load in a few percent of the cycles
are most of the power, and clock gating is the first means.

Clock gates
~~~~~~~~~~~

Every gate is ``mdd_clock_gate``, the ASAP7 integrated clock gate, with its
test enable on ``scan_en``, so that in shift every gate is open and the gated
flops stay on their chains. A gate's enable is the OR of every condition that
changes its bank: the load enable, and for a bank with a synchronous reset the
core reset and every clear. Enables come from registers or shallow logic. Where
the load condition reads a late input (``m_axis_tready``, the header stage's
ready), the enable uses a registered superset of it and the condition inside
the bank stays as it was.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 30 25 10 35

   * - gate
     - bank
     - flops
     - enable
   * - ``u_msg.g_line[i].u_gate`` (8)
     - line buffer line i
     - 256 each
     - a beat written this cycle into line i
   * - ``u_msg.g_packet[t].u_gate`` (8)
     - packet table entry t
     - 67 each
     - a segment beat of packet t (start, data or end)
   * - ``u_msg.u_message_pair_gate``
     - message pair
     - 512
     - the message line behind the writer, or a beat written
   * - ``u_msg.u_issue_gate``
     - issue pair, rotate and mask
     - 549
     - lookahead valid
   * - ``u_msg.u_staged_gate``
     - staged window
     - 256
     - the issue register loaded last cycle, or reset
   * - ``u_msg.u_window_gate``
     - three window copies
     - 768
     - the staged window loaded last cycle, or reset
   * - ``u_msg.u_descriptor_gate``
     - descriptor registers
     - 102
     - a descriptor read last cycle, or reset
   * - ``u_field_gate``
     - extractors' first stage, all six
     - 630
     - a window or descriptor loaded last cycle, or reset
   * - ``u_place_gate``
     - extractors' second stage, all six
     - 1734
     - the first stage loaded last cycle, or reset
   * - ``u_record.g_entry[e].u_gate`` (8)
     - output buffer entry e
     - 305 each
     - a valid record with the write pointer at e
   * - ``u_record.u_port_gate``
     - stream data and user
     - 304
     - a record waiting or arriving
   * - ``u_lane_?.g_entry[e].u_gate`` (3 x 8, lane clock)
     - elastic-buffer entry e
     - 67 each
     - a word in the input register with the write pointer at e
   * - ``u_lane_?.u_read_gate`` (3)
     - read register
     - 67 each
     - the buffer not empty
   * - ``u_regs.g_count[i].u_gate`` (8), ``u_filtered_gate``, ``u_overflow_gate``
     - event counters
     - 32 each
     - the counter's event, any register request, or reset
   * - ``u_regs.u_config_gate``
     - filters, staging
     - 342
     - any register request, or reset
   * - ``u_*.u_*_ram*.u_gate`` (8)
     - one SRAM's clock pin
     - macro
     - the macro's chip enable

The pipeline from the issue register to the extractors' outputs loads at
every edge in release 1.1, and each stage's next value is a function of the
stage before it alone. A stage's value can therefore change only in the
cycle after the stage before it loaded, and its gate opens then. The core
reset opens every such gate, so that after any reset of four core cycles or
more each stage again equals the function of its inputs, as in release 1.1.

Not gated: the Gray pointers and every synchronizer, the reset synchronizers,
the ring node, the header stages and the merge unit's state, whose load
conditions come from the group-chain and cutover loops or from the stream's
ready and would lengthen them. The info registers from the staged info to
the record stage load at every edge from a wide function of the packet
table, and stay as they are. Gates drive 32 to 1,734 flops, never ten or
fewer, and banks with one enable share one gate. The SRAM gates are the
exception: each macro's gate stands where release 1.1's clock buffer stood,
beside its clock pin.

Simulation and the delta cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In RTL simulation the gate is the kit's cell model, a latch that is
transparent while the clock is low and an AND with the clock. The gated
edge follows the root edge in the same time step, through gate primitives
that are evaluated in the active region before any nonblocking update of that
step. A register on a gated clock therefore samples the values of the time
step's start, as its neighbors on the root clock do. No register drives a
gate's clock input, and a gate's latch has closed on its enable before any
register on the root clock updates. The simulator loads the kit's sequential
models with every RTL run for this.

Release 1.3 is compared with release 1.1 by a monitor of the project's own,
bound to the ports from outside the testbench (``tests/mdd_beat_monitor.sv``).
It writes every stream beat and every ring flit with its core-cycle stamp,
and ``scripts/compare_beats`` requires the two releases' logs to be the same
in every run at every clock seed. ``scripts/gate_mutants`` shows the
comparison failing on scratch copies with a gate enable one cycle late and
with the reset left out of the configuration and counter gates.

Layout
~~~~~~

The tree builder builds through the gates: each flop gate is placed beside
its bank, and the tree below it is balanced with its domain. The SRAMs' clock
pins are still taken off the tree before it is built and joined at the
leaves' level afterwards. For release 1.3 the flow takes the macro's gate
off instead, places it beside the macro's pin, sizes it to ICGx8DC (an ICGx1
gave the pin 385 ps of slew at SS) and feeds it from the net of the nearest
leaf buffer. ``scripts/check_clock_trees`` measures every domain with its
gated nets, and lists each gate with its sinks, its latest arrival and its
spread. The chains are reordered by clock leaf after the tree, as in the
grade. Synthesis maps to RVT and LVT, and the layout's repair may use both.
No step after routing gives spare setup slack back as RVT or smaller cells:
the router's power recovery on the routed database changed no cell, and the
goal is met without it (section Release 1.3 in the release notes).
