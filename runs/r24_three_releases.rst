r24: the three releases again, with the new own checks
======================================================

Commit 49a3488, cloned fresh, with ``build/`` linked to an empty folder::

    make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r24

The same command as r21, on a commit that adds the counter-clear test of the
registers (r22) to the own checks of releases 1.1 and 1.2 and reads every
corner's timing model back (r23). It took 111 minutes and ended with status
2, from the grade's sign-off alone, as in r21.

Rebuilt layouts
---------------

==========================  ==================================  =============================
layout                      routed DEF, SHA-256                 equal to
==========================  ==================================  =============================
release 1.0                 55562a4a0f5e5866...                 r13 and r21, byte for byte
release 1.1                 fa2dabb825964c05...                 r15 and r21, byte for byte
release 1.2                 3c9a7b76856a3e66...                 r20 and r21, byte for byte
==========================  ==================================  =============================

Sign-off
--------

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    FAIL  bench        18 of 19 items passed, 1338 s
    ERROR coverage     1 of 2 items passed, 1198 s
    ERROR mutants      0 of 1 items passed, 1286 s
    FAIL  gatesim      22 of 24 items passed, 1491 s
    SIGNOFF FAIL mdd_1250 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
             not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 pass with every figure of r21 (setup +23.5 and
+23.6 ps, hold +7.8 ps, 85.17 and 85.18 mW). The grade, signed off under
the release bars, fails only on the four items that ``tb/pending`` lists,
all on the frozen bench's clear-sweep run (r25 gives the cause), and its
record check passes against r20 (setup +27.7 ps, hold +11.2 ps, 94.2 mW).

Own checks
----------

Every own check passed on all three layouts: scan shift 25 of 25 (release
1.1's chains against release 1.0's stitching record), X-propagation 6 of 6,
latency (12 runs, the grade's clear-sweep run listed open), clock trees,
Gray buses, targets and pins. The counter-clear test ran on the patched
registers of releases 1.1 and 1.2::

    scripts/regs_clear_sim build/mdd_eco/src/rtl
    regs_clear: pass
    scripts/regs_clear_sim build/mdd_1250/src/rtl
    regs_clear: pass

The read-back of the views of releases 1.1 and 1.2, each corner's model
against flat timing at its corner::

    pass  SS model port timing     largest difference from flat timing at SS 5.5 ps, limit 10
    pass  TT model port timing     largest difference from flat timing at TT 8.3 ps, limit 10
    pass  FF model port timing     largest difference from flat timing at FF 6.3 ps, limit 10
    read views: all met
    pass  SS model port timing     largest difference from flat timing at SS 7.7 ps, limit 10
    pass  TT model port timing     largest difference from flat timing at TT 6.1 ps, limit 10
    pass  FF model port timing     largest difference from flat timing at FF 7.0 ps, limit 10
    read views: all met

Not run: releases 1.0 and 1.1 under the release bars (r14 and r18), and the
read-back of release 1.0's views, which ``make signoff`` leaves to
``make read-views-1.0`` (r23 read them). The layout pictures of r13, r15 and
r20 stand for this run's layouts, whose DEFs equal theirs.

.. image:: r20_routed.png
