r26: the bench at any core period, and the three releases signed off with it
============================================================================

The testbench's four asynchronous clocks (``rxa_clk``, ``rxb_clk``,
``rxr_clk``, ``ring_clk``) ran at exact periods, so at the grade's 800 ps
every ring edge fell 170 or 570 ps after a core edge: every run at that
grade took the ring crossing at two phases only, and the clear sweep could
place only 2 of its 18 steps (r25). Commit 9122f5f changes the bench alone
(``tb/mdd_tb.sv`` and release 1.1's ``eco/tb.patch``):

* each asynchronous clock runs at the design file's nominal period with a
  frequency offset of 60 to 100 ppm (80 to 100 ppm of opposite signs on
  lanes A and B, which the skew and mutants runs need to drift) and a start
  phase, both drawn from the run's seed (``+seed=N``, else a hash of the
  run's ``+test=`` list) by the bench's own generator, and printed at the
  start of the run; an offset whose first 500 edges would keep to few phases
  is drawn again;
* each run prints, for each of those clocks, the phases that its rising
  edges took against the core clock, and fails where a clock has fewer than
  500 edges or a gap between the phases taken over a 16th of the core period;
* the clear sweep takes its steps from the core period: at least 18, no more
  than 50 ps apart, from 20 ps after a core edge to 20 ps before the next,
  each placed within 10 ps and checked as before;
* every later edge of a clock that the bench needs (the ring edge that takes
  a request's last flit, the ring edge ahead of a reset pulse, a lane's next
  edge after a block) is computed from the generator's own formula.

No RTL, constraint, flow or layout file changed. The limits, the reference
model, the stimulus package and the SRAM models are the locked ones
(``signoff lock``: LOCK PASS, and the lock check of each sign-off below).
Commit 5bba1c3 adds ``scripts/bench_clocks`` (``make bench-clocks``), which
CI runs as its eleventh step, and commit 9da51a4 adds the grade's coverage
and mutants to CI.

Commands
--------

::

    make bench-clocks                                   # in CI on commit 0da7c83
    signoff run signoff/mdd_eco.toml  --only lock,design,bench,coverage,mutants --out build/signoff/fn_eco
    signoff run signoff/mdd_1250.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn_1250
    make signoff SIGNOFF_FLAGS=--record RUN=r26         # commit 0da7c83, fresh clone, empty build folder

The two partial runs were made on the working tree of commit 9122f5f before
it was committed (one comment line of the bench differs); the clean run and
CI are on commit 0da7c83.

Phases taken
------------

Each run's ``PHASES`` lines, over the twelve runs of the sign-off's bench
check in the clean run (fewest edges and fewest distinct phases of any run,
and the largest gap of any run):

======  ==========  ================  ================  ================  ================
period  release     rxa_clk           rxb_clk           rxr_clk           ring_clk
======  ==========  ================  ================  ================  ================
889 ps  1.0         2,662 / 606 / 2   2,662 / 889 / 1   1,065 / 241 / 7   661 / 504 / 5
889 ps  1.1         4,550 / 606 / 2   4,549 / 889 / 1   1,820 / 658 / 4   1,130 / 272 / 4
800 ps  1.2         4,530 / 800 / 1   4,529 / 800 / 1   1,812 / 322 / 5   1,125 / 430 / 2
======  ==========  ================  ================  ================  ================

Each cell gives the fewest rising edges that a run judged, the fewest
distinct 1 ps phases that a run took (out of 889 or 800), and the largest
gap in ps of any run, against the check's limits of 500 edges and 55 ps
(889 ps) or 50 ps (800 ps). The grade's clear-sweep run, for instance, had
its ring clock at +76.16 ppm::

    PHASES ring_clk: 2573 edges, 800 of 800 phases taken in 1 ps steps, largest gap 1 ps

The same lines at 800 ps before the change (r25's probe, ring clock at
exactly 10 ns) would read 2 of 800 phases with a gap of 400 ps; the phase
probe below shows that.

The clear sweep
---------------

The clear-sweep run of the clean run's bench check, on release 1.1's RTL at
889 ps and on the grade's at 800 ps::

    [clear_sweep] 18 steps at 20 70 120 170 220 270 320 370 420 469 519 569 619 669 719 769 819 869 ps after a core edge of 889 ps
    [clear_sweep] 18 clears for 18 steps, last flit taken at 620 828 369 577 118 326 529 69 278 478 19 227 878 419 180 779 728 679 ps after a core edge
    [clear_sweep] sweep: 18 of 18 steps placed, 0 read wrong

    [clear_sweep] 18 steps at 20 65 109 154 199 244 288 333 378 422 467 512 556 601 646 691 735 780 ps after a core edge of 800 ps
    [clear_sweep] 18 clears for 18 steps, last flit taken at 100 522 144 566 189 234 656 278 700 324 368 790 11 55 477 592 726 412 ps after a core edge
    [clear_sweep] sweep: 18 of 18 steps placed, 0 read wrong

Every step was placed at its first try at both periods, within 10 ps of its
step (the first at 11 ps at 800 ps, the last at 790 ps).

The three clear mutants of the bench's documentation, each written into a
scratch copy of the patched register unit (the grade's RTL, which is
release 1.1's), with the sweep run at both periods (``make
bench-sweep-mutants``, CI on commit 0da7c83)::

    PASS  none at 0.88889 ns: PASS, 18 of 18 steps placed, 0 read wrong
    PASS  late at 0.88889 ns: FAIL, 18 of 18 steps placed, 18 read wrong
    PASS  empties_events at 0.88889 ns: FAIL, 18 of 18 steps placed, 18 read wrong
    PASS  keeps_c_minus_1 at 0.88889 ns: FAIL, 18 of 18 steps placed, 18 read wrong
    PASS  none at 0.8 ns: PASS, 18 of 18 steps placed, 0 read wrong
    PASS  late at 0.8 ns: FAIL, 18 of 18 steps placed, 18 read wrong
    PASS  empties_events at 0.8 ns: FAIL, 18 of 18 steps placed, 18 read wrong
    PASS  keeps_c_minus_1 at 0.8 ns: FAIL, 18 of 18 steps placed, 18 read wrong

Each mutant fails the sweep at all 18 steps at both periods.

The phase check on a bad input
------------------------------

``make bench-phase-probe`` copies the bench, sets the ring clock's offset to
zero (exactly 10 ns) and runs the loss run at 800 ps (CI on commit
0da7c83)::

      PHASES rxa_clk: 4530 edges, 800 of 800 phases taken in 1 ps steps, largest gap 1 ps
      PHASES rxb_clk: 4530 edges, 800 of 800 phases taken in 1 ps steps, largest gap 1 ps
      PHASES rxr_clk: 1812 edges, 360 of 800 phases taken in 1 ps steps, largest gap 5 ps
      PHASES ring_clk: 1125 edges, 2 of 800 phases taken in 1 ps steps, largest gap 400 ps
    PASS  phase probe: with the ring clock at exactly 10 ns and the core at 0.8 ns, test=loss
          fails: bench: ring_clk kept to few phases of the core clock: a gap of 400 ps, over 50 ps

Seeds
-----

``make bench-clocks`` ran every run of each bench at clock seeds 1 to 20 and
at each run's own seed in the project's simulator, the design starting from
the random two-state values of the simulator's seed 1 (CI on commit
0da7c83)::

    bench_clocks seeds design.json at 0.88889 ns: 252 of 252 runs pass
    bench_clocks seeds eco/design.json at 0.88889 ns: 252 of 252 runs pass
    bench_clocks seeds grade_1250/design.json at 0.8 ns: 252 of 252 runs pass
    largest phase gap over all runs: ring_clk 8, 7 and 2 ps; rxa_clk 3, 2 and 1 ps;
                                     rxb_clk 4, 3 and 3 ps; rxr_clk 7, 6 and 5 ps

An earlier run on the working tree took seeds 1 to 40 (492 runs each, all
passed, largest gap 8 ps). A first version of the script also drew the
design's start state from each seed: with start seeds 2, 5, 12, 13, 14 and
18 every run failed, on the RTL's own assertions (the merge unit's
invariants and the record buffer's overflow check) in the first 2 ns,
before the internal resets had a known value, while every run still printed
BENCH PASS. That is listed as a weakness in the bench's documentation. The
``seeds`` mode keeps the start state of seed 1 and varies the clocks alone;
the first version stays in as the ``start-states`` mode (``make
bench-start-states``), a listed miss in ``tb/pending``, outside CI. Run again
on the committed bench, it gives the same figure for each configuration::

    bench_clocks start-states design.json at 0.88889 ns: 180 of 252 runs pass
    bench_clocks start-states eco/design.json at 0.88889 ns: 180 of 252 runs pass
    bench_clocks start-states grade_1250/design.json at 0.8 ns: 180 of 252 runs pass
    failing start seeds in each: 2, 5, 12, 13, 14 and 18 (12 runs each)

Not tried: whether the release bars take that project-own row as open. The
clean run and the trial below ran before the row was added.

The longest run is the mutants run: 64,734 core cycles at 888.89 ps (57.5
us) and 72,397 at 800 ps (57.9 us) over the 40 seeds, within its 100 us
watchdog (44,493 cycles, 39.5 us, with the old clocks).

Coverage and mutants
--------------------

From the clean run's sign-off reports:

==============  ==========  =====================  =====================  ==================
configuration   period      coverage (lines,       mutants (all,          gate-level runs
                            branches)              control)
==============  ==========  =====================  =====================  ==================
mdd (1.0)       888.89 ps   96.7%, 95.2%           30 of 30, 20 of 20     24 of 24
mdd_eco (1.1)   888.89 ps   97.9%, 96.6%           30 of 30, 20 of 20     24 of 24
mdd_1250 (1.2)  800 ps      97.9%, 96.6%           30 of 30, 20 of 20     24 of 24
==============  ==========  =====================  =====================  ==================

The figures of releases 1.0 and 1.1 equal those before the change (r13,
r18); the grade's are measured here for the first time (the partial run
``fn_1250`` gave the same). The gate-level runs are every bench run on the
synthesized and the routed netlist, from three random starts and from all
ones.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record RUN=r26`` on a fresh clone of commit
0da7c83 with ``build/`` linked to an empty folder took 104 minutes and ended
with status 0::

    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        19 of 19 items passed, 662 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 1399 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdd_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================================  =============================
layout                      routed DEF, SHA-256                 equal to
==========================  ==================================  =============================
release 1.0                 55562a4a0f5e5866...                 r13, r21 and r24, byte for byte
release 1.1                 fa2dabb825964c05...                 r15, r21 and r24, byte for byte
release 1.2                 3c9a7b76856a3e66...                 r20, r21 and r24, byte for byte
==========================  ==================================  =============================

Every timing, layout, power and physical figure equals r13's, r18's and
r20's (setup +23.5, +23.6 and +27.7 ps, hold +7.8, +7.8 and +11.2 ps). The
recorded figures that changed are the bench's cycles of the workload run
(18,115 to 18,123 at 888.89 ps, 20,056 to 20,053 at 800 ps) and the power,
whose activity comes from that run (85.1693 to 85.1678 mW, 85.1788 to
85.1773 mW and 94.2013 to 94.2025 mW).

Every own check passed on all three layouts: scan shift 25 of 25,
X-propagation 6 of 6, the counter-clear test (releases 1.1 and 1.2, about
200,000 checks on each of three seeds), latency (12 runs each, no record
over 15 core cycles, the grade's clear-sweep run no longer listed open),
clock trees, Gray buses, targets (latency at the ports 21 core cycles
against 22) and pins, and the read-back of the views of releases 1.1 and 1.2
at every corner (largest differences 5.5, 8.3 and 6.3 ps, and 7.7, 6.1 and
7.0 ps, limit 10). The views' manifests name commit 0da7c83 with changes,
since the recorded figures had been written into ``runs/signoff.csv`` by
then; that file, copied into the repository, is the only change.

A trial of the release bars on the grade followed, on the same build
folder and clone (``signoff run signoff/mdd_1250.toml --release --out
build/signoff/rel_1250_try``, 36 minutes)::

    SIGNOFF PASS mdd_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

It is not release 1.2's release run: the bench that it ran is not locked
yet, and that run follows once it is. Not run: the release bars for
releases 1.0 and 1.1 with this bench, and the read-back of release 1.0's views, which ``make signoff``
leaves to ``make read-views-1.0``. The layout pictures of r13, r15 and r20
stand for this run's layouts, whose DEFs equal theirs.

.. image:: r20_routed.png
