r29: release run of release 1.2
===============================

Command, on a fresh clone of commit 124a45a with ``build/`` linked to an
empty folder::

    make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r29

It rebuilt all three layouts from synthesis on, signed off releases 1.0 and
1.1 without flags and the grade under the release bars (with the figures
compared with ``runs/signoff.csv``, which holds r28's), and ran every own
check of each layout, ``bench-start-states`` among them, and the read-back
of the hand-off views of releases 1.1 and 1.2. It ended with status
0. No CI run or other job ran beside it.

==========================  ==================  ==========================
layout                      routed DEF          equal to
==========================  ==================  ==========================
release 1.0 (``mdd``)       55562a4a...         r13's
release 1.1 (``mdd_eco``)   fa2dabb8...         r15's
release 1.2 (``mdd_1250``)  10762060...         r28's
==========================  ==================  ==========================

The synthesized netlists are r26's and r28's (release 1.0's ``synth.v``
a1707148..., the grade's cd95f6ea...).

Sign-off lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, the start-state runs among them::

    bench_clocks start-states design.json at 0.88889 ns: 252 of 252 runs pass, seeds 1 to 20 and each run's own, in 88 s
    bench_clocks start-states eco/design.json at 0.88889 ns: 252 of 252 runs pass, seeds 1 to 20 and each run's own, in 131 s
    read views: all met
    bench_clocks start-states grade_1250/design.json at 0.8 ns: 252 of 252 runs pass, seeds 1 to 20 and each run's own, in 124 s
    read views: all met

Every own check of the three layouts passed (make exit status 0). Release 1.2 is signed off.

The grade's layout is r28's byte for byte, so its picture is
``r28_routed.png``. Not checked in this run: CI on this commit (CI last ran
on commit b0386fe, 11 of 11 steps; the later commits change the recorded
figures and documents only), and the path classes of the layout, which are
r28's.
