r01: trial synthesis and placement at NUM_FIELDS 8 and 6
=========================================================

The first whole RTL was synthesized at the slow corner with RVT and LVT cells
and taken through the flow to detailed placement, to count the cells and read
the placed timing before any clock tree.

At ``NUM_FIELDS`` = 8 the netlist held 83,863 cells (83,488 logic cells) and
20,376 registers, with 14,323 um2 of cells counted as their scan versions.
That is far above the plan's 50,000 cells and 7,800 um2. The registers are
spread over the message path (line buffer 2,048 flops, record buffer 2,440,
window copies, one 256-bit placed output for each extractor), the merge and
the three header stages. The same RTL with ``NUM_FIELDS`` = 6 gave 78,936
cells. The plan allows 6 to 8 and asks for the count nearest 50,000, so
``NUM_FIELDS`` was set to 6 and the planned size corrected in the
specification.

========================  ==============  ==============
figure                    NUM_FIELDS 8    NUM_FIELDS 6
========================  ==============  ==============
cells (synthesis)         83,863          78,936
registers                 20,376          19,298
cell area, no scan (um2)  19,048          18,471
========================  ==============  ==============

At 8 the floorplan step sized the core at 178.6 x 223.3 um (52% of cells with
scan and macros) and placed timing at SS with ideal clocks, 5% derates and
27 ps of uncertainty closed on core_clk with +37.8 ps of worst slack, TNS 0.
The three worst paths ran from the header stage's payload length to its end
check (``u_hdr_a.payload_length_q`` to ``needed_end_q``) and from the merge's
pass slot to the park head. This meets the trial netlist's aim (no worse than
-44 ps at placement), so no RTL path was changed for timing after it.

The 8-field figures come from the working tree before the RTL's first commit,
the 6-field count from a separate synthesis of the same sources with the
parameter overridden; neither was taken further.
