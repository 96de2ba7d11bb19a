r19: trial of the 1.25 GHz grade
================================

The grade (``mdd_1250``) is release 1.1's RTL (``rtl/`` with
``eco/rtl.patch``, NUM_FIELDS 6) synthesized and laid out anew with
``core_clk`` at 800 ps and 24 ps of setup uncertainty, on release 1.0's
floorplan: the same outline, macro places, pins, grid and placement density.
Layout repair may swap cells to SLVT (``CELL_VTS`` = RVT LVT SLVT);
synthesis maps to RVT and LVT as before. The trial ran ``make grade-place``
at commit c9e7756 and ``make grade-flow`` at commit 44ff21a, whose flow
builds releases 1.0 and 1.1 with routed DEFs equal to r13's and r15's (SHA-256
55562a4a... and fa2dabb8...).

Synthesis at 800 ps
-------------------

=======================================  ===========  =========  ===========
netlist                                  cells        LVT cells  area (um2)
=======================================  ===========  =========  ===========
release 1.0, 888.89 ps (r13)             82,255       10,276     18,597
release 1.1's RTL, 888.89 ps (r15)       79,901       8,766      18,489
release 1.1's RTL, 800 ps (this run)     80,670       10,636     18,576
=======================================  ===========  =========  ===========

Sign-off counts 82,247 cells for release 1.0's netlist and 80,662 for the
grade's (its size check). Against the same RTL at 888.89 ps the grade's
netlist has 769 cells more (1.0%) and 1,870 more LVT cells: synthesis splits
complex gates (AO221, AO332, OA332 and OAI22 fewer, AO22, OA331, OA222, NAND2
and NOR2 more) on the paths that the shorter period makes critical. Against
release 1.0 it is 1,585 cells smaller, because release 1.1's patch removed
more logic than it added. The count needs no growth in the outline.

Utilization in the fixed outline
--------------------------------

The floorplan step counts the netlist with every flop as its scan twin::

    floorplan: cells with scan 13715 um2, macros 6408 um2, core 175.82 x 219.78 um
    floorplan: starting utilization 52.1% of the fixed core

So the grade starts at 52.1%, within the specification's 52% +- 1%, and the
1.0 floorplan serves unchanged. After placement and repair the placed
netlist holds 94,780 cells (75,833 RVT, 12,061 LVT and 6,886 SLVT, 7.3%).
The density map of the placed DEF (``scripts/density_map``, 5.4 um bins)::

    free core cell density 0.457, 182 of 1,121 bins under 5%
    one blockage: placement partial, (2.38, 2.16)-(8.64, 221.94) um, max density 40%
    density map: 1121 bins, 182 empty, largest empty region 2236.6 um2 at (2.16, 2.16)-(66.96, 221.94)

.. image:: r19_density.png

.. image:: r19_placed.png

Worst paths at SS by class, placed
----------------------------------

``flow/path_classes.tcl`` on the placed database (ideal clocks, placement
wire estimates, 5% OCV, 24 ps uncertainty). Depth counts the cells between
the launching and the capturing register; wire is the share of the data
path's delay spent on nets after the launch::

    group_chain    37.8 ps  depth 24  R  2 L  7 SL 16  wire  0.8%  u_msg.queue_read_q[0] -> u_msg.walk_ring_q[7]       in (52, 112)-(61, 131) um
    cutover        63.3 ps  depth 19  R  1 L  7 SL 12  wire  3.3%  u_merge.next_seq_q[10] -> u_merge.next_seq_q[17]    in (121, 153)-(129, 176) um
    tready         48.3 ps  depth  8  R  0 L  0 SL  9  wire 12.6%  m_axis_tready -> u_record.buffer_user_q[316]       in (0, 59)-(71, 133) um
    stream_output  56.8 ps  depth  5  R  0 L  2 SL  4  wire 14.7%  u_core_rst.hold_q[1] -> m_axis_tvalid              in (0, 97)-(154, 133) um
    crossing      627.5 ps  depth  1  R  2 L  0 SL  0  wire  0.8%  u_lane_a.wptr_gray_q[3] -> u_lane_a.u_wptr_sync.meta_q[3]
    crossing      400.8 ps  depth  4  R  5 L  0 SL  0  wire  1.8%  u_lane_a.mem_q[492] -> u_lane_a.rd_entry_q[23]
    other          34.8 ps  depth 10  R  7 L  3 SL  1  wire  0.6%  u_hdr_b.word_data_q[2] -> u_hdr_b.crc_q[4]           in (109, 50)-(127, 60) um

Every class meets the 776 ps at placement. The two loops, which take about
838 ps in release 1.1, are short enough after the setup repair's SLVT swaps
(16 of 24 cells of the group chain's worst path, 12 of 19 of the cutover's)
and its sizing. ``m_axis_tready`` reaches its 306 output-register enables
through a tree of SLVT buffers and inverters that the repair builds; the pin
to the furthest enable is 71 um. The worst path overall is a header stage's
CRC, whose logic is RVT.

Closing plan
------------

==============  =====================================================  ==============================================
class           cause of its delay                                     fix
==============  =====================================================  ==============================================
group chain     24 gates of the walk's offset, compare and select      SLVT on that path only (repair's swaps); no
                                                                       RTL change, loop kept at one cycle
cutover         19 gates of the 32-bit compare and select              the same
tready          fan-out of 306 enables and the wire from the west      the repair's buffer tree on SLVT; no clock
                edge                                                   gate is needed while it meets
crossings       bounded at 800 ps, met by 400 ps and more              none
others          CRC trees of the header stages                         sizing and swaps where they miss
hold at FF      scan links between flops of different clock leaves     chains reordered by leaf once the tree is
                (see below)                                            built; padding for the rest
IR drop         frequency                                              read at sign-off; grid only if over 2%
==============  =====================================================  ==============================================

No macro is moved and no logic region is needed: each loop's logic sits in
one cluster next to what it reads, with a wire share of 4% or less. The
empty core that the density map shows lies in the channel between the two
clusters (x 83 to 99 um) and in a pocket east of the descriptor tables; no
blockage, halo or keep-out covers it, and none of the worst paths above
crosses it, except the reset-held ``m_axis_tvalid`` path with 57 ps of slack.
It is the room that the placer's density target of 0.6 leaves where the
free core averages 0.457.

The empty core in release 1.1's picture
---------------------------------------

The routed picture of release 1.1 (r15) shows the cells in clusters with
empty core between them, below the north SRAM row and west of the east
SRAMs. The density map of release 1.1's routed DEF reads that area as empty
rows with no blockage, halo or keep-out over it. The DEF holds one blockage,
the 40% strip along the west edge, and the 1.08 um halos cut no whole bin::

    free core: 31179.8 um2 of rows, cell density 0.470
    free-core bins by density: 0-0.05 171, 0.05-0.3 80, 0.3-0.5 117, 0.5-0.7 716, 0.7-0.9 35, 0.9 and up 2
    empty region 5: 5 bins, 145.8 um2, (83.16, 56.16)-(93.96, 72.36) um, covered by no blockage
    empty region 6: 5 bins, 145.8 um2, (83.16, 131.76)-(93.96, 147.96) um, covered by no blockage

.. image:: r19_density_release_1_1.png

The empty pockets are the channel at x 83 to 99 um, under the gap between
the first two gap-buffer SRAMs, and a pocket of 364 um2 at (164, 137)-(178,
180) um east of the merge unit; the area between the north row and the
descriptor tables is otherwise filled at 0.515. The cells take 0.470 of the
free core, and the placer packs each cluster to its target of 0.6, so about
a fifth of the free core stays empty by design, where no connection pulls a
cell. The grade's placement has the same pockets, slightly smaller (free
core at 0.457 placed, 0.468 routed).

First routing
-------------

``make grade-flow`` at 44ff21a routed with 0 violations and needed no ECO
round. The flow's timer on the extracted database::

    routed: setup 22.88 ps, hold 10.85 ps, shift hold 10.85 ps
    no ECO: every slack is over its margin

Its worst hold endpoints at FF are scan links, a flop's QN straight into the
next flop's SI, between flops on different leaf buffers::

    hold 10.8 ps  u_msg.queue_ring_q[11] -> u_msg.queue_length_q[37]/SI
    hold 11.1 ps  g_field[5].u_field.placed_data[42] -> g_field[0].u_field.placed_data[194]/SI
                  launch clock 125.3 ps (clkbuf_leaf_54), capture clock 148.3 ps (clkbuf_leaf_40)

Stitched by location before the tree exists, 6,121 of the chains' links
cross from one leaf to another, and hold repair added 2,202 buffers. The
flow then reorders each chain by leaf after the tree is built
(``flow/scan_leaves.tcl``, ``SCAN_ORDER=leaves`` for the grade only): each
chain keeps its flops, visits its leaves nearest first and walks each leaf's
flops by nearness. On the same placement that gave::

    scan order by leaf: 6121 leaf crossings in the chains before, 543 after, 56 unloaded buffers and inverters removed
    routed: setup 35.41 ps, hold 11.86 ps, shift hold 11.86 ps

and 1,882 hold buffers. The remaining worst hold links lie within a leaf,
where the margin is the launching flop's clock-to-output at FF less the
capturing flop's hold time, the 8 ps of hold uncertainty and the spread of
arrivals within the leaf.

First sign-off
--------------

``signoff run signoff/mdd_1250.toml --record`` on that first routed layout
(chains by location), 54 minutes::

    PASS  frozen       4 of 4 items passed, 483 s
    FAIL  bench        18 of 19 items passed, 1052 s
            fail run/test=gap_noise,clear_sweep: BENCH FAIL, after: 200000.000 ns ERROR [clear_sweep] watchdog: the run did not finish in 200 us
    ERROR coverage     1 of 2 items passed, 1240 s
    ERROR mutants      0 of 1 items passed, 1383 s
    FAIL  electrical   12 of 13 items passed, 1592 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[13]
    PASS  slack        39 of 39 items passed, 1600 s
    FAIL  gatesim      22 of 24 items passed, 2544 s
    PASS  ir           2 of 2 items passed, 2820 s
    figures: synth_cells=80662 cell_area_um2=14579 wire_length_um=7.1954e+05 power_mw=94.325 period_ns=0.8
             setup_slack_ns=0.028367 hold_slack_ns=0.010397
    SIGNOFF FAIL mdd_1250 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, electrical

Timing met at every corner and mode: setup +28.4 ps at SS, hold +10.4 ps at
FF (the scan link above), the outputs +117.7 ps against their 400 ps. The
static drop is 1.989% on VDD and 1.880% on VSS, worst at the template
directory SRAM, under the 2% limit with 0.011 points to spare, so the grid
stays as it is. Power at the workload is 94.3 mW (the SRAMs' share an
estimate).

The failures had two causes:

- The clear-sweep run of the bench steps the clear's last flit to 20, 70,
  ... 870 ps after a core edge, which the bench took from the 888.89 ps
  period. At 800 ps the steps at 810 and 860 ps do not exist, so the run
  waits for them until its 200 us watchdog. (Corrected by r25: at 800 ps
  the ring clock's edges fall only 170 and 570 ps after a core edge, so
  the run waits for 16 steps, not two.) The bench is frozen, so the run
  stays failing and is listed in ``tb/pending``. Because coverage is taken
  and mutants are drawn only when every run passes, neither can be measured
  at this grade, and the gate-level runs of the same test fail the same way;
  each has its own row. The other 18 runs pass at 800 ps, the workload with
  the window rate at 1.0.
- The setup repair of the placement stage folded the input buffer of
  ``ring_in_data[13]`` into the logic behind it. The placement stage now puts
  a buffer back on any port left without one and holds it (commit 177c321);
  release 1.0 has no such port, so its layout does not change.

Not run here: the own checks, the views and the read-back, which r20 runs
on the layout that follows from these fixes.
