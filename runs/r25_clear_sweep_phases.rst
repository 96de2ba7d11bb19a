r25: why the clear sweep cannot pass at 800 ps
==============================================

The 1.25 GHz grade's clear-sweep run was listed open with the reason that two
of its 18 steps (810 and 860 ps after a core edge) lie beyond the 800 ps
period. That reason was incomplete. This probe ran the grade's patched
testbench (release 1.1's bench, frozen) on the grade's RTL in the simulator,
test ``clear_sweep`` alone, seed 1, in a scratch copy with one display line
added in the sweep's search for a ring edge. The copy is not committed, since
the bench is frozen.

The sweep waits for a ring edge whose phase after a core edge lies within
10 ps of a step not yet placed. The bench's ring clock has a period of
exactly 10 ns and starts 4.307 ns in, and the core edges fall at 137 ps plus
whole periods.

===================  ========================================================
core period          ring edges taken, phase after a core edge
===================  ========================================================
888.89 ps (889 ps)   walk by 221 ps a ring cycle through every phase; all 18
                     steps placed, ``BENCH PASS``
800 ps               170 and 570 ps only, since 10 ns is exactly 12.5 core
                     periods; steps 3 and 11 can be placed, 16 cannot
===================  ========================================================

::

    PROBE ring edge taken 7204.307 ns phase 170 step 3
    PROBE ring edge taken 7214.307 ns phase 570 step 11
    PROBE ring edge taken 7504.307 ns phase 170 step 3
    100000.000 ns ERROR [clear_sweep] watchdog: the run did not finish in 100 us

    [clear_sweep] 18 clears for 18 steps, last flit taken at 412 377 563 528 714 679 865 830 127 313 278 464 630 776 73 28 214 179 ps after a core edge
    BENCH PASS

The first block is at 800 ps (the probe's watchdog, at 100 us, is the
bench's in this simulator), the second at 888.89 ps. At 800 ps no ERROR
other than the watchdog was raised, and no clear was placed again.

The same holds for every run of the bench at 800 ps: ring requests are taken
at those two phases alone, so no run of the grade places a ring edge close
to a core edge. The other runs pass at 800 ps, but they take the ring
crossing at two phases only.

A bench that passes at 800 ps must therefore take its steps from the period
and also move the ring clock's phase against the core clock (a ring period
whose remainder against the core period walks through every phase, or a
phase that it shifts between clears). Taking the steps from the period alone
would still leave all but two of them unplaced. ``tb/pending``, the README
and the release notes now give this reason, and r19's record carries a
correction.

Not checked: the probe ran seed 1 of the RTL alone, not the other seeds or
the gate-level runs, which fail at the same watchdog in r24; and no bench
with a moving ring phase was run, since the bench is frozen. No layout was
built, so there is no picture.
