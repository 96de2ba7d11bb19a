Mouhoun-MDD ports and registers
===============================

Mouhoun-MDD takes three PCS lanes (live feeds A and B and the replay stream),
passes the first good copy of each packet sequence number, and sends one
256-bit record for each SBE message block on an AXI4-Stream. Host software
loads the schema tables, sets the filters and reads the status and counters
over a 16-bit register ring. The structure and the budgets behind what is
seen here are in the Mouhoun-MDD specification.

This document describes releases 1.0, 1.1, 1.2 and 1.3. Releases 1.0 and 1.1
differ only in the register map: release 1.1 reads a new ID and adds a counter
clear to COMMAND. Release 1.2 is release 1.1 in a second speed grade, with
``core_clk`` at 1.25 GHz instead of 1.125 GHz, and release 1.3 is release 1.1
with clock gates. The ports, registers, ID (0x4D440002) and every count of
core cycles of releases 1.2 and 1.3 are those of release 1.1, so no register
tells the three apart. What is said of release 1.1 holds for releases 1.2 and
1.3, and every other statement holds for all four releases.

Ports
-----

The table gives every port in the port order of ``mdd``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rxa_clk``
     - in
     - 1
     -
     - lane A clock, recovered by the A SerDes, 402.83 MHz
   * - ``rxa_rst_n``
     - in
     - 1
     -
     - lane A reset, active low, asynchronous assertion
   * - ``rxa_valid``
     - in
     - 1
     - ``rxa_clk``
     - a 66-bit block in this cycle
   * - ``rxa_header``
     - in
     - 2
     - ``rxa_clk``
     - sync header of the block
   * - ``rxa_data``
     - in
     - 64
     - ``rxa_clk``
     - descrambled block payload
   * - ``rxb_clk``, ``rxb_rst_n``, ``rxb_valid``, ``rxb_header``,
       ``rxb_data``
     - in
     - as A
     - ``rxb_clk``
     - lane B, as lane A
   * - ``rxr_clk``, ``rxr_rst_n``, ``rxr_valid``, ``rxr_header``,
       ``rxr_data``
     - in
     - as A
     - ``rxr_clk``
     - replay lane at 161.13 MHz, as lane A
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - record
   * - ``m_axis_tuser``
     - out
     - 48
     - ``core_clk``
     - record header
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - a record
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last record of a packet, with the packet status
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - the strategy engine takes the record
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz, or 1.25 GHz in release 1.2
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a flit on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - flit from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a flit on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - flit to the next node
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - shift
     - test mode (reset synchronizers pass their pins), 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs. Bits 0 to 3 are on ``core_clk``, 4 on ``rxa_clk``, 5 on
       ``rxb_clk``, 6 on ``rxr_clk`` and 7 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs, bit for bit as ``scan_in``. They are tied low in the
       RTL until the chains are stitched.

All five clocks are asynchronous to each other.

Byte order
----------

Multi-byte values on the wire and in SBE are little-endian, except the
Ethernet, IPv4, UDP and TCP headers, which are in network order. Byte k of a
64-bit word, and of a 256-bit record or window, is bits [8k+7:8k]. Byte 0 is
the earliest on the wire.

Lane input
----------

Each cycle of the lane clock with ``rx?_valid`` high carries one 66-bit block.
``rx?_header`` is the sync header (2'b01 data block, 2'b10 control block, and
2'b00 and 2'b11 invalid) and ``rx?_data`` the descrambled payload, byte 0 in
bits [7:0]. For a control block, byte 0 is the block type.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - block type
     - meaning
   * - 0x78
     - start in lane 0. Bytes 1 to 7 are six 0x55 and the SFD 0xD5. The
       frame's first byte is byte 0 of the next block.
   * - 0x33
     - start in lane 4. Bytes 5 to 7 are 0x55. The next block holds 0x55,
       0x55, 0x55, 0xD5 in bytes 0 to 3 and frame bytes 0 to 3 in bytes 4
       to 7.
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate with 0 to 7 final frame bytes in bytes 1 to 7
   * - 0x1E
     - idle, between frames

A frame runs from the destination MAC address to the FCS, the CRC-32 of
IEEE 802.3 over all the bytes before it. The preamble and SFD bytes are not
checked. Inside a frame, an invalid sync header, a control block other than a
start or a terminate, or a terminate carrying an error character ends the
frame with status 2 (block error). An error character is the 7-bit control
code 0x1E. In a terminate block only the control characters after its data
bytes are checked. A start block inside an open frame ends that frame with
status 2 and starts the new frame.

A block that the elastic buffer flags as following lost words ends an open
frame at once with status 3 (truncated). The flagged block is discarded
unless it is a start block, which starts a new frame.

Frames and filters
------------------

The header stage of each lane takes Ethernet II with at most one 802.1Q tag
(EtherType 0x8100, four bytes, then the real EtherType), which must carry
IPv4 (0x0800). Any other tag, a second 0x8100 tag included, is taken as a
frame that is not IPv4. The IPv4 header must have version 4, an IHL of 5 or
more (options are skipped), MF = 0 and a fragment offset of 0, and protocol
17 (UDP) on lanes A and B or 6 (TCP) on the replay lane. DF is ignored. The
UDP header is 8 bytes. The TCP header is its data offset times 4 bytes, and a
data offset below 5 is filtered.

The payload length is the IPv4 total length less the IPv4 and UDP or TCP
headers, so Ethernet padding is dropped. The IPv4 header checksum, the UDP
checksum and the UDP length are not checked. The FCS covers the frame.

Each lane has a destination-address filter and a destination-port filter,
each enabled by its own bit of FILTER_ENABLE. An address register holds the
IPv4 address with its first byte on the wire in bits [31:24], and a port
register holds the port number in bits [15:0]. A frame is filtered when an
enabled filter does not match, when it is not IPv4 with UDP (or TCP on
replay) as above, when it is a fragment, or when its payload is shorter than
4 bytes. A filtered frame never reaches the merge and is counted once in
CNT_FILTERED. The fields that decide this all precede the payload, so no part
of a filtered frame is passed.

A frame that ends before its first payload word is sent to the merge gives
nothing, not even an end status. It is counted in CNT_FILTERED if it failed a
check before it ended and is counted nowhere otherwise. A frame that ends with
a block error in the block after the one holding the last byte of its first
payload word gives either nothing or a packet with status 2. Every other frame
reaches the merge as a packet whose sequence number is payload bytes 0 to 3,
and ends with one of these statuses.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - cause
   * - 0
     - good
     - the FCS is correct and the frame holds the payload and the FCS
   * - 1
     - FCS error
     - the FCS is wrong
   * - 2
     - block error
     - an invalid sync header, an unexpected control block, an error
       character, or the silence timeout
   * - 3
     - truncated
     - an elastic-buffer overflow inside the frame, or a frame too short for
       the payload end (from the IPv4 total length) and the four FCS bytes
       after it. Also a packet drained behind the park writer that turned
       out not to fit in the gap buffer.
   * - 4
     - aborted
     - a lane reset or a resynchronize command while the packet was being
       passed or parked

Statuses 5 to 7 are not used. When a frame meets several faults, its status
is that of the first in this order: lost words (3), a block error (2), a
terminate with an error character (2), a frame too short (3) and a wrong
FCS (1).

The silence timeout ends an open frame at the 64th core cycle in which the
header stage could take a word and its elastic buffer offered none. Cycles in
which the merge holds the header stage do not count, so a stalled output
never causes it.

An elastic-buffer overflow loses words. Each run of lost words is counted
once in CNT_OVERFLOW, however many words it lost and whether or not a frame
was open.

The longest payload taken is 1,472 bytes on A and B and 1,460 bytes on
replay. Longer payloads are outside the range of the design, and their
outcome is not specified. The gap buffer and the replay staging take packets
of at most 2,047 payload bytes.

SBE payload
-----------

A payload is one SBE packet. It starts with a 12-byte packet header
(sequence number u32, sending time u64), and messages follow back to back up
to the payload end.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - message field
     - bytes
     - meaning
   * - message size
     - 2
     - bytes of the message, these two included
   * - block length
     - 2
     - bytes of the root block
   * - template ID
     - 2
     - directory address
   * - schema ID
     - 2
     - not checked
   * - version
     - 2
     - not checked
   * - root block
     - block length
     -
   * - groups
     -
     - for each of the template's G groups, a 3-byte group header (entry
       block length u16, entry count u8) and that many entries of that
       length

G comes from the template directory. Anything after the groups up to the
message size is skipped, and the next message starts at the message start
plus the message size. Group headers and entries are located from the fields
above.

A message whose size is below 10, or that runs past the payload end, ends the
parsing of its packet. That message gives no record, nor does anything after
it in the packet, and the packet status is not changed. This holds in every
packet, live or drained. The same holds when fewer than 10 bytes are left
after the last message. A message whose template ID is 64 or more, or whose
template is not valid, gives no record, is skipped by its message size, and
is counted in CNT_UNKNOWN_TEMPLATE. The message that ends the parsing and the
messages after it are not counted.

Each block (the root block or one group entry) gives one window, the 32
payload bytes from the block's first byte. Window bytes past the payload end
read 0. Bytes past the block's own length are the payload bytes that follow
and are not masked. The root block always gives a window. A group entry that
starts past the end of its message, or past the payload end, gives no window,
and the message gives no more windows. An entry that starts exactly at its
message's end gives a window, and one that starts exactly at the payload end
gives a window of zeros. Sizes, lengths and offsets of 2,048 or more are taken
as past the payload end.

Packet selection
----------------

The merge passes each sequence number once with good status where it can,
and the output carries the packets it passes in the order it passes them. The
rules, the counters that they drive and the commands are given in the
Mouhoun-MDD specification, section Merge rules. Seen from the ports they give
the following.

* Packets are passed in increasing sequence number in serial-number
  arithmetic (modulo 2^32), through the wrap from 0xFFFFFFFF to 0.
* After a core reset or a resynchronize command, the first packet from A or
  B sets the expected number. If that packet ends bad, the expected number is
  unset again. Replay packets wait while it is unset.
* A live packet with the expected number is passed cut-through, with its
  records leaving before its end and its status on a status-only record.
* A copy from the other feed is kept until the passed copy's status is known,
  and it is passed if that copy ends bad. A packet can therefore appear
  twice, first with a bad status and then good.
* Packets ahead of the expected number are parked and passed later from the
  gap buffer (``tuser`` drained bit set), once the missing packets have come
  from either feed or from replay.
* A replay packet is passed only whole and good, when its number is the
  expected one.
* A gap is open while the park queue is not empty and its head is ahead of
  NEXT_SEQ. The missing numbers are NEXT_SEQ to PARK_HEAD - 1. Host software
  requests replay outside this block, or abandons the gap with the COMMAND
  register. The abandon acts only once the park head has ended good, and
  otherwise does nothing, so software may have to issue it again. After it,
  every packet passed carries the gap-skipped bit up to and including the
  first that ends good.
* Every packet that the merge passes gives exactly one ``tlast`` beat.

Two limits of the merge may surprise a user.

* The gap buffer has one writer. When the feeds are close together, the
  leading feed's copy of a packet to be parked is dropped while the writer is
  still busy with the previous one. The number can then be missing from the
  park queue, and the next good packet ahead of it records a second hole,
  which stops parking until the queue has drained. More numbers are then
  lost than the feeds missed.
* The replay staging holds 2 KB. When ``m_axis_tready`` is high only a quarter
  of the time, back-to-back replay segments of 1,448 bytes that give about one
  window for every 4 payload bytes overflow it, and the segments that do not
  fit are discarded and counted in CNT_REPLAY_DISCARD.

Output stream
-------------

The output is AXI4-Stream on ``core_clk``. A beat moves when
``m_axis_tvalid`` and ``m_axis_tready`` are both high, and a record stays on
the port unchanged until it moves. Each beat is one record.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``tuser``
     - field
   * - [7:0]
     - null bits of fields 0 to 5, bits 7:6 always 0 (0 on a status-only
       record)
   * - [13:8]
     - template ID (0 on a status-only record)
   * - [15:14]
     - block, 0 for the root and 1 to 3 for the groups (0 on a status-only
       record)
   * - [23:16]
     - entry index within its group, 0 for the root (0 on a status-only
       record)
   * - [26:24]
     - packet status, valid with ``tlast`` and 0 otherwise
   * - [27]
     - status-only record
   * - [28]
     - gap skipped, on every beat of each packet passed after a gap abandon
       up to and including the first that ends good
   * - [30:29]
     - source, 0 A, 1 B, 2 replay
   * - [31]
     - drained (the packet came from the gap buffer or the replay staging)
   * - [47:32]
     - sequence number bits 15:0

A window record has the placed fields in ``tdata``. A status-only record has
the full sequence number in ``tdata[31:0]``, the number of window records that
the packet gave in ``tdata[47:32]`` (saturating at 65,535), and 0 elsewhere.

For a packet that was known whole before it left the merge (drained after its
end, or staged replay) and that gives at least one window record, the last
window record carries ``tlast`` and the status. Every other packet (live
cut-through, a drain that followed the packet while it arrived, or a packet
with no window record) ends with a status-only record after its last window
record.

The records of a packet are in payload order, the root block of each message
before its group entries, groups in order and entries in order.

The output sends one window record a core cycle while ``m_axis_tready`` is
high, for blocks up to about 16 bytes. For larger blocks the drained input of
32 bytes a cycle is the limit. The message unit loses one cycle for each
empty group. It loses one for a group after a block that starts at payload
byte s and holds L bytes when ((s - 3) mod 32) + L is more than 58, which is
always the case for L above 58 and never for L of 27 or less.

The message unit reads at most one message header a cycle and moves through
the payload at most one 32-byte line a cycle, and it reads a header only in
the line that it has reached or in the first 27 bytes of the next. It
therefore also loses one cycle for each message that gives no record (fewer
than 10 bytes left after the last message count as one) and one for each
line that it crosses without reading a header, as after a message of more
than 32 bytes. These losses reach the output only when no message that has
passed its template lookup is waiting, as while the messages give one window
each.

A change of packet loses no cycle. In the cycle after it reads a packet's last
message header, the message unit takes the next packet up on that packet's
first line and reads the first message header from that line, so the two
headers are read in consecutive cycles. The first line may lie anywhere in
the line buffer, however far past the line of its last header the packet
before ends. This needs the packet's end and the next packet's first 22
payload bytes to have arrived by the cycle of the last header. A drained
backlog brings the bytes in time: while the message walk is two lines or more
behind the write line, the line buffer of eight lines takes a beat with up to
seven in use, one more than otherwise, which leaves the merge far enough
ahead of the message unit to cover the end beat and the cycle that the merge
leaves after it. Drained packets of twenty 26-byte messages thus give 100
window records in 100 core cycles, and packets of 86 messages of 16 to 18
bytes 344 in 344; packets of thirty 16-byte messages closed by one of 70 or
110 bytes, which end two or three lines past their last header's line, give
155 in 155, and packets of 20 to 40 messages of 14 to 18 bytes, each closed
by one of 10 to 120 bytes, 274 in 274 (``make faults-1.0``, cases
``drain_flat``, ``drain_flat_long``, ``drain_tail``, ``drain_tail_long`` and
``drain_tail_mixed``).

A live lane at full line rate brings 2.86 payload bytes a core cycle, or 2.58
in release 1.2. A live packet whose window records and lost cycles come to
more than one for every 2.86 (2.58) payload bytes therefore holds its lane,
whose elastic buffer can then overflow (status 3).

The header stage sends the payload realigned, in whole 8-byte words, so a
payload word is complete only when the lane block after the one holding its
last byte has arrived. Latency is therefore counted from the block that
completes the payload word holding the window's last byte, and for a window
that reaches past the payload end from the block that ends the frame.

The output register takes one record a core cycle, so the records that one
block completes leave one after another. A window record of an in-order
packet passed cut-through that is the k-th window record completed by its
block (k = 1 for the first) is in the output register at most 14 + k core
cycles after the elastic-buffer read of that block, or one core cycle after
the record before it, plus the cycles that the message unit loses between the
two, when that is later. At the ports the first bound is at most one lane
cycle and 18 + k core cycles, from the lane-clock edge that delivers the
block to the core edge at which the record is on ``m_axis_tdata`` with
``m_axis_tvalid`` high. The seventh window completed by one block is thus
bounded by 21 core cycles after the read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - input register into the elastic buffer
     - one lane cycle
   * - write pointer through the synchronizer
     - 2 core cycles
   * - late sample by the first synchronizer stage
     - 1 core cycle
   * - elastic-buffer read
     - 1 core cycle
   * - read to output register, k-th window of the block
     - 14 + k core cycles

For the first window of a block on A and B the bound is 2.482 + 19 x 0.889 =
19.37 ns, or 2.482 + 19 x 0.8 = 17.68 ns in release 1.2, and each later window
of the same block adds one core cycle. The first window's 15 core cycles from
the read are 13.3 ns at 1.125 GHz and 12.0 ns at 1.25 GHz. Replay packets are
passed only after they are staged whole, and no latency is specified for
them.

``m_axis_tready`` may be held low for 32 core cycles with A and B at full
line rate and no word lost. A longer stall can overflow an elastic buffer,
and the packets affected then end truncated (status 3). Nothing hangs, and no
record with good status carries wrong data. The window records of a packet
that ends with a bad status can hold any data.

Schema tables
-------------

The template directory has 64 words of 28 bits, one for each template ID.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [7:0]
     - first descriptor word, an address into both descriptor tables
   * - [9:8]
     - group count G, 0 to 3
   * - [27:10]
     - reserved, stored and read back as written

A separate template-valid bit for each template is cleared by a core reset.
It is set by a directory write whose data bit 31 is 1 and cleared by one whose
bit 31 is 0. Bit 31 is not stored in the SRAM. A directory read returns the
valid bit in bit 31, zeros in bits 30:28 and the stored word in bits 27:0.

Block b of a message (0 the root, 1 to 3 the groups in order) uses descriptor
word (first + b) mod 256. The directory word is read once at the start of a
message and used for all of its blocks.

Each descriptor table has 256 words of 128 bits. Word w of table 0 holds the
descriptors of fields 0 to 3, and word w of table 1 those of fields 4 to 7,
field k in bits [32k+31:32k] of its word. The decoder is built with six
extractors (``NUM_FIELDS`` = 6), so it places fields 0 to 5 only; descriptors
6 and 7 are stored and read back over the ring but place nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - descriptor field
   * - [4:0]
     - source offset in the window, bytes 0 to 31
   * - [6:5]
     - source size, 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8
   * - [7]
     - signed
   * - [8]
     - null check
   * - [9]
     - enable (0: the field places nothing)
   * - [14:10]
     - destination byte in the record, 0 to 31
   * - [16:15]
     - destination width, 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8
   * - [31:17]
     - reserved, written as 0

The source value is the little-endian integer of the source size at the
window offset, and bytes past window byte 31 read 0. It is sign-extended to
the destination width if signed and zero-extended otherwise, and a narrower
destination takes its low bytes. When null check is set and the source value
is the null value of its type (all ones of the source size if unsigned, the
most negative value of the source size if signed), the destination bytes are
written 0 and the field's null bit is set. The value is placed little-endian
in record bytes dest to dest + width - 1, and bytes past 31 are dropped.
When two enabled fields place into one record byte, the higher-numbered field
wins that byte. Record bytes that no enabled field places are 0.

A template in use is changed by writing the new descriptors into unused words
and then writing its directory word. The directory write is answered only
after every message that read the old directory word has made its last
descriptor read, so the old descriptor words can be reused after the
response and a record never mixes old and new descriptors.

Register ring
-------------

The ring carries 16-bit flits, one a cycle with ``ring_in_valid`` high. A
frame is four consecutive valid flits. A new frame starts at the first valid
flit after an invalid cycle or after the fourth flit of a frame. A request
for this node that is cut short is dropped without a response, unless it is
refused with status 1. Any other frame cut short is forwarded as a whole
frame would be, a request with its hop count less one.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - flit
     - bits
     - field
   * - 0
     - [15:12]
     - hop count
   * - 0
     - [11]
     - 1 response, 0 request
   * - 0
     - [10]
     - 1 write, 0 read
   * - 0
     - [9:8]
     - status of a response, 0 ok, 1 not ready, 2 address error
   * - 0
     - [7:0]
     - tag, returned unchanged
   * - 1
     - [15:0]
     - register address (32-bit word address)
   * - 2
     - [15:0]
     - data bits 15:0 (write data, or read data in a response)
   * - 3
     - [15:0]
     - data bits 31:16

The node forwards frames in order through a one-flit register, so
``ring_out`` is ``ring_in`` one cycle later. A response is forwarded
unchanged. A request with a hop count other than 0 is forwarded with the hop
count less one. A request with hop count 0 is consumed and leaves a four-flit
hole.

The response to a consumed request has flit 0 with the response bit set, hop
count 0, the request's write bit and tag and the status, flit 1 the address,
and flits 2 and 3 the read data, or the write data for a write. A read
answered with status 2 returns 0. The node sends a response after an idle
input cycle when its forward buffer is empty. Its flit 0 is on ``ring_out`` in
the cycle after the idle input cycle, in the place of that cycle's flit, and
flits 1 to 3 follow in the next three cycles. Frames that arrive while it
sends wait in the forward buffer, which never holds more than three flits.

A node has at most one access open, from the request until the last flit of
its response has been sent. A request that arrives meanwhile is answered at
once with status 1, and the open access goes on. Status 1 is answered in
place. The request frame is turned into its response as it passes and only
flit 0 changes, so the data flits of a refused read carry what the request
carried. While the core is in reset the node still forwards frames, and it
answers its requests with status 1 without any access.

Registers
---------

Registers are 32 bits wide, at word addresses, on the core clock. Where
releases 1.0 and 1.1 differ, the table gives both.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - address
     - name
     - access
     - meaning
   * - 0x0000
     - ID
     - RO
     - 0x4D440001 in release 1.0, 0x4D440002 in releases 1.1, 1.2 and 1.3
   * - 0x0001
     - COMMAND
     - WO
     - bit 0 resynchronize, bit 1 abandon gap, and in release 1.1 bit 2
       clear counters, each acting when written 1. Any combination can be
       written in one access. Release 1.0 drops bit 2. Reads return 0.
   * - 0x0002
     - FILTER_ENABLE
     - RW
     - bit 0 A address, 1 A port, 2 B address, 3 B port, 4 replay address,
       5 replay port
   * - 0x0004
     - A_ADDRESS
     - RW
     - destination IPv4 address for lane A
   * - 0x0005
     - A_PORT
     - RW
     - bits 15:0, destination UDP port for lane A
   * - 0x0006
     - B_ADDRESS
     - RW
     - destination IPv4 address for lane B
   * - 0x0007
     - B_PORT
     - RW
     - bits 15:0, destination UDP port for lane B
   * - 0x0008
     - R_ADDRESS
     - RW
     - destination IPv4 address for replay
   * - 0x0009
     - R_PORT
     - RW
     - bits 15:0, destination TCP port for replay
   * - 0x0010
     - NEXT_SEQ
     - RO
     - ``next_seq``
   * - 0x0011
     - PARK_HEAD
     - RO
     - sequence number of the park queue head, 0 when the queue is empty
   * - 0x0012
     - STATUS
     - RO
     - bit 0 ``next_seq`` set, 1 gap open, 2 second hole, 3 message unit
       busy (a packet held or a record outstanding), bits 15:8 parked
       packets (standby copies included), 23:16 staged packets
   * - 0x0020
     - CNT_PASSED
     - RO
     - packets passed, from any source, counted when the merge starts to
       pass the packet
   * - 0x0021
     - CNT_DUPLICATE
     - RO
     - duplicates dropped at their start (behind the floor). A standby copy
       or parked entry discarded later is not counted.
   * - 0x0022
     - CNT_BAD
     - RO
     - passed packets that ended bad
   * - 0x0023
     - CNT_FILTERED
     - RO
     - frames filtered, all three lanes
   * - 0x0024
     - CNT_PARK_DROP
     - RO
     - packets not parked or kept as standby (writer busy, ahead of
       ``park_next`` or behind the park head, already parked, parking
       stopped, gap buffer full)
   * - 0x0025
     - CNT_REPLAY_DISCARD
     - RO
     - replay packets discarded, for any cause
   * - 0x0026
     - CNT_ABANDON
     - RO
     - gaps abandoned
   * - 0x0027
     - CNT_UNKNOWN_TEMPLATE
     - RO
     - messages skipped for an unknown or invalid template, counted at the
       directory lookup
   * - 0x0028
     - CNT_RECORDS
     - RO
     - window records sent
   * - 0x0029
     - CNT_OVERFLOW
     - RO
     - elastic-buffer overflows (runs of lost words), all lanes
   * - 0x1000 + t
     - DIRECTORY[t]
     - RW
     - t = 0 to 63. Writes store bits 27:0, and bit 31 sets or clears the
       template-valid bit. Reads return the stored bits 27:0, zeros in bits
       30:28 and the valid bit in bit 31.
   * - 0x2000 + 4w + k
     - DESC0[w][k]
     - RW
     - table 0, word w (0 to 255), descriptor k (0 to 3)
   * - 0x3000 + 4w + k
     - DESC1[w][k]
     - RW
     - table 1, word w, descriptor k

Configuration registers reset to 0. Counters are 32 bits, wrap, are cleared
by a core reset and cannot be written. In release 1.1 they are also cleared by
COMMAND bit 2, as described below. Several pulses in one cycle (from
different lanes) are all counted. A unit raises a count event for one core
cycle, and the event is held for one cycle in an event register before it is
added to its counter. An event raised in cycle N is therefore added at the
edge that ends cycle N + 1. Unused bits of a written register are
dropped and read 0. A read of COMMAND returns 0 with status 0. A write to a
read-only register and any access to an unmapped address are answered with
status 2 and change nothing, and an unmapped read returns 0. A write response
echoes the write data.

A write to DESC0 or DESC1 with k from 0 to 2 goes into a staging register, one
for each table, which holds the three descriptors but not the word address. A
write with k = 3 writes the whole word, the three staged descriptors and its
own data, at its own w in one cycle of the table's port. A read of any k reads
the SRAM word. Software writes k = 0, 1, 2 and then 3 for one word. The
staged descriptors are kept after the k = 3 write, so a word that repeats
them needs only its k = 3 write. The staging registers reset to 0.

Every ring access to an SRAM takes one cycle of its port and stalls only the
step of the message unit that uses that SRAM (the template lookup for the
directory, the descriptor read for the tables).

Counter clear (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring access reaches the registers in one core cycle, its access cycle. A
write to COMMAND with bit 2 set loads 0 into all ten counters, CNT_PASSED to
CNT_OVERFLOW, at the core edge that ends its access cycle. Nothing else is
reset: ``next_seq``, the park queue, the staging, the filters and the
tables keep their state, and traffic goes on.

For a clear whose access cycle is C, the event register gives one rule for
every counter. After the clear, each counter holds exactly the events raised
in cycle C or later.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event raised in
     - outcome for a clear in cycle C
   * - cycle C - 2 or earlier
     - counted, then cleared at the end of C
   * - cycle C - 1 (in the event register during C)
     - dropped, never counted
   * - cycle C
     - counted at the end of C + 1, the counter reads 1 or more
   * - cycle C by several lanes (CNT_FILTERED, CNT_OVERFLOW)
     - each is counted, so the count after the clear starts from the number
       of lanes that raised it in C, and nothing raised in C - 1 is counted

The access cycle of a request that finds the node idle and the core out of
reset begins at the second ``core_clk`` edge after the ``ring_clk`` edge that
takes flit 3 of the request. It begins at the third when that ring edge falls
so close to the next core edge that the first stage of the ring crossing's
synchronizer takes the request one edge late. A clear is therefore made at
the third core edge after the ring edge, or at the fourth in that case.

CNT_RECORDS raises its event in the cycle after a window record moves on the
output stream, so a window record that moves at the edge that begins cycle C,
or at a later edge, is counted after a clear in cycle C, and one that moves
at an earlier edge is not. Status-only records are never counted. The other
nine counters count events whose cycle is not tied to the ports to the cycle,
so for them only events a few cycles away from C can be placed on either side
of the clear from the ports. The cut falls in the same cycle C for all ten
counters.

The clear acts on the counters alone, so it meets the other commands as
follows.

* Written with resynchronize or abandon, or both, in one access, the counters
  are cleared at the end of the access cycle and the commands act as they do
  alone. Both commands act in later cycles, so whatever they count (an
  abandoned gap in CNT_ABANDON, packets that they drop or discard) is counted
  after the clear.
* The node has at most one access open, so a counter read and a clear never
  share an access cycle. A read whose access is before the clear's returns
  the count before the clear. A read in access cycle R after a clear in C
  returns the events raised in cycles C to R - 2, since a read takes the
  counter as it stands during R.
* A core reset clears the counters and the event registers. No access
  reaches the registers in the first core cycle after the reset ends, since
  the node answers with status 1 until the end of the core reset has crossed
  to the ring clock and back. A clear in the first access that reaches them
  follows the rule above. Its event registers hold only events raised after
  the reset ended, and those raised before C are dropped or cleared.

In release 1.0 a write to COMMAND with bit 2 set does what the same write
with bit 2 clear does, and the counters keep counting.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - two enabled descriptors place into one record byte
     - the higher-numbered field wins that byte
   * - a ring write to a table in the cycle the message unit reads the same
       word
     - the ring write goes first and the message unit reads the new word
   * - a directory write while messages use the old directory word
     - the response waits until each of those messages has made its last
       descriptor read
   * - a start that would be parked or kept as standby while the park writer
       is busy
     - the packet is dropped and counted in CNT_PARK_DROP
   * - park head and staged head both equal ``next_seq``
     - the park drain goes first. The staged head is held while the drained
       packet is passed, discarded if it ends good, and passed if it ends bad.
   * - a live start equal to ``next_seq`` in the cycle that the drain of a
       park head with that number would start
     - the order is free. Either copy is passed, and the other is kept as
       standby or discarded, so the number is passed once if that copy ends
       good.
   * - packet starts from A and B in one cycle
     - the rules take A's start first and B's after it
   * - a ring access while the core is in reset
     - answered with status 1 and no access is made
   * - a second ring request while one is open
     - answered at once with status 1, and the open access goes on
   * - a request after a ring reset while the core still completes an access
       from before it
     - answered with status 1 until the late acknowledge arrives, whose
       response is dropped
   * - a core reset while a ring access is in the core
     - a register access whose access cycle begins before the second core
       edge after the pin falls is made and answered with its own status. A
       later one is answered with status 1 and makes no change. A table
       access is answered with its own status only if its acknowledge comes
       before that edge, and with status 1 otherwise. A table write whose
       access cycle begins before that edge may or may not have written.
   * - resynchronize and abandon in one COMMAND write
     - the order is free. The state after it is that of the resynchronize,
       and CNT_ABANDON may count one.
   * - a register read of a counter in the cycle it counts
     - the read returns the value before the count.
   * - a counter clear (release 1.1) and a count event
     - the clear wins in its access cycle C. Events raised in C - 1 are
       dropped, and events raised in C or later are counted after the clear.
   * - a counter clear (release 1.1) with resynchronize or abandon
     - the counters are cleared first. What the commands count is counted
       after the clear.

Resets
------

Each clock domain has its own reset pin, asserted asynchronously and
released through a synchronizer on its own clock. Edges below are rising
edges of the domain's clock, counted from the first one at which the pin is
seen at its new level. The reset reaches the domain's logic at the second
edge after the pin falls, so its registers take their reset values at the
third. It is released at the fourth edge after the pin rises, and the logic
works normally from the fifth. With ``scan_mode`` high the logic sees the
pin directly.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - reset alone
     - effect
     - first transfer accepted
   * - lane (``rx?_rst_n``)
     - Clears the lane's write side at once and its core-side read logic and
       header stage through a core-domain synchronizer. The write side stays
       in reset until the core side has left it, so both pointers restart
       from zero. The lane's packet being passed ends aborted (status 4) and
       ``next_seq`` returns to its number. Its packet being parked, kept as
       standby or staged is discarded. Registers, counters and the other
       lanes are not affected.
     - a block at the 12th edge of the lane clock after the pin rises, with
       ``core_clk`` running and the core out of reset. Blocks before it are
       ignored.
   * - core (``core_rst_n``)
     - Resets all three lanes as above, the merge state, the park queue, the
       standby and the staging, the message unit, the record buffer, the
       counters, the configuration registers and the 64 template-valid bits.
       SRAM contents are kept, and a template is used again once its
       directory word is written with bit 31 set. ``m_axis_tvalid`` is held
       low from the second edge after the pin falls, and ``m_axis_tready``
       is ignored. The ring node forwards frames and answers with status 1.
       An access open in the core is answered as the concurrent requests
       table gives.
     - ``m_axis_tready`` at the 5th edge of ``core_clk`` after the pin
       rises. A ring request whose first flit is at the 5th edge of
       ``ring_clk`` after the pin rises, or later. Earlier requests may be
       answered with status 1, because the node sees the core reset through
       a synchronizer. Each lane as soon as the release reaches its clock
       domain, no later than the 12th edge of its clock after
       ``core_rst_n`` rises.
   * - ring (``ring_rst_n``)
     - Clears the ring node, empties its forward buffer and drops a frame in
       progress. An access in flight is completed in the core and its
       response is dropped. The request toggle keeps its value through the
       reset, so such an access stays open in the node until its late
       acknowledge arrives. ``ring_out_valid`` is held low from the second
       edge after the pin falls until the node leaves reset.
     - a frame whose first flit is at the 5th edge of ``ring_clk`` after the
       pin rises. A request is answered with status 1 while an access from
       before the reset is still open.

A lane clock may be stopped or absent (a SerDes out of lock). That lane then
takes nothing, and the other lanes, the merge and the registers work.

Pin order
---------

The committed pin-order file ``flow/pin_order.txt`` places the pins. The west
edge holds 514 pins, from the north, in the order of the two neighbors' port
lists.

The PCS gives each lane in this order, lane A first, then lane B with
``rxb_``, then replay with ``rxr_``.

.. code-block:: text

   rxa_clk rxa_rst_n rxa_valid rxa_header[0] rxa_header[1] rxa_data[0..63]

The strategy engine's port list follows below the lanes.

.. code-block:: text

   m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser[0..47] m_axis_tdata[0..255]

The lanes take pins 1 to 207 and the output stream pins 208 to 514. The east
edge holds ``core_clk`` and ``core_rst_n`` at the middle, and the ring and
scan pins.
