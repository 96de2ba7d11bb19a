r31: where release 1.1's power goes, and release 1.3's first two layouts
========================================================================

Release 1.3 must draw at most 70.0 mW on the workload run, against release
1.1's 85.18 mW. This run measured the split of release 1.1's power on its
routed layout, the load-enable share of every register bank, and the power
of two layouts of the gated RTL.

Commands
--------

In the project's working tree, with ``build/`` linked to a folder that held
only the grade's build at the start. Releases 1.0 and 1.1 were rebuilt first
(``make flow-final eco-src eco-gds``); their routed DEFs are r13's and r15's
(55562a4a... and fa2dabb8...)::

    signoff run signoff/mdd_eco.toml --only power --out build/signoff/eco_power
    scripts/power_by_unit build/mdd_eco/final.v build/signoff/eco_power/power/instances.tsv
    scripts/enable_shares build/mdd_eco eco/design.json 0.88889
    make lp-flow                                    # first try, commit 4e1c797
    signoff run signoff/mdd_lp.toml --only power --out build/signoff/lp_power1
    make lp-flow                                    # second try, commit 8ec6464
    signoff run signoff/mdd_lp.toml -D build=build/mdd_lp2 --only slack,clocks,electrical,power --out build/signoff/lp2_try

The second try was built in ``build/mdd_lp2`` and again in ``build/mdd_lp``;
the two routed DEFs are equal (70f56e83...). Its sign-off run was stopped
once slack, electrical and power had passed, since the whole sign-off of
r32 follows on the same layout.

``scripts/power_by_unit`` stopped on a table with a row of four fields
(``tests/cases/power_by_unit_bad_row.tsv``), and ``scripts/enable_shares``
stopped on a build folder with no word-level netlist.

Release 1.1
-----------

::

    PASS  power        7 of 7 items passed, 939 s
    figures: power_mw=85.177

===========================================  ========
group                                        mW
===========================================  ========
clock network                                10.30
sequential cells                             24.51
combinational cells                          3.60
macros, clock pins in Liberty                25.27
macros, static power from the limits         21.50
total (internal 52.71, switching 9.91,       85.18
leakage 1.06, static 21.50)
===========================================  ========

The per-instance table sums to 63.68 mW, and the sign-off adds the limits'
21.50 mW of SRAM static power on top. Each SRAM's Liberty view charges
1.345 pJ at each edge of its clock pin, 3.03 mW at 1.125 GHz whatever the
macro does, so the eight macros' clock pins are the largest single item.

==========================================  ========
unit (cells of the clock tree apart)        mW
==========================================  ========
``u_msg``                                   9.73
``u_record``                                4.22
``u_merge``                                 4.15
``g_field[0..5].u_field``                   0.63 to 0.74 each, 4.04
``u_hdr_a``, ``u_hdr_b``, ``u_hdr_r``       1.18, 1.19, 0.88
``u_lane_a``, ``u_lane_b``, ``u_lane_r``    0.67, 0.67, 0.31
``u_regs``                                  0.97
``u_ring``, reset synchronizers             0.08, 0.01
clock tree                                  10.30
SRAMs (eight)                               25.27
==========================================  ========

``scripts/enable_shares`` found 217 banks of eight flops or more, 18,535
flops in all, with 7,310 loads in an average edge. Every bank that loads at
each edge is a pipeline stage with no enable. The banks behind an enable
load in 0 to 38% of their clock's edges; the largest are in the
specification's section on release 1.3.

First try: flop gates only
--------------------------

70 gates on 12,700 flops (commit 4e1c797)::

    PASS  power        7 of 7 items passed
    figures: power_mw=68.725

The goal is met, by 1.3 mW. The clock network fell from 10.30 to 5.81 mW and
the sequential cells from 24.51 to 12.43 mW. The SRAMs' 25.27 mW stayed as it
was and became 53% of the per-instance table. Clock trees: core_clk 317.8 ps
of insertion and 59.6 ps of skew at SS; the flow's own slacks +17.26 ps setup
and +11.52 ps hold.

Second try: the SRAM clocks gated too
-------------------------------------

Each macro's clock behind a gate enabled by its chip enable (commits ea4cf9e
and 8ec6464). The first layout of it put an ICGx1 at each macro's pin: 385 ps
of slew there, core_clk at 437.7 ps of insertion and 187.9 ps of skew, and
the clock-tree check failed. With the gate sized to ICGx8DC at the tree step:

::

    pass  core_clk  SS  insertion  316.5 ps, limit 350   skew  64.1 ps, limit 80
    gated nets: 78 gates, 0 missed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        7 of 7 items passed

==========================================  ==========  ==========  ==========
part                                        release     first try   second try
                                            1.1                     
==========================================  ==========  ==========  ==========
clock tree                                  10.30       5.77        5.80
``u_msg``                                   9.73        4.67        4.66
``u_record``                                4.22        0.84        0.82
extractors                                  4.04        2.03        2.03
SRAM clock pins and leakage                 25.27       25.27       4.25
per-instance table                          63.68       47.22       26.24
with the limits' SRAM static power          85.18       68.73       47.74
==========================================  ==========  ==========  ==========

The second try's total is the table's sum with the limits' 21.50 mW; its
report was not written, since the run was stopped. r32's whole sign-off of
the same layout gives the figure.

Not checked in this run: the whole sign-off, the own checks and the
gate-level runs of the gated layouts (r32).
