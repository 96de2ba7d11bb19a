r21: the three releases from a clean checkout, release run of 1.2
=================================================================

Commit 383c765, cloned fresh, with ``build/`` linked to an empty folder::

    make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r21

This rebuilt release 1.0 from synthesis to GDS with its views and signed it
off, built release 1.1 by the ECO and the 1.25 GHz grade from synthesis on
beside that sign-off, then signed off release 1.1 and the grade, the grade
under the release bars, each followed by its own checks and, for 1.1 and
1.2, the read-back of the hand-off views. The command took 120 minutes and
ended with status 1, from the grade's sign-off alone; release 1.0's sign-off
took about 33 minutes, release 1.1's 34 and the grade's 33 (their longest checks).

Rebuilt layouts
---------------

==========================  ==================================  =============================
layout                      routed DEF, SHA-256                 equal to
==========================  ==================================  =============================
release 1.0                 55562a4a0f5e5866...                 r13 (and r17, r18), byte for byte
release 1.1                 fa2dabb825964c05...                 r15 (and r17, r18), byte for byte
release 1.2                 3c9a7b76856a3e66...                 r20, byte for byte
==========================  ==================================  =============================

Releases 1.0 and 1.1
--------------------

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both equals r17's and r18's, but for the RTL simulation's run
time. The own checks of both layouts passed (scan shift 25 of 25 on each,
X-propagation, latency, clock trees, Gray buses, targets, pins), and so did
the read-back of release 1.1's views (largest model port difference 5.5 ps).

This is the first whole run whose release 1.1 scan-shift check compares the
ECO's chains with release 1.0's stitching record
(``scripts/scan_shift_sim build/mdd_eco build/mdd``)::

    PASS  flops on exactly one chain: 19296 of 19296, 0 off, 0 on two, 0 async_q chained (limit 0)
    PASS  chain 0 against scan_chains.txt: 4314 flops traced, 4314 recorded, ends equal
    PASS  chain 0 order against scan_order.txt: 4314 traced, 4314 recorded
    (the same for chains 1 to 7: 4314, 4314, 4311, 628, 628, 628 and 159 flops)
    scan_shift_sim: build/mdd_eco/final.v, 25 passed, 0 failed, 3 s

Release 1.2 under the release bars
----------------------------------

``signoff run signoff/mdd_1250.toml --release`` (``release: true`` in its
report, no check left unrun)::

    PASS  frozen       4 of 4 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 397 s
    FAIL  bench        18 of 19 items passed, 729 s
    ERROR coverage     1 of 2 items passed, 706 s
    PASS  electrical   13 of 13 items passed, 998 s
    PASS  slack        39 of 39 items passed, 1004 s
    ERROR mutants      0 of 1 items passed, 1325 s
    FAIL  gatesim      22 of 24 items passed, 1565 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=80662 cell_area_um2=14525 wire_length_um=7.0806e+05 power_mw=94.201 period_ns=0.8
             setup_slack_ns=0.027729 hold_slack_ns=0.011191
    SIGNOFF FAIL mdd_1250 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
             not applicable: antenna, rebuilt, levels, faults

Under the release bars nothing may stay open, so the four checks that r20
left open on the frozen bench's clear-sweep run (``tb/pending``) fail here,
with the same items; every other check passes, the record check included
(18 of 18 figures within 2% of r20's, which they equal). The static drop is
1.9891% again. Release 1.2 is therefore not signed off.

Own checks of the grade and the read-back of its views, all met::

    scan_shift_sim: build/mdd_1250/final.v, 25 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    OPEN  test=gap_noise,clear_sweep: the bench run does not pass (code 0), as listed; its records are judged
    latency_sim: 12 runs (1 open: test=gap_noise,clear_sweep), 0 records over 15 core cycles
    clock trees: all met
    gray buses: all met
    pass  slvt share             3.9% of 90067 cells (LVT 10.9%), limit 32%
    pass  start utilization      52.1% (13715 um2 of cells at the first synthesis and 6408 um2 of macros in a core of 38643 um2), limit 52 +- 1%
    pass  placed utilization     53.9% (14438 um2 of cells and taps), limit 62%
    targets: all met
    manifest: release 1.2 (mdd_1250, the 1.25 GHz grade: core_clk 800 ps), 13 files, commit 383c7658529a..., run r21
    pass  slot outline           die [0, 0, 180144, 224100] against [0, 0, 180144, 224100] in build/mdd/final.def
    pass  slot pins              570 signal pins in build/mdd/final.def, 0 in one layout alone, 0 with another layer or rectangle
    pins: all met
    pass  hand-off references      5 clocks, largest offset from the flat mean arrival 0.035 ps, limit 0.5
    pass  hand-off SDC timing      0 of 18 group slacks more than 0.5 ps from the source constraints'
    pass  model port timing        largest difference from flat timing 7.7 ps, limit 10
    read views: all met

Not run: a sign-off of releases 1.0 and 1.1 under the release bars, which
r14 and r18 made on their own commits. Not measured: the grade's coverage and
mutants, for the reason above. The layout pictures of r13, r15 and r20 stand
for this run's layouts, whose DEFs equal theirs.

.. image:: r20_routed.png
