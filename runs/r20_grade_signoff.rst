r20: sign-off of the 1.25 GHz grade, figures recorded
=====================================================

The layout of r19 with its two fixes: the scan chains reordered by clock leaf
once the tree is built, and the port buffer that the placement stage puts
back where setup repair folded one into logic (``ring_in_data[13]``). On
release 1.0's build of the same session::

    make grade-flow grade-views RUN=r20                      (commit 4a58d52)
    make signoff-1.2 GRADE_SIGNOFF_FLAGS=--record RUN=r20    (commit 4a58d52, the sign-off 53 minutes)

The routed DEF (SHA-256 3c9a7b76...) is byte for byte the one that the same
scripts built in a scratch folder before, so the build folder's name does not
reach the layout. The layout needed no ECO round::

    routed: setup 20.20 ps, hold 11.87 ps, shift hold 11.87 ps
    no ECO: every slack is over its margin

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed, 429 s
    OPEN  bench        18 of 19 items passed, 932 s
    OPEN  coverage     1 of 2 items passed, 962 s
    OPEN  mutants      0 of 1 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  electrical   13 of 13 items passed, 1944 s
    PASS  slack        39 of 39 items passed, 1959 s
    PASS  rtl          7 of 7 items passed, 2068 s
    PASS  power        7 of 7 items passed, 2208 s
    OPEN  gatesim      22 of 24 items passed, 2212 s
    PASS  ir           2 of 2 items passed, 2460 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: synth_cells=80662 cell_area_um2=14525 wire_length_um=7.0806e+05 power_mw=94.201 period_ns=0.8
             setup_slack_ns=0.027729 hold_slack_ns=0.011191
    SIGNOFF OPEN mdd_1250 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
             not applicable: antenna, rebuilt, levels, faults, record

Every layout, timing, power and physical check passes. The open checks are
the clear-sweep run of the frozen bench and the three checks that need every
run to pass (r19, ``tb/pending``). The frozen check holds the slot: ports,
pin shapes, pin order and outline equal release 1.0's routed layout.

=====================================  =====================  ========================================
figure                                 r19 (chains by place)  r20
=====================================  =====================  ========================================
setup at SS, functional                +28.4 ps               +27.7 ps (``m_axis_tready`` to an output
                                                              register's enable)
hold at FF                             +10.4 ps               +11.2 ps (scan link)
chain links across clock leaves        6,121                  543
hold buffers                           2,202                  1,882
cell area (sign-off)                   14,579 um2             14,525 um2
wire length                            719,540 um             708,061 um
power at the workload (TT)             94.3 mW                94.2 mW
static drop VDD, VSS                   1.989%, 1.880%         1.989%, 1.880%
port buffers                           1 port without         all
=====================================  =====================  ========================================

The static drop's worst point on both rails is at the template directory
SRAM, (143.4, 89.5) um, where its 1.111 mW and the two descriptor tables'
4.444 mW each meet the south-east corner's straps. It stays under the 2%
limit by 0.011 points, so the grid is unchanged; the margin rests on the
SRAMs' estimated powers.

Worst endpoints
---------------

``make grade-path-classes`` on the routed database, in the flow's timer with
the extracted parasitics (its slacks read up to 7 ps under sign-off's)::

    five worst setup endpoints (final, slow corner)
    cutover    20.2 ps  depth 17  R  2 L 13 SL  3  wire 0.9%  u_merge.pass_kind[1] -> u_merge.slot_behind[3]
    other      23.6 ps  depth  8  R  8 L  1 SL  0  wire 0.7%  u_hdr_a.word_data_q[0] -> u_hdr_a.crc_q[17]
    other      24.7 ps  depth 10  R  6 L  5 SL  0  wire 0.5%  u_hdr_r.word_data_q[6] -> u_hdr_r.crc_q[27]
    cutover    24.9 ps  depth 16  R  6 L  7 SL  4  wire 1.8%  u_merge.pass_kind[1] -> u_merge.slot_behind[7]
    cutover    25.3 ps  depth 21  R  3 L  4 SL 15  wire 1.8%  u_merge.staged_first[0] -> u_merge.gap_write_pointer[2]

    five worst hold endpoints (final, fast corner)
    scan_link  11.9 ps  g_field[0].u_field.placed_data[115] -> g_field[0].u_field.placed_data[112]/SI   leaf 77 to leaf 70
    scan_link  12.6 ps  g_field[5].u_field.placed_data[65] -> g_field[3].u_field.placed_data[69]/SI     leaf 54 to leaf 43
    scan_link  12.6 ps  g_field[4].u_field.placed_data[240] -> g_field[4].u_field.placed_data[246]/SI   leaf 41 to leaf 77
    scan_link  13.2 ps  u_hdr_a.skid_valid_q -> u_hdr_a.hdr_valid_q/SI                                  within leaf 227
    scan_link  13.2 ps  u_msg.queue_ring_q[2] -> u_msg.queue_ring_q[3]/SI                               within leaf 163

    worst of each class (final, slow corner)
    group_chain    31.1 ps  depth 19  u_msg.walk_tag_q[2] -> u_msg.ahead_template_q[0]
    cutover        33.6 ps  depth 18  u_merge.park_head_q[4] -> u_merge.next_seq_q[11]
    tready         28.6 ps  depth  9  m_axis_tready -> u_record.m_axis_tdata[175]
    stream_output  59.7 ps  depth  2  u_record.m_axis_tdata[25] -> m_axis_tdata[25]
    crossing      371.8 ps  depth  4  u_lane_a.mem_q[483] -> u_lane_a.rd_entry_q[14]

What limits each: the setup endpoints are logic depth in the merge unit's
slot and cutover logic and in the header stages' CRC trees, with wires under
2% of the path; the repair stopped once every endpoint was over its margin,
so these are where the next picosecond would come from, by more SLVT. The
sign-off's worst setup endpoint is the ``m_axis_tready`` path (+27.7 ps): the
pin, a buffer tree of nine cells, six of them SLVT, and the enable mux of an
output register, against the 376 ps that the 400 ps input budget leaves. The
hold endpoints are scan links with no cell between the flops. Three cross
from one leaf to another, where a chain moves on to its next leaf, and hold
repair padded them to its margin; two lie within a leaf, where the margin is
the launching flop's clock-to-output less the capturing flop's hold time,
the 8 ps of hold uncertainty and the spread within the leaf.

Own checks
----------

::

    scan_shift_sim: build/mdd_1250/final.v, 25 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    clock trees: all met          (core_clk 250.5 ps insertion and 36.4 ps skew at SS, the largest)
    gray buses: all met           (slowest bit 136.4 ps, widest spread 13.1 ps, SS)
    pass  slvt share             3.9% of 90067 cells (LVT 10.9%), limit 32%
    pass  start utilization      52.1% (13715 um2 of cells at the first synthesis and 6408 um2 of macros in a core of 38643 um2), limit 52 +- 1%
    pass  placed utilization     53.9% (14438 um2 of cells and taps), limit 62%
    pass  slot outline           die [0, 0, 180144, 224100] against [0, 0, 180144, 224100] in build/mdd/final.def
    pass  slot pins              570 signal pins in build/mdd/final.def, 0 in one layout alone, 0 with another layer or rectangle
    pins: all met

The latency check stopped in this run, since it ran every bench run and the
clear-sweep run does not pass::

    latency_sim: cannot run: the bench run test=gap_noise,clear_sweep did not pass (code 0)

The check now takes the runs that ``tb/pending`` lists with ``--open`` and
judges their latency records all the same (commit 1bd94a8). Run on
this layout's RTL at 800 ps::

    OPEN  test=gap_noise,clear_sweep: the bench run does not pass (code 0), as listed; its records are judged
    PASS  test=gap_noise,clear_sweep: 30 records, 0 held by tready, latency_core_max 13 (raw 13), 0 over 15
    PASS  test=workload: 2040 records, 0 held by tready, latency_core_max 14 (raw 20), 0 over 15
    latency_sim: 12 runs (1 open: test=gap_noise,clear_sweep), 0 records over 15 core cycles

Hand-off views
--------------

``make grade-views`` wrote the set into ``build/mdd_1250/views/``::

    manifest: release 1.2 (mdd_1250, the 1.25 GHz grade: core_clk 800 ps), 13 files, commit 4a58d52..., run r20

``make grade-read-views`` (the second manifest of this run, written by
``make grade-pins``, names commit 1bd94a8 with changes, because the latency
script was being edited in the working tree; the views themselves were not
rebuilt)::

    pass  LEF and Liberty pins     570 signal pins in the abstract, 570 in the model, same names and directions
    pass  mdd_func.sdc             0 warnings, 0 about unmatched objects
    pass  mdd_shift.sdc            0 warnings, 0 about unmatched objects
    pass  hand-off references      5 clocks, largest offset from the flat mean arrival 0.035 ps, limit 0.5
    pass  hand-off SDC timing      0 of 18 group slacks more than 0.5 ps from the source constraints'
    pass  model port timing        largest difference from flat timing 7.7 ps, limit 10
    read views: all met

The command ended with status 1, from the latency check alone.

.. image:: r20_routed.png

Not checked in this run: coverage and mutants at 800 ps (open, above), the
gate-level clear-sweep runs, the release bars (r21 applies them), and the
latency check with the open run taken as listed, which ran afterwards on the
same RTL and bench and again in r21. DRC covered 88 of the die's 437
windows, and LVS extracted no devices, as for the other releases.
