r33: release run of release 1.3
================================

Command, on a clone of commit fc27cf7 beside the lock copy, with ``build/``
linked to a folder that was empty at the start::

    make flow-final views-1.0 eco-src grade-src lp-src
    make eco-layout; make grade-flow        # beside the next command
    make signoff-1.3 LP_SIGNOFF_FLAGS=--release RUN=r33

The clone first stood in another folder, away from the lock copy, where the
lock check had nothing to compare; that attempt was stopped as its sign-off
began, and the clone was made again beside the lock copy on the same build
folder, whose layouts were kept. ``make signoff-1.3`` builds release 1.3
from synthesis on, signs it off under the release bars, and runs its own
checks and the read-back of its views. Releases 1.1 and 1.2 were built in
the background to compare their layouts; their sign-off was not run again.

Layouts rebuilt
---------------

==========================  ==================  ==========================
layout                      routed DEF          equal to
==========================  ==================  ==========================
release 1.0 (``mdd``)       55562a4a...         r13's
release 1.1 (``mdd_eco``)   fa2dabb8...         r15's
release 1.2 (``mdd_1250``)  10762060...         r28's
release 1.3 (``mdd_lp``)    70f56e83...         r32's
==========================  ==================  ==========================

Release 1.3's layout is r32's, so its picture is ``r32_routed.png``. The
tree step's script changed since r29 (SRAM gates, the trunk rule through
gates); the three earlier layouts come out of it byte for byte.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=47.744 period_ns=0.88889 setup_slack_ns=0.019171 hold_slack_ns=0.010983 ...
    SIGNOFF PASS mdd_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals r32's. The one surviving mutant is r32's.

Own checks
----------

Every own check passed but three items of the views' read-back, as in r32,
so ``make signoff-1.3`` ended with status 2::

    scan_shift_sim: 25 passed, 0 failed; xprop_sim: 7 passed (78 of 78 gates known); regs_clear: pass
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met; gray buses: all met; targets: all met; pins: all met
    bench_clocks start-states lp/design.json at 0.88889 ns: 252 of 252 runs pass, seeds 1 to 20 and each run's own, in 733 s
    compare_beats: 240 of 240 runs equal, 0 bench runs failing
    gate_mutants: 3 of 3 mutants fail the comparison, 145 s
    FAIL  SS model port timing     largest difference from flat timing at SS 17.0 ps, limit 10
    FAIL  TT model port timing     largest difference from flat timing at TT 17.6 ps, limit 10
    FAIL  FF model port timing     largest difference from flat timing at FF 17.3 ps, limit 10
    read views: 3 missed

The manifest of the hand-off set names release 1.3, commit fc27cf7 and run
r33. The sign-off passes under the release bars; the release run as a whole
does not, on the timing models' read-back alone, which stays open.

Not run in this run: the whole sign-off of releases 1.0 to 1.2 (last in r29
and, for release 1.0, r28), the elastic-buffer overflow test (added after
commit fc27cf7, run on this layout's RTL in r32's working tree) and the
gate-level runs at clock seeds.
