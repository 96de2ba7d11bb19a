r30: the grade's layout rebuilt, and the setup shift of the straps traced
=========================================================================

Release 1.2's layout (r28's, with the template directory SRAM's straps) gave
setup +24.1 ps at SS, where the layout before the straps (r20's) gave
+27.7 ps; r28 left the cause open. This run rebuilt both layouts and found
where they part.

Commands
--------

In the project's working tree, with ``build/`` linked to a folder that was
empty at the start (the machine had been replaced since r29)::

    make grade-flow                        # tree of commit a3fe956
    make grade-clock-trees grade-gray-buses
    signoff run signoff/mdd_1250.toml --only slack,clocks --out build/signoff/r30_slack
    make grade-straps-trace                # tree of commit 988625a
    make straps-pictures                   # added after, see below

``make grade-straps-trace`` (commits 52302c0 and 988625a) builds the grade a
second time without the straps (``DIR_RAM_STRAPS=0``, in
``build/mdd_1250_no_straps``), runs the sign-off's slack check on each
layout with its own output folder, compares the two builds stage by stage
(``scripts/compare_layouts``) and reports the stream-ready paths of each
with the sign-off's SS parasitics (``flow/tready_paths.tcl``). Its first
attempt called the second report without ``DIR_RAM_STRAPS=0``, which
rebuilt the second layout with the straps, and the report then read that
layout with the parasitics of the one without: its slacks (down to -40 ps)
meant nothing, and the timer had only warned. The target now passes the
variable and no longer rebuilds, and the report stops where the parasitics
do not fit the layout (seen stopping on that pair). The figures below come
from the second, whole attempt. ``scripts/compare_layouts`` was seen
stopping on a DEF cut short and on a stage present in one build only.

Layouts rebuilt
---------------

=====================  ==================  ================================
layout                 routed DEF          equal to
=====================  ==================  ================================
with the straps        10762060...         r28's (release 1.2)
without the straps     3c9a7b76...         r20's
=====================  ==================  ================================

Both from the same synthesized netlist (``synth.v`` cd95f6ea..., r26's and
r28's). The figures of the released layout measured again here equal
r28's::

    clock trees: all met   core_clk SS insertion 250.7 ps, skew 36.1 ps (TT 193.5/31.2, FF 161.3/28.2)
                           rxa_clk 168.5, rxb_clk 222.1, rxr_clk 176.3, ring_clk 90.6 ps at SS
    gray buses: all met    slowest bit 136.5 ps, widest spread 12.9 ps (SS)
    PASS  slack        39 of 39 items passed
    PASS  clocks       34 of 34 items passed
    slew/func/TT      28.506 ps (at most 60), u_msg.line_q[600]$_DFFE_PP_/CLK
    setup/func/SS     0.024143 ns, m_axis_tready to u_record.m_axis_tdata[50]$_DFFE_PP_/D
    output_setup/func/SS  0.081837 ns, u_core_rst.hold_q[1]$_DFF_P_/QN to m_axis_tvalid
    hold/func/FF      0.011373 ns, g_field[5].u_field.placed_data[65] to g_field[3].u_field.placed_data[69]/SI

Where the two layouts part
--------------------------

``scripts/compare_layouts build/mdd_1250 build/mdd_1250_no_straps`` (A with
the straps, B without)::

    stage       cells A   cells B         only A         only B    moved   median   largest  resized
    floorplan     87356     87356       0 /     0       0 /     0        0    0.000     0.000        0
    pdn           87356     87356       0 /     0       0 /     0        0    0.000     0.000        0
    scan          87356     87356       0 /     0       0 /     0        0    0.000     0.000        0
    place         94919     94919       0 /     0       0 /     0        0    0.000     0.000        0
    stitch        94919     94919       0 /     0       0 /     0        0    0.000     0.000        0
    dplace        94789     94789       0 /     0       0 /     0        0    0.000     0.000        0
    cts           96578     96578       0 /     0       0 /     0        0    0.000     0.000        0
    route        629401    629137   16486 /  1056   16222 /  1043     2935    0.216   306.720    23647
    final        629401    629137   16486 /  1056   16222 /  1043     2935    0.216   306.720    23647

("only": all cells / logic cells; moves in um; the largest move is a repair
buffer whose name stands for another cell in each layout.) Every cell has
the same kind and place in both layouts up to the clock trees: the straps
changed nothing in placement, stitching or the trees. They part in the routing stage, whose global routes see
the straps as blockage, and whose timing repair on those routes then
changes the cells:

===================================  ===================  ===================
routing stage, flow's timer           with the straps      without
===================================  ===================  ===================
global route wire length              914,878 um           914,640 um
worst setup before repair             7.26 ps              7.33 ps
buffers removed, inserted             602, 224             605, 261
cells resized (of them Vt swaps)      19,788 (15,098)      29,624 (21,550)
logic cones rebuilt                   131                  398
worst setup after repair              11.47 ps             13.70 ps
===================================  ===================  ===================

The repair works on the whole block, so a small change of the estimated
wires anywhere sends it another way everywhere: 23,647 cells end as other
kinds, and some 1,050 logic cells stand in one layout only.

The worst paths
---------------

``flow/tready_paths.tcl`` with each layout's own SS parasitics from the
sign-off (the flow's timer reads 0.5 and 0.7 ps below the sign-off here)::

    with the straps:    2756 endpoints from m_axis_tready, worst 23.6 ps, tenth 52.8, median 71.7
      23.6 ps  u_record.m_axis_tdata[50]   ( 22.5,  64.4) um, 115.6 um from the SRAM
      30.0 ps  u_record.m_axis_tdata[135]  ( 22.8,  53.1) um, 118.1 um from the SRAM
    without the straps: 2756 endpoints, worst 27.0 ps, tenth 52.7, median 68.0
      27.0 ps  u_record.m_axis_tdata[175]  ( 21.2,  35.5) um, 125.7 um from the SRAM
      28.9 ps  u_record.m_axis_tdata[113]  ( 47.0,  13.6) um, 115.1 um from the SRAM

The sign-off's worst setup path is the stream-ready input in both layouts
(+24.1 and +27.7 ps): the port's input buffer, an OA21 that the repair
made, two or four repair buffers, then the output register's next-state
logic (OA332, AND3, INV, AO32 or AO22). Each cell of both worst paths lies
109 um or more from the template directory SRAM, where the straps are.
With the straps the path goes through two buffers (an INVx1 SLVT driving a
BUFx5 LVT, 60 ps); without them through four (an INVx8, INVx4, INVx1 and
BUFx6f, all SLVT, 76 ps) but to a register whose OA332 is 7 ps quicker and
whose capture clock leaves it 1.8 ps more. The tenth and median slacks of the
2756 endpoints are within 4 ps of each other.

What it comes to
----------------

The setup shift is not a slower path at the straps: the straps alter the
global routes slightly, the repair on those routes takes another course
over the whole block, and the margin it leaves on the ``m_axis_tready``
paths, which bound the grade in both layouts, ends 3.6 ps lower. The grade
keeps its layout with the straps (SIGNOFF PASS in r28 and r29). Its setup
margin moves by a few picoseconds with any change ahead of routing; a
change that needs the margin back would take it from the ``m_axis_tready``
tree (an input budget of 400 ps at 800 ps).

The whole layouts' pictures are r28's (``r28_routed.png``) and r20's
(``r20_routed.png``), since the layouts are the same. The supply grid
around the template directory SRAM in each, without signal wires and
cells, 20 um each side of the macro (``make straps-pictures``, which
``make grade-straps-trace`` ends with; written by
``flow/straps_picture.tcl``), with the straps and without:

.. image:: r30_straps_with.png

.. image:: r30_straps_without.png

The two pictures differ in the thin upright (M5) and crosswise (M6) lines
at half pitch over the macro; the M7 pairs beside it are not told apart
here. The ``m_axis_tready``
paths lie 109 um or more to the west and south, outside these pictures.

Not checked in this run: a whole sign-off (the layouts are those of r28
and r20, signed off in r28, r29 and r26); the grade's own checks other than
the clock trees and Gray buses; the views.

CI from a fresh clone with an empty HOME: ``ci: 11 passed, 0 failed`` on
commit a3fe956 (the last commit of release 1.2's records), in 17 minutes
with the grade's layout building beside it, and on commit fec5c7b (this
run's scripts and records), in 14 minutes with nothing beside it.
