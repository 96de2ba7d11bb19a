r38: a packet taken up on its first line wherever it lies; releases 1.0 and 1.1 signed off, release 1.3's chains mended
=======================================================================================================================

Commands, on commit c686aa1 in this build folder, one release after the
other::

    make signoff-1.0 SIGNOFF_FLAGS=--record RUN=r38
    make signoff-1.1 SIGNOFF_FLAGS=--record RUN=r38
    make signoff-1.3 SIGNOFF_FLAGS=--record RUN=r38

The run began as ``make signoff SIGNOFF_FLAGS=--record RUN=r38``, which
signs the releases off in the order 1.0, 1.1, 1.2, 1.3; after release 1.1's
sign-off had started, the remaining order was changed to 1.3 before 1.2, so
that the release with the thinnest margin was judged first. Release 1.3's
own checks were stopped after the scan-shift failure below, and release
1.2's sign-off was not started, so release 1.2 is not signed off from this
commit.

The four layouts had been built from the RTL of commit 88c6c13 before the
run (``make flow-final views-1.0``, ``make eco-layout``, ``make grade-flow
grade-views``, ``make lp-flow lp-views``); the commits after it up to c686aa1
change documents and the ECO's list of swept cells only.

What changed (commits a917d12 to c686aa1)
-----------------------------------------

- Fault cases ``drain_tail`` (five drained packets of thirty 16-byte
  messages closed by one of 70 bytes, which ends two lines past its
  header's line), ``drain_tail_long`` (closed by one of 110 bytes, three
  lines past) and ``drain_tail_mixed`` (eight packets of 20 to 40 messages of
  14 to 18 bytes, each closed by one of 10 to 120 bytes). On the RTL of r37
  they gave 155 records in 167 core cycles (3 lost at each change of
  packet), 155 in 171 (4 lost at each) and 274 in 296.
- The message walk takes a packet up on its first line wherever that lies
  in the line buffer. Before, it took it up there only when that line was
  the walk's line or one of the next two; otherwise it was taken up where
  the walk stood and shifted one line a cycle, losing d + 1 cycles after a
  packet that ended d lines past its last header's line.
- The header pair holds each of its two lines in the slot of the line's
  parity. A take-up loads both slots from the packet's first line and the
  next, through two 4:1 reads indexed by the packet's base line, in place of
  the 8:1 read of the line three ahead; a shift loads the message line's
  slot with the line two ahead; the header is read through a rotation of the
  pair by the slot of the message line. Every read index stays registered.
  The starting utilization is 52.8% of the fixed core in all three
  synthesized releases (r37: 52.8%, 52.97% and 52.9%).
- A simulation-only assertion, "take-up behind the message line", seen to
  fail on a scratch copy whose packet base was taken one line back.
- Release 1.3's patch keeps the pair under its clock gate, rebased onto the
  slots.

Fault cases, all fourteen on the sources of releases 1.0, 1.1 and 1.3:
``drain_tail`` 155 records in 155 core cycles, ``drain_tail_long`` 155 in
155, ``drain_tail_mixed`` 274 in 274, ``drain_flat`` 100 in 100,
``drain_flat_long`` 344 in 344, ``drain_rate`` (design review R5) 56 in 56,
``drain_rate_long`` 320 in 320.

Sign-off
--------

::

    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - target (limit)
     - release 1.3 (r38 layout)
     - release 1.2 (r37)
     - release 1.1
     - release 1.0
   * - setup at SS, functional mode (>= 0)
     - +10.6 ps
     - +26.7 ps
     - +29.2 ps
     - +30.1 ps
   * - setup at SS, shift mode (>= 0)
     - +89.9 ps
     - +62.9 ps
     - +89.4 ps
     - +99.5 ps
   * - hold, both modes, every corner (>= 0)
     - +8.5 ps (FF)
     - +11.3 ps (FF)
     - +10.5 ps (FF)
     - +10.5 ps (FF)
   * - clock-pin slew at TT (<= 60 ps)
     - 33.8 ps
     - 29.7 ps
     - 28.5 ps
     - 28.5 ps
   * - core_clk insertion and skew at SS (<= 350 and 80 ps)
     - 327.7 and 69.7 ps
     - 245.6 and 33.1 ps
     - 252.1 and 45.0 ps
     - 252.1 and 45.1 ps
   * - Gray pointer bits, slowest and spread (< 800, 100 ps)
     - 137.2 and 15.8 ps
     - 138.6 and 25.9 ps
     - 135.7 and 24.1 ps
     - 135.7 and 24.1 ps
   * - SLVT share (<= 32%)
     - 0.0% (LVT 24.7%)
     - 6.4% (LVT 14.2%)
     - 0.0% (LVT 21.2%)
     - 0.0% (LVT 21.1%)
   * - static IR drop, worst rail (2%)
     - 0.664% (estimate)
     - 1.382% (estimate)
     - 1.819% (estimate)
     - 1.819% (estimate)
   * - power at the workload
     - 47.97 mW (estimate)
     - 94.69 mW (estimate)
     - 85.28 mW (estimate)
     - 85.27 mW (estimate)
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
     - 82,910, 95,532
     - 84,204, 94,340
     - 82,512, 93,146
     - 82,884, 92,675
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches (90%)
     - 98.1%, 96.9%
     - 97.9%, 96.8%
     - 98.1%, 96.9%
     - 96.9%, 95.5%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

Before and after (setup at SS / hold at FF, power at the workload):

===========  ===============================  ===============================
release      r37 (commit 97a9549)             r38 (commit c686aa1)
===========  ===============================  ===============================
1.0          +28.1 / +10.7 ps, 85.33 mW       +30.1 / +10.5 ps, 85.27 mW
1.1          +14.7 / +10.8 ps, 85.34 mW       +29.2 / +10.5 ps, 85.28 mW
1.2          +26.7 / +11.3 ps, 94.69 mW       not signed off (flow: +22.0 / +8.9 ps)
1.3          +2.9 / +10.3 ps, 48.37 mW        +10.6 / +8.5 ps, 47.97 mW
===========  ===============================  ===============================

Release 1.1's margin rose from +14.7 to +29.2 ps; the ECO's counter paths
no longer lead. Release 1.3's worst path is still the merge's cutover loop
(``u_merge.staged_first[1]`` to ``u_merge.park_head_q[14]``), now at
+10.6 ps; the flow's timer read +5.0 ps there. Its hold margin, +8.5 ps at
FF, is the lowest of the three.

ECO of release 1.1
------------------

500 cells added (goal at most 1,000), 29 swept (listed in
``eco/removed_cells.toml``), 0 moved, 991 nets rerouted by the sign-off's
count (goal at most 1,800; the ECO stage counts 943 nets with changed pins);
frozen check passed, 7 of 7. The ECO stage's own timer read setup +15.8 ps
after its repair on the global routes and +22.0 ps routed, hold +10.3 ps.

Own checks
----------

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             1.0: 25 of 25; 1.1: 25 of 25; 1.3: 24 of 25, FAIL (below)
X-propagation          6 of 6 (1.0, 1.1); 7 of 7 (1.3)
latency                12 runs, 0 records over 15 core cycles, each release
clock trees, Gray      all met, each release
targets, pins          all met, each release (port latency 21 core cycles)
start states           252 of 252 runs (1.0, 1.1); 1.3 stopped unfinished
fault cases            14 of 14 (1.0, 1.1 in the run; 1.3's sources before it)
counter clear          pass (1.1, 1.3)
lane overflow          pass, 10 checks (1.3)
beats against 1.1      not run to its end (1.3)
gate mutants           not run (1.3)
views read-back        1.1: 12.5, 13.1 and 13.2 ps at SS, TT, FF, FAIL (limit 10)
=====================  ==========================================================

Excerpt of release 1.3's scan-shift check on the r38 layout
(``scripts/scan_shift_sim build/mdd_lp``)::

    FAIL  flops on exactly one chain: 15397 of 19307, 3910 off, 0 on two, 0 async_q chained (limit 0)
          g_field[0].u_field.null_bit$_DFF_P_
    PASS  chain 2 against scan_chains.txt: 406 flops traced, 406 recorded, ends equal
    scan_shift_sim: build/mdd_lp/final.v, 24 passed, 1 failed, 3 s

and on the layout rebuilt from commit a8610ed::

    PASS  flops on exactly one chain: 19307 of 19307, 0 off, 0 on two, 0 async_q chained (limit 0)
    scan_shift_sim: build/mdd_lp/final.v, 25 passed, 0 failed, 3 s

Excerpt of release 1.1's views read-back (``scripts/read_views build/mdd_eco``)::

    FAIL  SS model port timing     largest difference from flat timing at SS 12.5 ps, limit 10
    FAIL  TT model port timing     largest difference from flat timing at TT 13.1 ps, limit 10
    FAIL  FF model port timing     largest difference from flat timing at FF 13.2 ps, limit 10

Release 1.3's scan-shift check traced 15,397 of its 19,307 flops on the
chains: chain 2 held 406 flops, the other three core chains 4,316 each. The
leaf reorder (``flow/scan_leaves.tcl``), which runs once the clock tree is
built, traces the stitched chains from each ``scan_in`` through buffers and
inverters. On this layout timing repair had hung the scan input of
``u_merge.slot_lines[15]`` eight buffers and inverters deep in the
functional tree of ``u_merge.pass_slot[0]``; the search went six levels
deep, so chain 2's trace stopped there and the chain was stitched anew with
its first 406 flops, and the rest were left on no chain. The sign-off passed,
since it does not trace chains. Commit a8610ed searches 32 levels and stops
the stage with FLW-0045 when the chains hold fewer flops than the design's
scan flops: on the r38 placed database the six-level search stops with
FLW-0045 (15,397 of 19,307) and the new one traces 19,307 of 19,307.

Release 1.3 was laid out again from commit a8610ed (``make lp-flow
lp-views``, from the clock-tree stage on): its chains hold 4,316 flops each
in the core and every flop is on one (scan shift 25 of 25), and the flow's
timer reads setup +7.1 ps and hold +7.6 ps. That layout is not signed off,
and its other own checks were not run.

Release 1.1's views read-back misses the 10 ps again, as on r36's layout
(13.0 ps), after 8.5 ps on r37's: at SS the model is 12.5 ps pessimistic on
the setup of ``m_axis_tready`` and 11.3 ps optimistic on the stream's
outputs' setup, and differs by 12.3 ps on the ring inputs' hold and 11.7 and
11.4 ps on the scan ports' setup. The cause was not traced.

Release 1.3's gate-level runs at clock seeds (``scripts/bench_clocks
netlist-seeds lp/design.json build/mdd_lp 0.88889 1 4``, on the r38 layout
before the sign-off): 60 of 60 runs pass, seeds 1 to 4 and each run's own,
in 915 s.

Every release's mutant draw left the header stage's terminate byte count
with bit 1 stuck at 0 alive (29 of 30 caught); ``runt_filtered`` catches it.

.. image:: r38_routed.png
   :width: 400

Release 1.3's routed layout.

Release 1.2's layout was built from commit c686aa1 before the run (the
flow's timer: setup +22.0 ps, hold +8.9 ps, chains of 4,315 flops in the
core); since it also orders its chains by leaf, it is to be laid out again
from commit a8610ed.

Not run in this run: release 1.2's sign-off and own checks, release 1.3's
start-state runs, beat comparison, gate mutants and views read-back (stopped
or not reached), a release run under the release bars, a rebuild from a
fresh clone, CI, and the protocol models.
