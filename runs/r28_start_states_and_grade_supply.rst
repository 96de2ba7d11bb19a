r28: assertions held until reset, the directory SRAM's supply, the grade signed off again
=========================================================================================

This run record covers three changes and the recorded sign-off of the grade
that follows them:

* commit 3a3c9f0: each RTL assertion is judged only once its domain's
  internal reset has been asserted at least once (simulation-only code
  inside ```ifndef SYNTHESIS``);
* commit 9f3b44d: ``make bench-start-states-1.0``, ``-1.1`` and ``-1.2``,
  in ``make bench-clocks`` (so in CI) and in the own checks of each release;
  ``tb/pending`` removed;
* commits 0e7e94f, fb3df0a and b0386fe: for the grade only
  (``DIR_RAM_STRAPS=1`` among its make variables), extra supply straps around
  the template directory SRAM; the variable is hashed with the grid stage's
  inputs, and an empty value leaves the grid as it was.

The testbench, the limits, the reference model, the stimulus package and
the SRAM models are the locked ones: copying the lock into the project
changed no file, and the lock check passed on ``mdd`` (3 of 3),
``mdd_eco`` (2 of 2) and ``mdd_1250`` (3 of 3).

Commands
--------

::

    make signoff SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS="--release --record"   # commit b0386fe, fresh clone, empty build/
    make signoff-1.2 GRADE_SIGNOFF_FLAGS=--record RUN=r28                           # same clone and build folder
    make grade-path-classes                                                         # same build folder
    scripts/bench_clocks start-states design.json 0.88889 1 20                      # scratch copies, see below

The first command built all three layouts from an empty build folder and
signed off release 1.0 (SIGNOFF PASS, every own check passed). Release
1.1's sign-off was then killed by the kernel for want of memory, after its
design check, while a CI run of the same commit ran beside it; and the
sign-off command refused the grade's run, since ``--release`` and
``--record`` cannot be combined ("CI and releases compare figures with the
record; write it in a run of your own"). The second command signed the grade
off with the layout that the first had built.

The start-state miss, at its cause
----------------------------------

On the RTL before commit 3a3c9f0 (scratch copy, bench and start state of
seed 2, run ``+test=badcopy``), with a probe that prints the core reset
synchronizer and the merge unit's invariant terms at the first four core
edges, as the simulator printed them::

    TRACE 0.000 ns mdd_tb.dut.u_core_rst: rst_n_in=0 async_q=11 hold_q=10 rst_n_out=1
    TRACE 0.000 ns merge: rst=0 gap_read_q=1 stage_read_q=1 out_push=1 out_valid=10 out_pop=0 gap_write=0 drain_read=0
    (the simulator reports two immediate assertions of mdd_merge.sv failed here:
     !(gap_read_q & stage_read_q) and !(out_push & out_valid[1] & !out_pop))
    TRACE 1.000 ns mdd_tb.dut.u_core_rst: rst_n_in=0 async_q=00 hold_q=01 rst_n_out=0
    TRACE 1.000 ns merge: rst=1 gap_read_q=0 stage_read_q=0 out_push=0 out_valid=11 out_pop=1 gap_write=0 drain_read=0
    TRACE 2.000 ns mdd_tb.dut.u_core_rst: rst_n_in=0 async_q=00 hold_q=10 rst_n_out=1
    TRACE 2.000 ns merge: rst=0 gap_read_q=0 stage_read_q=0 out_push=0 out_valid=00 out_pop=0 gap_write=0 drain_read=0
    TRACE 3.000 ns mdd_tb.dut.u_core_rst: rst_n_in=0 async_q=00 hold_q=00 rst_n_out=0
    TRACE 3.000 ns merge: rst=1 gap_read_q=0 stage_read_q=0 out_push=0 out_valid=00 out_pop=0 gap_write=0 drain_read=0

The reset pin is low from the start, but the synchronizer's plain flops hold
their random start value (``hold_q=10``), so the internal reset is released
at the first edge and again at the third; the merge unit runs from its
random state and two of its invariants fire on state that no reset has yet
defined. From the fourth edge on the reset holds, and the run ends BENCH
PASS with the simulator's exit status 1. The same scratch copy without the
probe gives the figure of r26::

    bench_clocks start-states design.json at 0.88889 ns: 180 of 252 runs pass, seeds 1 to 20 and each run's own

With commit 3a3c9f0, in the own checks of each release in the first command
(those of release 1.1 ran although its sign-off had been killed), and again
for the grade in the second command and in CI on commit b0386fe::

    bench_clocks start-states design.json at 0.88889 ns: 252 of 252 runs pass
    bench_clocks start-states eco/design.json at 0.88889 ns: 252 of 252 runs pass
    bench_clocks start-states grade_1250/design.json at 0.8 ns: 252 of 252 runs pass
    largest phase gap over all runs: ring_clk 8, 7 and 2 ps; rxa_clk 3, 2 and 1 ps;
                                     rxb_clk 4, 3 and 3 ps; rxr_clk 7, 6 and 5 ps

The guard changes no logic: the synthesized netlists of all three
configurations are byte for byte those of r26 (release 1.0's ``synth.v``
a1707148...), and the routed DEFs of releases 1.0 and 1.1 are r13's
(55562a4a...) and r15's (fa2dabb8...) in this run. The project's simulator
warns that ``reset_seen`` has a second writer (its ``initial`` block beside
its ``always_ff``); the warning stands, and the simulator runs on.

Mutants after reset
-------------------

Two RTL mutants, each in a scratch copy of the guarded RTL, run at start
seeds 1 to 20 and each run's own (252 runs):

* A, ``mdd_merge.sv``: ``read_credit`` allows two reads in flight
  (``<= 2'd2`` for ``<= 2'd1``), which breaks the output buffer's invariant::

      bench_clocks start-states design.json at 0.88889 ns: 115 of 252 runs pass
      failing runs at each start seed 1 to 20: 7 7 6 6 6 7 6 7 6 6 7 6 7 7 7 6 6 6 7 8
      each of the 137 failing runs: the immediate assertion at mdd_merge.sv:1218 failed
                                    (the invariant !(out_push & out_valid[1] & !out_pop))

* B, ``mdd_msg.sv``: ``credit_ok`` held at 1, so the message unit ignores
  the record buffer's credits::

      bench_clocks start-states design.json at 0.88889 ns: 231 of 252 runs pass
      failing: test=stall at every start seed 1 to 20 and its own (21 runs), each with
      the assertion at mdd_record.sv:174, "record buffer overflow", after the bench's
      "8137.657 ns [stall] far beyond it"

Each mutant fails the bench at every start seed, on the guarded assertion
itself, long after reset; the bench's own checks fail in the same runs.

The template directory SRAM's supply
------------------------------------

Before: the grade's worst static drop, 1.989% on VDD and 1.880% on VSS
(r20, r21, r24, r26), at the supply node of the 64x28 SRAM
(``u_msg.u_dir_ram.u_macro``, 143.4, 89.5 um). The macro draws some 6.6 mA
(traced in run r34: 3.36 mW at its clock pin in Liberty, 1.11 mW of static
power from the limits and 0.13 mW of leakage at 0.70 V; the sign-off's
current table gives 6.58 mA through the 112 vias from M5 to M4 inside its
outline)
through a 14.6 x 6 um outline into thin M4 bars that only the M5 straps
every 2.16 um reach. With one layer of the grid at a time taken as ideal on
r26's layout, the M4 bars, the M5 straps and the M6 and M7 straps each took
a part of the loss; more vias alone (M5 straps over the macro only) gained
0.06 points. Those trials used scratch copies of the sign-off's drop script
and their per-layer figures were not kept.

The change: seven M5 pairs across the macro, two M6 pairs through it and two
M7 pairs beside it, each midway between two of the core grid's own and as
long as them. The macro's position and the rest of the grid are unchanged.

==============================  ========================  ===========================
figure                          before (r20 to r26)       after (r28)
==============================  ========================  ===========================
drop at the directory SRAM      1.989% VDD, 1.880% VSS    1.275% VDD
worst drop, each rail           1.989% VDD, 1.880% VSS    1.275% VDD (directory SRAM),
                                                          1.373% VSS (staging SRAM,
                                                          ``u_merge.u_stage_ram``)
worst standard cell             1.21% VDD, 1.39% VSS      1.088% VDD (a core clock
                                                          buffer), 1.303% VSS (end caps)
setup at SS (sign-off)          +27.7 ps                  +24.1 ps
hold at FF (sign-off)           +11.2 ps                  +11.4 ps
power at the workload (TT)      94.20 mW                  94.22 mW
cell area (sign-off)            14,525 um2                14,519 um2
wire length                     708,061 um                708,367 um
global route                    no overflow               18.24% of resources, no overflow
router violations               0                         0
==============================  ========================  ===========================

The worst drop fell by 0.62 points and every other check still passes, so
the change is kept; the grade's layout is new (routed DEF 10762060...). The
drop figures after are the sign-off's (``drop/VDD 1.2747 %, 8.92 mV at
u_msg.u_dir_ram.u_macro``, ``drop/VSS 1.3731 %, 9.61 mV at
u_merge.u_stage_ram.u_macro``); the worst cells were read from its node
voltages. Setup lost 3.6 ps and hold gained 0.2 ps; the worst paths are
other ones than r20's (below), and why setup moved was not traced.

Worst endpoints of the new layout (``make grade-path-classes``, the flow's
timer, routed parasitics)::

    five worst setup endpoints (final, slow corner)
    other     17.1 ps  depth 11  u_hdr_r.crc_q[9] -> u_hdr_r.crc_q[8]
    cutover   19.2 ps  depth 20  u_merge.staged_first[1] -> u_merge.gap_write_pointer[5]
    cutover   19.3 ps  depth 22  u_merge.lane_state[1] -> u_merge.run_count[2]
    cutover   22.0 ps  depth 20  u_merge.staged_first[1] -> u_merge.gap_write_pointer[4]
    other     22.2 ps  depth  9  u_hdr_a.word_data_q[33] -> u_hdr_a.crc_q[31]

    five worst hold endpoints (final, fast corner)
    scan_link 12.2 ps  g_field[5].u_field.placed_data[65] -> g_field[3].u_field.placed_data[69]/SI  (leaf 54 to 43)
    scan_link 12.3 ps  g_field[0].u_field.placed_data[115] -> g_field[0].u_field.placed_data[112]/SI  (leaf 77 to 70)
    scan_link 12.8 ps  u_msg.win_copy_q[655] -> u_msg.win_copy_q[296]/SI  (leaf 124 to 156)
    scan_link 13.2 ps  u_hdr_a.skid_valid_q -> u_hdr_a.hdr_valid_q/SI  (leaf 227)
    scan_link 13.3 ps  u_msg.queue_ring_q[2] -> u_msg.queue_ring_q[3]/SI  (leaf 163)

The flow's timer reads setup 7 ps below the sign-off's, as in r20.

.. image:: r28_routed.png

Sign-off
--------

First command, release 1.0 (routed DEF 55562a4a..., r13's)::

    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bench_clocks start-states design.json at 0.88889 ns: 252 of 252 runs pass

Second command, the grade::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=80662 cell_area_um2=14519 wire_length_um=7.0837e+05 power_mw=94.219 period_ns=0.8
             setup_slack_ns=0.024143 hold_slack_ns=0.011373
    SIGNOFF PASS mdd_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks (scan shift, X-propagation, counter clear, latency, clock
trees, Gray buses, targets, pins against release 1.0's slot,
``bench-start-states-1.2``) and the read-back of its views all passed
(``read views: all met``; SS, TT and FF models within 7.5, 7.0 and 6.6 ps
of flat timing). The views' manifest names release 1.2 and run r28. This
run's figures are in ``runs/signoff.csv``. It was not under the release
bars; the release run is r29.
