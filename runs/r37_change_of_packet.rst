r37: the change of packet mended, all four releases laid out and signed off
==========================================================================

Command, on commit 97a9549 in this build folder::

    make signoff SIGNOFF_FLAGS=--record RUN=r37

The four layouts had been built from that commit's sources before the run
(``make flow-final views-1.0``, ``make eco-layout``, ``make grade-flow
grade-views``, ``make lp-flow lp-views``), so the run found every stage up to
date and signed the releases off one after the other with their own checks.
Release 1.0's early sign-off and floorplan check (``make early
check-floorplan``) and release 1.3's (``make lp-early lp-check-floorplan
lp-equiv``) were run beside release 1.2's sign-off and passed.

The floorplan step stopped twice on the way: release 1.2's netlist first
needed 53.01% of the fixed core and release 1.3's 53.2%, over the stop at
53%; the two forms of the header pair's write-through below brought them to
52.97% and 52.9% (release 1.0: 52.8%).

What changed (commits 0c0342d to 97a9549)
-----------------------------------------

- Fault cases ``drain_flat`` (five drained packets of twenty 26-byte
  messages, one window each) and ``drain_flat_long`` (four of 86 messages of
  16 to 18 bytes). On the RTL of r36 they gave 100 records in 112 core
  cycles (3 lost at each change of packet) and 344 in 347.
- The message walk takes the next packet up in the cycle in which it finds
  the packet before finished, on the new packet's first line when that line
  is the walk's line or one of the next two, and reads the first message
  header from it in that cycle; the header pair is loaded with the new
  packet's first two lines.
- The line buffer lends a seventh line while the message walk is two lines
  or more behind the write line, so that the merge covers its end beat and
  the cycle after it. A first trial that lent the line in every state failed
  the locked bench's workload run at seed 1: the drain of a dense packet
  ended early enough that the next live packet was passed cut-through, and
  it waited 67 core cycles behind some 50 windows of the drained packet
  (limit 22). With the line lent only while the walk lags, the bench passes
  19 of 19 at its seed and 252 of 252 runs at clock seeds 1 to 20.
- The header pair applies the beat's write once after choosing its source
  (shared RTL); release 1.3's patch keeps one write-through for each
  source, which needs 94 um2 less in its synthesis. Both were needed to keep
  every release's netlist under the floorplan step's stop at 53% of the fixed
  core.

Fault cases, all eleven on every release's sources: ``drain_flat`` 100
records in 100 core cycles, ``drain_flat_long`` 344 in 344, ``drain_rate``
(design review R5) 56 in 56, ``drain_rate_long`` 320 in 320.

Sign-off
--------

::

    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - target (limit)
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup at SS, functional mode (>= 0)
     - +2.9 ps
     - +26.7 ps
     - +14.7 ps
     - +28.1 ps
   * - setup at SS, shift mode (>= 0)
     - +70.7 ps
     - +62.9 ps
     - +70.1 ps
     - +54.0 ps
   * - hold, both modes, every corner (>= 0)
     - +10.3 ps (FF)
     - +11.3 ps (FF)
     - +10.8 ps (FF)
     - +10.7 ps (FF)
   * - clock-pin slew at TT (<= 60 ps)
     - 34.0 ps
     - 29.7 ps
     - 28.7 ps
     - 28.7 ps
   * - core_clk insertion and skew at SS (<= 350 and 80 ps)
     - 322.2 and 62.8 ps
     - 245.6 and 33.1 ps
     - 251.1 and 35.7 ps
     - 251.1 and 35.9 ps
   * - Gray pointer bits, slowest and spread (< 800, 100 ps)
     - 150.6 and 28.5 ps
     - 138.6 and 25.9 ps
     - 141.8 and 17.8 ps
     - 141.8 and 17.8 ps
   * - SLVT share (<= 32%)
     - 0.0% (LVT 24.4%)
     - 6.4% (LVT 14.2%)
     - 0.0% (LVT 13.7%)
     - 0.0% (LVT 13.6%)
   * - static IR drop, worst rail (2%)
     - 0.736% (estimate)
     - 1.382% (estimate)
     - 1.818% (estimate)
     - 1.818% (estimate)
   * - power at the workload
     - 48.37 mW (estimate)
     - 94.69 mW (estimate)
     - 85.34 mW (estimate)
     - 85.33 mW (estimate)
   * - window rate (1.0)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - latency at the ports (bench bound 22 core cycles)
     - 21 core cycles
     - 21 core cycles
     - 21 core cycles
     - 21 core cycles
   * - cells synthesized, placed
     - 83,606, 95,686
     - 84,204, 94,340
     - 83,216, 93,551
     - 83,086, 93,016
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches (90%)
     - 97.9%, 96.7%
     - 97.9%, 96.8%
     - 97.9%, 96.8%
     - 96.8%, 95.4%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

Before and after (setup at SS / hold at FF, power at the workload):

===========  ===============================  ===============================
release      r36 (commit fa4ce5a)             r37 (commit 97a9549)
===========  ===============================  ===============================
1.0          +25.4 / +10.4 ps, 85.64 mW       +28.1 / +10.7 ps, 85.33 mW
1.1          +25.7 / +10.4 ps, 85.65 mW       +14.7 / +10.8 ps, 85.34 mW
1.2          +19.9 / +7.4 ps, 94.32 mW        +26.7 / +11.3 ps, 94.69 mW
1.3          +18.9 / +5.7 ps, 47.80 mW        +2.9 / +10.3 ps, 48.37 mW
===========  ===============================  ===============================

Release 1.1's setup margin fell from +25.7 to +14.7 ps; its worst paths are
the register unit's counter increments with the clear that the ECO adds
(``u_regs.replay_discard_q`` to ``u_regs.count_q``, +5.6 ps in the flow's
timer). Release 1.3's flow timer read -1.75 ps on the cutover loop
(``u_merge.staged_first`` to ``u_merge.park_head_q``), where the sign-off's
timer reads the margin above; no repair followed.

ECO of release 1.1
------------------

563 cells added (goal at most 1,000), 28 swept (listed in
``eco/removed_cells.toml``), 1,054 nets with changed pins (goal at most
1,800); frozen check passed.

Own checks
----------

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             25 of 25 on each release's routed netlist
X-propagation          6 of 6 (7 of 7 in release 1.3)
latency                12 runs, 0 records over 15 core cycles, every release
clock trees, Gray      all met, every release
targets, pins          all met, every release (port latency 21 core cycles)
start states           252 of 252 runs, every release
fault cases            11 of 11, every release
counter clear          pass (releases 1.1, 1.2, 1.3)
lane overflow          pass, 10 checks (release 1.3)
beats against 1.1      240 of 240 runs equal (release 1.3)
gate mutants           3 of 3 fail the comparison (release 1.3)
views read-back, SS    1.1: 8.5 ps; 1.2: 4.8 ps; 1.3: 17.9 ps (limit 10)
views read-back, TT    1.1: 6.8 ps; 1.2: 3.6 ps; 1.3: 14.9 ps
views read-back, FF    1.1: 5.4 ps; 1.2: 3.9 ps; 1.3: 14.6 ps
=====================  ==========================================================

Releases 1.1 and 1.2 now meet the read-back's 10 ps (13.0 and 13.2 ps at SS
on r36's layouts). Release 1.3 misses it on the setup of ``m_axis_tready``
(model 17.9 ps pessimistic at SS) and of the stream's outputs (17.4 ps
optimistic); the model's ``core_clk`` late insertion at the top, 313.5 ps,
is 17.5 ps after the mean-arrival register's, 296.0 ps. The cause was not
traced; the row stands in ``signoff/pending``.

Release 1.3's sign-off inside the whole run failed its bench-based checks
(design, bench, coverage, mutants, gatesim, power, ir, goals) because its
build folder had lost the patched bench copy (``build/mdd_lp/src/tb``),
removed with the sources while release 1.3's patch was rebased; ``make
lp-src`` restored it, and ``make signoff-1.3 SIGNOFF_FLAGS=--record
RUN=r37`` on the same layout gave the verdict above and ran the own checks.

Every release's mutant draw left the header stage's terminate byte count
with bit 1 stuck at 0 alive (29 of 30 caught); ``runt_filtered`` catches it.

Weakness found by the probe of the failed trial: a live packet passed
cut-through while the message unit still holds windows of a drained packet
waits behind them, and its records can then miss the latency bound. The
mended rule keeps the line buffer as before while the block walk is the
bottleneck, so the backlog is no larger than in r36, but the case is not
excluded by design.

.. image:: r37_routed.png
   :width: 400

Release 1.3's routed layout.

Not run in this run: a release run under the release bars, a rebuild from a
fresh clone, the gate-level runs of release 1.3 at
clock seeds, and the protocol models.

After the run, CI (``.ci/run``) on commit cec2261, from a fresh clone with an
empty HOME and nothing else running, passed 22 of 22 steps in 37 minutes.
