Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Findings R1
to R10 come from that review and S1 to S6 from a second reading of the plan.
M1 to M3 are counterexamples of the merge models, and T1 to T4 are faults
that came to light with the RTL. Every finding held
for the plan as it stood, and the specification now carries each fix. Test names are runs of the testbench. The area, outline,
macro placement, pin count, lane and parking rates, SRAM read timing, port
budgets, clock insertion and latency were recomputed and found consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Feed A leads and loses packet 100, so A's 101 is parked. B's good 100
       then arrives but is not passed while the park queue is not empty, and
       the gap buffer fills in about 2.6 us waiting for replay.
     - high
     - Rule 2 passes ``next_seq`` whenever nothing is being passed. Only
       numbers from the park head to ``park_next`` - 1 count as parked.
     - loss
   * - R2
     - A's 200 is passed and B's 200 is dropped as a duplicate. A's copy
       then ends bad (FCS error, lane reset or overflow), and no copy of 200
       is left.
     - high
     - The other feed's copy of the packet being passed is kept as standby
       and drained in its place if the passed copy ends bad.
     - badcopy
   * - R3
     - With 1,400-byte packets at line rate and A leading by 50 cycles, A
       loses 101. A's 102 is parked while B's 101 is passed, and draining it
       only after its end takes longer than the gap to A's 103, so every
       later packet is parked and leaves about 490 cycles late.
     - high
     - The drain may follow the writer one line behind, and the cutover to
       the live feeds is made at the next packet start once the queue is
       empty.
     - loss (the third packet after the loss is passed cut-through within
       the latency bound)
   * - R4
     - During an open gap, a packet of another channel group (sequence
       58,000) or a corrupted packet with a bad FCS reaches the merge, stops
       parking, and a second replay is needed.
     - high
     - Filtered frames never reach the merge, and a packet ahead of
       ``park_next`` stops parking only if it ends good.
     - gap_noise
   * - R5
     - A drained backlog of packets of one root block and seven group entries
       needs nine beats for eight windows when every packet has its own
       status record, so the window rate is 0.89.
     - medium
     - The status of a packet known whole rides on its last window record.
       Status-only records are used for cut-through packets and packets with
       no window.
     - workload (``window_rate`` 1.0)
   * - R6
     - A passes 0xFFFFFFFF and ``next_seq`` becomes 0. B's copy of
       0xFFFFFFFF is taken as a future packet and parked, and every later
       live packet is parked behind it.
     - high
     - Sequence numbers are compared in serial-number arithmetic. A feed
       that restarts its numbering is handled by the resynchronize command.
     - wrap
   * - R7
     - Packets 100 and 101 are lost on both feeds. The replay of 100 ends bad
       and the replay of 101 stays staged for good, blocking later replay. A
       replay passed ahead of an equal park head stranded that head.
     - medium
     - A staged head ahead of ``next_seq`` is discarded when nothing else
       can advance it, heads behind the floor are discarded in both queues,
       and the park drain goes first when both heads equal ``next_seq``.
     - replay
   * - R8
     - Both descriptor words of template 46 change while it is in use, and
       between the two table writes records mix new fields 0 to 3 with old
       fields 4 to 7. Fixed word addresses left no room for a second copy.
     - medium
     - The directory word points at the template's first descriptor word, so
       new descriptors go into unused words and one directory write switches
       them in.
     - schema
   * - R9
     - A staged replay packet read at one word a cycle while the next
       segment arrives at 0.143 words a cycle asks 1.143 accesses a cycle of
       a single-port macro, and 18 words of a 1,448-byte segment are lost.
     - high
     - Staging writes take priority through a small write buffer, and the
       staged read rate is budgeted at 0.857 words a cycle.
     - replay
   * - R10
     - Two tables of four descriptors a word give eight descriptors a read,
       so nine or ten fields need a second read and halve the window rate.
     - medium
     - None within the requirements, which fix four descriptors a word.
       ``NUM_FIELDS`` is held to 6 to 8, and the planned size is corrected if
       the design at 8 is far from 50,000 cells. The trial gave 83,863
       cells, and the planned size was corrected.
     - trial synthesis at ``NUM_FIELDS`` = 8, recorded in ``runs/``
   * - S1
     - A lane goes silent in mid-packet while its packet is passed, and the
       merge waits for its end for ever.
     - high
     - The header stage ends a frame as block error after 64 core cycles
       without a word.
     - corners
   * - S2
     - A corrupted first packet after reset sets ``next_seq`` to a wrong
       number, and every good packet after it is dropped as a duplicate.
     - high
     - If the packet that set ``next_seq`` ends bad, ``next_seq`` returns to
       unset and the park queue is emptied.
     - corners
   * - S3
     - After a resynchronize, packets parked under the old numbering stay in
       the gap buffer and are drained later.
     - high
     - The resynchronize command aborts the packet being passed, stops the
       park writer and empties the park queue, the staging, the standby and
       the second-hole flag.
     - wrap
   * - S4
     - Spare copies of the packet being passed are discarded as behind
       ``next_seq`` before its FCS is known, so a bad end leaves a gap.
     - high
     - Heads are tested against the floor, which is ``pass_seq`` while a
       packet is being passed, and heads equal to ``pass_seq`` are held.
     - corners
   * - S5
     - Resets asserted asynchronously reach flops with synchronous reset and
       can leave some of them set and others cleared.
     - medium
     - Each reset synchronizer ends in two plain flops, so assertion is
       synchronous too.
     - resets, and the sign-off crossings check
   * - S6
     - A descriptor word is rewritten while a message that read the old
       directory word still needs it.
     - medium
     - The message unit keeps one directory word for a whole message, and a
       directory write is answered only after every message that read the
       old word has made its last descriptor read.
     - schema
   * - M1
     - Both feeds lose 102 and B's 103 is parked. After a gap abandon, A's
       103 is passed live with the gap-skipped flag and ends with an FCS
       error. The parked 103 is then drained good without the flag, so the
       output shows 103 after 101 with no sign of the skip.
     - high
     - The gap-skipped flag stays pending until a passed packet ends good,
       and every packet passed meanwhile carries it.
     - corners
   * - M2
     - With ``next_seq`` at 100 and nothing parked, a packet whose sequence
       field is corrupted to 100,005 is parked as the run head. The host
       abandons the gap, the packet then ends with an FCS error and is
       removed, and ``next_seq`` is left at a number that no feed sends.
     - high
     - A gap abandon acts only when the park head has ended good, and
       otherwise does nothing.
     - corners
   * - M3
     - B leads A. B's 103 is parked as the run while A's 102 is passed, and
       A's 103 is then passed under rule 2, so the run holds only a copy.
       Both feeds lose 104 and 105, and B's 106, above ``park_next``,
       records a second hole. Packets 106 to 109 are lost though only 104 and
       105 were missing.
     - high
     - When a start would be parked while ``park_next`` equals
       ``next_seq``, the run is ended, its entries become standby copies,
       and the packet starts a new run.
     - corners
   * - T1
     - A short core reset releases a lane's read side before its write side
       has been reset, and the read side restarts against the synchronized
       write pointer from before the reset.
     - high
     - The core-side lane reset is held until the write side has been seen
       in reset and the synchronized write pointer reads zero.
     - resets
   * - T2
     - The payload length reached the message unit only with whole packets.
       In a cut-through packet it learned the payload end from the end beat,
       after records of a message running past that end had left.
     - medium
     - The header stage gives the payload length with the first payload
       beat, and the merge passes it with every packet start.
     - skew
   * - T3
     - The latency bound was counted from the block holding a window's last
       byte. The header stage sends only whole realigned payload words, so
       such a window waits for the next block and misses the bound.
     - medium
     - Latency is counted from the block that completes the payload word
       holding the window's last byte.
     - badcopy, schema
   * - T4
     - A core reset that the ring domain sees at one ring edge only, while
       the ring is in reset, clears the request toggle at the edge at which
       the ring sees the core leave reset. The cleared toggle and the end of
       the echo cross into the core together, the acknowledge stops
       following at that edge, and the core repeats the last ring access
       with its held fields.
     - high
     - The acknowledge follows the request toggle for two more core edges
       after the echo ends.
     - resets

Release 1.1 register change
---------------------------

The counter clear and the new ID of release 1.1 were reviewed against the
requirements, the interface specification and the RTL change, by working
cycle-by-cycle cases through a unit bench of the ring node and the patched
register block (four clock phases, 54 clears and 106 counter reads, with
events on all ten counters in every cycle). The RTL followed the counter
clear rule in every case. Findings V1 to V4 come from that review and V5 from
the release 1.1 testbench's development. All are faults of the specification
text, and each fix is in it. The test names are those of the release 1.1
bench, chained into release 1.0's runs (``badcopy,clear``,
``wrap,clear_reset``, ``skew,clear_refused``, ``gap_noise,clear_sweep``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - Records stream one a cycle while COMMAND is written with bit 2. The
       text gave no bound on the access cycle C, so any CNT_RECORDS value
       agreed with it, and a clear made one cycle late, or one that also
       emptied the event registers, passed a bench that allowed C a window
       of two cycles.
     - medium
     - The access cycle begins at the second core edge after the ring edge
       that takes flit 3, or the third when the first synchronizer stage
       takes the request late. The records that are counted are stated by
       the edge at which they move.
     - clear, clear_sweep
   * - V2
     - The core reset pin is first seen low at the core edge that begins a
       clear's access cycle. The clear is made and answered with status 0,
       where the text said that an access open in the core is answered with
       status 1. The same holds in release 1.0 for every register access.
     - medium
     - An access whose access cycle begins before the second core edge
       after the pin falls is made and answered with its own status. A later
       one is answered with status 1 and makes no change, except a table
       access still waiting for its SRAM port. No RTL change.
     - clear_reset
   * - V3
     - Lanes A and B count a filtered frame in C and replay one in C + 3.
       The text said that the counter reads the number of lanes that raised
       it in C (2), where the read returns 3.
     - low
     - The count after the clear starts from the number of lanes that raised
       it in C.
     - badcopy,clear, in part: three lanes count together after a clear,
       but two lanes were never placed in C itself at the block's ports;
       two and three lanes in C at the registers' ports (r22)
   * - V4
     - The concurrent-requests table let a read in the cycle a counter counts
       return the value before or after, while the clear section and the
       RTL give the value before.
     - low
     - The row now gives the value before the count.
     - clear_sweep
   * - V5
     - A write to DIRECTORY[40] whose access cycle begins one or two core
       edges before the reset pin is seen low is answered with status 1, yet
       the new word is in the table after the reset. The fix of V2 said
       that such an access is made and answered with its own status.
     - low
     - A table access is answered with its own status only if its
       acknowledge comes before the second core edge after the pin falls,
       and a table write whose access cycle begins before that edge may or
       may not have written.
     - none: seen in a development run of the testbench, and no run checks
       it

1.25 GHz grade
--------------

The plan of the 1.25 GHz grade (release 1.2) and the grade's limits were
reviewed against the requirements and the budgets of the Mouhoun-MDD
specification, by recomputing each budget at 800 ps and working cases
through the limits and the sign-off configuration. Findings G1 to G5 come
from that review. G1, G2 and G4 were adopted, and the specification carries
their fixes. G3 and G5 were not adopted, for the reasons in the table. The
grade's clock periods and uncertainties, the shift mode's clocks, the lane
budgets against the pin, the 800 ps crossing bound against both clocks of
each Gray bus, the lane rates and stall tolerance at the faster core, the
scaled SRAM powers and the closing figure of 838 ps against 776 ps were
recomputed and found consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The limits proposed for the grade cut the stream's budgets outside
       the block to 360 ps (45% of the period), which hid the work on
       ``m_axis_tready``. With the 400 ps of the requirements, 376 ps is
       left inside, and release 1.1's path from the pin to the enables of
       the output register and the record buffer takes 414 to 420 ps. A
       registered ready cannot close it, because the 306 output-register
       enables must follow the current cycle's ready.
     - high
     - The budgets stay 400 ps in the grade's limits. ``m_axis_tready`` is
       closed with a buffer tree or a clock gate of the output-register
       bank, and a skid buffer is not relied on.
     - the grade's sign-off port budgets, with the ready path's slack in
       the record of the trial run r19
   * - G2
     - Nothing held the grade to its slot. A die of 200 by 200 um
       (40,000 um2), release 1.1's outline turned to 224.1 um wide, or the
       same pin order at other positions on the west edge would all pass
       the die-area goal and the pin-order check.
     - high
     - The grade's sign-off holds release 1.0's ports, pins, pin order and
       outline as frozen on release 1.0's routed database, and the pin
       check compares the grade's pin coordinates and layers with release
       1.0's.
     - the frozen check of the grade's sign-off, and the pin check on the
       grade's layout
   * - G3
     - The size check allows 1.5 times the ceiling of 100,000 cells, three
       times the 50,000 cells of the requirements, so a grade that grew to
       140,000 cells at 800 ps would pass.
     - low
     - Not adopted. The ceiling stays at 100,000 cells, as in the 1.125 GHz
       grade, because synthesis settings alone move the count by half. The
       grade's run record compares its synthesized count with release
       1.0's and explains any growth.
     - the size check of the grade's sign-off, and the count of the trial
       synthesis in run r19
   * - G4
     - Resynthesis at 800 ps, sizing, and hold and ready buffers add area
       inside the fixed die of 40,370 um2, so the plan's 52% starting
       utilization could not be both a target and a result.
     - medium
     - The slot fixes the outline, and the grade's utilization is a derived
       figure, taken from a trial synthesis at 800 ps before the floorplan
       and reported with the placed density map.
     - the trial synthesis of run r19 and the density map in its record
   * - G5
     - Skew and insertion are not in the grade's limits, so a core tree
       with 420 ps of insertion and positive slack would pass the
       sign-off.
     - medium
     - Not adopted in the limits. The sign-off's skew and insertion figures
       cover one level's registers and its bounding box, so the project's
       clock-tree check measures both against 80 ps and 350 ps on every
       tree and corner, as for releases 1.0 and 1.1.
     - the clock-tree check on the grade's layout

Release 1.3 power recovery
--------------------------

The plan of release 1.3 and its limits were reviewed against release 1.1's
figures, the gate's enable budget and scan shift. Findings P1 to P3 come
from that review, and all three were adopted. The power goal against release
1.1's 85.18 mW, the period goal, one gate level on the tree's insertion, the
ungated Gray pointers, synchronizers and one-cycle loops, the latency of 15
core cycles and scan shift with the gates held open by ``scan_en`` were
found consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - Only the synchronizers have an asynchronous reset, so a gate on the
       configuration registers enabled by the ring write alone stops their
       clock through the core reset: ``FILTER_ENABLE`` and the template
       valid bits keep their values after the bench's mid-traffic reset,
       and from a random start they never clear. The counters' clear, the
       resynchronize and gap-abandon commands and the ring node's reset
       fail the same way.
     - high
     - A gate's enable is the OR of every condition that changes its bank,
       the core reset and every clear included.
     - the bench's reset runs on the gated RTL, ``make lp-xprop``,
       ``make bench-start-states-1.3`` and ``make lp-gate-mutants`` (r31,
       r32)
   * - P2
     - The locked testbench prints no log of stamped records, so the claim
       that every record leaves at release 1.1's core edge could not be
       shown, and in silicon a gate level moves the tree's insertion by
       tens of picoseconds, so a lane word can be caught one core edge
       earlier or later.
     - medium
     - The claim is made from the core side of the synchronizers inward,
       in RTL simulation where clocks are ideal: a monitor of the
       project's own, bound to the ports from outside the testbench,
       writes every beat and ring flit with its core cycle, and the two
       releases' logs must be equal at every clock seed.
     - ``make lp-compare-beats``, 240 of 240 runs equal, and its failure
       on the gate-enable mutants (r31, r32)
   * - P3
     - A one-byte configuration register behind its own gate gives a
       clock net of eight sinks, which the tree builder may leave with no
       tree, unbalanced with its domain.
     - medium
     - A gate drives more than ten flops, and banks that share an enable
       share a gate. The SRAMs' gates each drive one macro pin and stand
       where the macro's clock buffer stood.
     - the clock-tree check's list of gated nets, 78 gates with 32 to
       1,734 flops or one macro each, skew and insertion within 80 and
       350 ps (r31, r32)
