Releases
========

Each release names the commit whose sources it is and the runs that signed
it off. Release 1.1 is a functional ECO on release 1.0's routed database,
release 1.2 is a second speed grade of release 1.1 and release 1.3 a
power-recovered part of release 1.1, both laid out anew in the same slot, so
all four are rebuilt from the same commit.

Current sources
---------------

The RTL of all four releases is that of commit 88c6c13. Releases 1.0 and
1.1 were signed off from commit c686aa1 in the recorded run r38 (``make
signoff-1.0`` and ``signoff-1.1`` with ``SIGNOFF_FLAGS=--record RUN=r38``).
Release 1.3 gave SIGNOFF PASS in the same run, but its own scan-shift check
found 3,910 flops on no chain, since the leaf reorder of the chains had lost
the end of chain 2; commit a8610ed mends the reorder, and release 1.3's
layout rebuilt from it is not yet signed off. Release 1.2 was laid out from
commit c686aa1 and not signed off; its last SIGNOFF PASS is r37's, of commit
97a9549, whose message unit lacks the last mend below. Their function, register map, ID, ports, pins and slot are those
described in the sections below; their RTL carries these mends, which hold
for every release because the faulty code lay in the shared RTL:

- A live start waits for room in the merge's output buffer only when it is
  passed, so a duplicate, standby, park or park-drop start never holds its
  lane behind an output stall.
- Staged replay heads are judged against ``next_seq`` only once it is set,
  so packets staged while it was unset are passed in order when a live
  packet sets it.
- The good end of a drain starts the next drain in the same event, and the
  message unit takes an end beat with its line buffer full, so a drained
  backlog of 8-window packets gives 56 records in 56 core cycles.
- At a change of packet the message unit takes the next packet up in the
  cycle in which it finds the packet before finished, on the new packet's
  first line wherever that lies in the line buffer, and reads its first
  message header in that cycle, and its line buffer lends a seventh line
  while the message walk lags the write line, so a drained backlog of
  one-window messages gives 100 records in 100 core cycles (packets of
  twenty 26-byte messages) and 344 in 344 (86 messages of 16 to 18 bytes),
  and packets that end two or three lines past their last header's line
  give 155 in 155 (commit 88c6c13).
- CNT_REPLAY_DISCARD counts the packets that a resynchronize discards and
  one cut by a replay lane reset, and every cause met in one cycle.
- CNT_FILTERED counts a runt frame only for a check on bytes that arrived.
- The header stage's frame check is summed from kept partial sums of one
  byte each, so that release 1.1's ECO netlist proves against its own
  synthesis.
- The reset pins' exceptions bound only the synchronizers' reset pins.

The tests of ``tests/mdd_faults_tb.sv`` (``make faults-1.0``, ``faults-1.1``,
``faults-1.2``, ``lp-faults``) fail on the RTL before the mends and pass on
every release's sources. The figures of r38 are below, with release 1.2's
still r37's; the figures in the sections of
each release are those of the runs and commits that the sections name.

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

Open after r38:

- Release 1.3's layout from commit a8610ed, with every flop on a chain, is
  not signed off, and its own checks were not run on it.
- Release 1.2's layout is to be built again from commit a8610ed and signed
  off; its own checks were not run after r37.
- Release 1.1's timing models read back 12.5, 13.1 and 13.2 ps from flat
  timing at SS, TT and FF (r38), over the read-back's 10 ps (r37: within
  8.5 ps). Release 1.3's read back 17.9, 14.9 and 14.6 ps on the r37 layout
  and were not read back on a later one.
- Release 1.3 has no step after routing that gives spare setup slack back
  as RVT or smaller cells. Its gate-level runs at clock seeds 1 to 4 and
  each run's own passed on the r38 layout, 60 of 60.
- No run under the release bars and no rebuild from a fresh clone followed
  r38.

The first four stand in the sign-off's pending list as rows of the
project's own.

Release 1.3
-----------

Release 1.3 of Mouhoun-MDD is the 1.125 GHz part with less power,
``mdd_lp``. It is commit fc27cf7, which gives SIGNOFF PASS under the
release bars in the release run r33 and in the recorded run r32. The release
run's own checks passed but the read-back of the views' timing models (see
Open). It has
release 1.1's function, register map and ID (0x4D440002), and from the core
side of the synchronizers inward its logic is cycle for cycle release 1.1's.
Its RTL is release 1.1's with clock gates (``lp/rtl.patch``), implemented
from synthesis on in release 1.0's slot, which the frozen table of
``signoff/mdd_lp.toml`` and the pin check hold. Its constraints are those of
releases 1.0 and 1.1.

On the workload run it draws 47.74 mW against release 1.1's 85.18 mW and the
goal of 70.0 mW (r32). The change after freeze has its reason in the power
split of release 1.1 (r31): the flops' clock pins and the clock tree were
34.8 mW, and the SRAMs' clock pins, which the Liberty views charge at every
edge, another 25.27 mW, while most register banks load in a few percent of
the cycles.

What differs from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 70 clock gates on 12,700 flops and one gate on each SRAM's clock, enabled
  by its chip enable (Mouhoun-MDD specification, section Release 1.3: power
  recovery). The test enable of every gate is ``scan_en``.
- The layout is new, from synthesis on: 80,870 cells synthesized, 91,607
  routed; the tree is built through the gates, each SRAM's gate stands
  beside its clock pin at the leaves' level as an ICGx8DC, and the scan
  chains are ordered by clock leaf after the tree.
- ``core_clk`` has 316.5 ps of insertion and 64.1 ps of skew at SS, against
  240.9 and 37.8 ps in release 1.1: one gate level and the gated subtrees.
- Setup at SS is +19.2 ps and hold at FF +11.0 ps; the static drop is
  0.745% (VDD) and 0.685% (VSS).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - run
     - commit
     - command
     - result
   * - r31
     - 4e1c797, 8ec6464
     - the power split of release 1.1 and two gated layouts (``--only``)
     - 85.18 mW for release 1.1; 68.73 mW with flop gates; SRAM gates
       needed the ICGx8DC to pass the clock-tree check
   * - r32
     - 8a0fc60
     - ``signoff run signoff/mdd_lp.toml --record``, then
       ``make -k lp-own-checks lp-read-views``
     - SIGNOFF PASS, 29 checks, figures recorded; every own check passed
   * - r33
     - fc27cf7
     - ``make flow-final`` and ``make signoff-1.3 LP_SIGNOFF_FLAGS=--release
       RUN=r33``, fresh clone, empty build folder, with the layouts of
       releases 1.1 and 1.2 rebuilt beside it
     - SIGNOFF PASS under the release bars, 30 checks, record 18 of 18;
       every own check passed but the views' timing-model read-back (3
       items); all four routed DEFs equal r13's, r15's, r28's and r32's

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - target
     - limit
     - release 1.3 (r32)
   * - power on the workload (goal)
     - <= 70.0 mW
     - 47.74 mW (release 1.1: 85.18 mW)
   * - setup at SS, functional and shift modes
     - >= 0 ps
     - +19.2 ps (cutover loop) and +81.5 ps
   * - hold, both modes, every corner
     - >= 0 ps
     - +11.0 ps (FF, a scan link)
   * - gate enables, setup at SS and hold at FF
     - >= 0 ps
     - +60.4 ps (a gap SRAM's gate) and +112.2 ps (flow's timer)
   * - clock-pin slew at TT
     - <= 60 ps
     - 33.2 ps
   * - insertion and skew, every tree and corner, the gates in
     - <= 350 ps and <= 80 ps
     - 316.5 ps and 64.1 ps (``core_clk``, SS)
   * - Gray pointer bits, every corner
     - < 800 ps, within 100 ps
     - 138.5 ps, 21.8 ps
   * - window rate, latency
     - 1.0; 15 core cycles
     - 1.000; met in 12 runs
   * - static IR drop
     - 2% per rail
     - 0.745% VDD, 0.685% VSS (estimate)
   * - die area, outline and pins
     - release 1.0's slot
     - 40,370 um2; outline, 570 pin shapes and order equal to release 1.0's
   * - SLVT share
     - <= 32%
     - 0.0% (LVT 21.1%)
   * - beats against release 1.1
     - equal at every clock seed
     - 240 of 240 runs equal (seeds 1 to 20)
   * - gate-level runs
     - every run
     - 24 of 24 from the sign-off's starts; 60 of 60 at clock seeds 1 to 4
   * - mutants, coverage
     - as release 1.1
     - 30 of 30 and 19 of 20; 97.9% of lines, 96.7% of branches

Hand-off views
~~~~~~~~~~~~~~

``make lp-views`` writes release 1.3's set from its routed database into
``build/mdd_lp/views/``, with a manifest that names release 1.3. ``make
lp-read-views`` reads it back, and ``make lp-pins`` checks its pins against
the neighbors' order and release 1.0's routed layout.

Open
~~~~

- No step after routing gives spare setup slack back as RVT or smaller
  cells. The router's power recovery on the routed database changed no cell,
  and was taken out. LVT is 21.1% of the cells, from synthesis and repair;
  leakage is 1.07 mW of the 47.74.
- The hand-off set's timing models read back 17.0, 17.6 and 17.3 ps from
  flat timing at SS, TT and FF, against the read-back's limit of 10 ps, at
  the ports whose registers sit behind clock gates (r32); ``make
  lp-read-views`` fails on these three items, which stand in
  ``signoff/pending`` as ``own:lp-read-views``. The cause was not traced.
- The gate-level runs at clock seeds 5 to 20 were not run; seeds 1 to 4 and
  each run's own seed pass (60 runs, r32).
- The sign-off's draw left one survivor, the elastic buffer's write
  condition with ``!full`` held at 1. ``make lp-lane-overflow`` catches it;
  the sign-off's mutants check does not run that test.
- The power rests on the SRAMs' Liberty views and the limits' static
  figures. The limits of release 1.0 on the SRAM models, DRC, LVS and the
  equivalence reference hold for this release too.

Rebuilding
~~~~~~~~~~

From a clone of commit fc27cf7 or later::

    make flow-final
    make signoff-1.3 LP_SIGNOFF_FLAGS=--release RUN=r33

builds release 1.0's layout, which the slot is compared with, then release
1.3 from synthesis on, signs it off under the release bars and runs its own
checks and the read-back of its views. ``make signoff`` does all four
releases one after the other.

Release 1.2
-----------

Release 1.2 of Mouhoun-MDD is the 1.25 GHz grade, ``mdd_1250``. It is commit
124a45a, signed off by the release run r29 (SIGNOFF PASS under the release
bars) and the recorded run r28. It is release 1.1's function, register map and ID
(0x4D440002) with ``core_clk`` at 800 ps, so the latency of 15 core cycles
is 12.0 ns. It is implemented from synthesis on (release 1.1's patched RTL
at NUM_FIELDS 6), not as an ECO, in release 1.0's slot: the same outline,
pin shapes, layers and order, which the frozen table of
``signoff/mdd_1250.toml`` and the pin check hold. Its constraints are
``constraints/mdd_1250_func.sdc`` for the functional mode and the shift
constraints of the other releases. The 1.125 GHz grade stays release 1.1's
layout.

Release 1.2 gives SIGNOFF PASS in the recorded run r28 (commit b0386fe,
fresh clone, empty build folder), with the locked testbench, the RTL
assertions held until reset and the layout with the template directory
SRAM's straps; r26 (commit 0da7c83) had signed off the layout before the
straps (r20's). Its release run under the release bars is r29. Until
r26 its sign-off was open (SIGNOFF OPEN in r20, the release bars failed in
r21 and r24) on the old bench's clear-sweep run alone, which could not pass
at 800 ps (r25).

The testbench change
~~~~~~~~~~~~~~~~~~~~

The bench's four asynchronous clocks ran at exact periods, so at 800 ps
every ring edge fell 170 or 570 ps after a core edge. Commit 9122f5f gives
each of them its nominal period with a seeded frequency offset of 60 to
100 ppm and a seeded start phase, makes every run report the phases that
each clock took against the core clock and fail where they keep to a few,
and takes the clear sweep's steps from the core period (18 steps at both
888.89 and 800 ps). It changes ``tb/mdd_tb.sv`` and ``eco/tb.patch`` alone:
no RTL, constraint, flow or layout file, and the routed DEFs of all three
releases are unchanged (r26). The bench's documentation describes the
clocks, the seed and the phase check; ``make bench-clocks`` runs every run
at 20 clock seeds, the phase check on a bad input and the clear sweep's
three mutants (run r26).

The RTL assertions after freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 3a3c9f0 changes the RTL after freeze, in simulation-only code that
synthesis does not read. The reason is a failing test: from random
two-state start values (``make bench-start-states``) the reset
synchronizer's plain flops held the internal core reset released for the
first core edges, and the merge unit's invariants and the record buffer's
overflow check fired on state that no reset had yet defined, in 72 of 252
runs of each release (r26; cause traced in r28). Each RTL assertion is now
judged only once its domain's internal reset has been asserted at least
once, and from then on at every edge as before; none was removed or
narrowed. The synthesized netlists of all three configurations are byte for
byte those of r26, and the routed DEFs of releases 1.0 and 1.1 those of r13
and r15 (r28). The start-state test passes 252 of 252 runs in each release,
and two RTL mutants that break an invariant after reset fail the bench at
every start seed of 1 to 20 (r28).

What differs from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` at 800 ps with 24 ps of setup uncertainty, and the SRAM powers
  for the drop scaled with the clock (4.444, 2.778 and 1.111 mW).
- Synthesis at 800 ps: 80,670 cells against 79,901 for the same RTL at
  888.89 ps; the starting utilization in the fixed core is 52.1% (r19).
- Layout repair may use SLVT cells: 4.5% of the cells are SLVT and 12.2% LVT (r28).
- The scan chains are reordered by clock leaf once the tree is built: 543
  links cross from one leaf to another, against 6,121 when stitched by
  location, and hold repair adds 1,882 buffers instead of 2,202 (r19).
- The macros, placement density and pins are release 1.0's. The power grid
  is release 1.0's with extra straps around the template directory SRAM
  (``DIR_RAM_STRAPS=1`` among the grade's make variables): seven M5 pairs
  across the macro, two M6 pairs through it and two M7 pairs beside it, each
  midway between two of the grid's own and as long as them. The worst
  static drop fell from 1.989% (VDD, at that SRAM) to 1.373% (VSS, at the
  staging SRAM), and setup from +27.7 to +24.1 ps (r28). Both layouts are
  equal cell for cell up to the clock trees; the straps change the global
  routes a little, and the repair on them takes another course over the
  whole block, which leaves the ``m_axis_tready`` paths 3.6 ps less (r30).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - run
     - commit
     - command
     - result
   * - r20
     - 4a58d52
     - ``make signoff-1.2 GRADE_SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 25 checks passed; bench, coverage, mutants and gatesim
       open; figures recorded; every own check passed (the latency check
       stopped on the open run, and passed once it took that run as open)
   * - r21
     - 383c765
     - ``make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r21``, fresh clone,
       empty build folder
     - the grade under the release bars: SIGNOFF FAIL, 26 checks passed
       (record 18 of 18), bench, coverage, mutants and gatesim failed on the
       open clear-sweep run alone; every own check, ``make grade-pins`` and
       ``make grade-read-views`` passed; releases 1.0 and 1.1 signed off
       again (SIGNOFF PASS) with routed DEFs equal to r13's and r15's
   * - r24
     - 49a3488
     - ``make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r24``, fresh clone,
       empty build folder
     - the same as r21, the layout equal to r20's, with the counter-clear
       test and the read-back of every corner's model among the own checks,
       all passed
   * - r26
     - 0da7c83
     - ``make signoff SIGNOFF_FLAGS=--record RUN=r26``, fresh clone, empty
       build folder, the bench of commit 9122f5f
     - SIGNOFF PASS for all three configurations, figures recorded; the
       grade's bench, coverage (97.9% of lines, 96.6% of branches), mutants
       (30 of 30, 20 of 20) and gate-level runs (24 of 24) pass at 800 ps; every own check passed;
       routed DEFs equal to r13's, r15's and r20's
   * - r28
     - b0386fe
     - ``make signoff-1.2 GRADE_SIGNOFF_FLAGS=--record RUN=r28``, fresh
       clone, empty build folder, after a first attempt that signed release
       1.0 off and was cut short (see its record)
     - SIGNOFF PASS for the grade's new layout (29 checks), figures
       recorded; every own check, ``bench-start-states-1.2`` among them,
       and the read-back of its views passed

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - target
     - limit
     - release 1.2 (r28)
   * - setup at SS, functional and shift modes
     - >= 0 ps
     - +24.1 ps (``m_axis_tready``) and +63.1 ps
   * - hold, both modes, every corner
     - >= 0 ps
     - +11.4 ps (FF, a scan link)
   * - output stream budgets (400 ps outside)
     - met
     - ``m_axis_tready`` +24.1 ps, outputs +81.8 ps (SS)
   * - clock-pin slew at TT
     - <= 60 ps
     - 28.5 ps (r30, on this layout)
   * - insertion and skew, every tree and corner
     - <= 350 ps and <= 80 ps
     - 250.7 ps and 36.1 ps (``core_clk``, SS)
   * - Gray pointer bits, every corner
     - < 800 ps, within 100 ps
     - 136.5 ps, 12.9 ps
   * - window rate
     - 1.0 a core cycle
     - 1.000
   * - latency, elastic-buffer read to output register
     - 15 core cycles (12.0 ns)
     - met in 12 runs
   * - static IR drop
     - 2% per rail
     - 1.275% VDD, 1.373% VSS (estimate)
   * - power on the workload
     - reported
     - 94.22 mW (estimate for the SRAMs)
   * - die area, outline and pins
     - release 1.0's slot
     - 40,370 um2; outline, 570 pin shapes and order equal to release 1.0's
   * - SLVT share
     - <= 32%
     - 4.5%
   * - cells
     - limit 100,000
     - 80,662 synthesized, 90,080 routed
   * - gate-level runs, crossings
     - all
     - 24 of 24, 10 of 10
   * - mutants, coverage
     - as release 1.1
     - 30 of 30 and 20 of 20; 97.9% of lines, 96.6% of branches
   * - DRC, LVS, routing, equivalence
     - clean
     - clean

Hand-off views
~~~~~~~~~~~~~~

``make grade-views`` writes release 1.2's set from the grade's routed
database into ``build/mdd_1250/views/``, with a manifest that names release
1.2, the grade and its clock, the commit and the run. ``make grade-read-views``
reads it back as the other sets are read, and ``make grade-pins`` checks its
pins against the neighbors' order and against release 1.0's routed layout.

Open
~~~~

- The static drop is 1.373% against the 2% limit (r28); the margin rests on
  the SRAMs' estimated powers.
- Hold at FF is +11.4 ps (r28), on scan links: at the 543 leaf crossings hold
  repair padded to its margin, and within a leaf the margin is the flop's
  clock-to-output against its hold time, the uncertainty and the leaf's
  spread.
- The limits of release 1.0 on the SRAM models, DRC, LVS and the
  equivalence reference hold for this release too.

Rebuilding
~~~~~~~~~~

From a clone of commit 124a45a or later::

    make signoff GRADE_SIGNOFF_FLAGS=--release RUN=r29

rebuilds and signs off releases 1.0 and 1.1 as below, builds the grade
beside release 1.0's sign-off, then signs off the grade under the release
bars and runs its own checks and the read-back of its views (run r29).
The release bars compare the figures with ``runs/signoff.csv``, so a
recorded run (``SIGNOFF_FLAGS=--record``) is a run of its own, never
combined with ``--release``.
``make signoff-1.2`` does the grade alone, once release 1.0's routed layout
stands in ``build/mdd``.

Release 1.1
-----------

Release 1.1 of Mouhoun-MDD is commit 07a27ce. It adds to release 1.0 a
clear of the ten counters in COMMAND bit 2 and the ID value 0x4D440002, as
Mouhoun-MDD ports and registers gives them (sections Registers, Counter clear
(release 1.1) and Concurrent requests). The change was made as a functional ECO on release
1.0's routed database (run r15): release 1.0's RTL, testbench and flow
scripts stay as they are, the RTL and testbench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy in the
build folder, and the stage ``make eco-change`` takes the new logic into the
routed database. Its sign-off configuration is ``signoff/mdd_eco.toml``,
with release 1.0's locked limits, a frozen table whose start is release
1.0's routed layout, and its own goals.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

- 516 cells added (goal at most 1,000, twice the estimate of 500): 320 AND
  gates in front of the counters' D inputs, the clear's cone of 72 cells and
  its inverter, the new cones of read-data bits 0 and 1, and the repair's
  buffers on the clear's 320 loads.
- 29 cells removed, the old cones of read-data bits 0 and 1, each listed as
  an exception of the frozen placement in ``eco/removed_cells.toml``.
- 0 cells moved or resized; ports, pins, pin order, outline, placement of
  every other cell and the clock trees unchanged (frozen check, 7 of 7); no
  flop added, so the scan chains are release 1.0's.
- 1,026 nets rerouted (goal at most 1,800); the router left no violation.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - run
     - commit
     - command, from a fresh clone with an empty build folder
     - result
   * - r17
     - ea34b66
     - ``make signoff ECO_SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS for release 1.0 (29 checks, record 18 of 18) and for
       release 1.1 (29 checks, its figures recorded); every own check and
       the read-back of release 1.1's views passed
   * - r18
     - 07a27ce
     - ``make signoff ECO_SIGNOFF_FLAGS=--release RUN=r18``
     - SIGNOFF PASS for release 1.1 under the release bars (30 checks, record
       18 of 18, no check unrun) and for release 1.0 (29 checks); every own
       check, ``make pins`` and ``make read-views`` passed; every figure
       but the RTL simulation's run time equal to r17's

Both runs rebuilt release 1.0's routed DEF byte for byte as in r13 (SHA-256
55562a4a...) and release 1.1's as in r15 (fa2dabb8...).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - release 1.1 (r18)
     - release 1.0 (r13)
   * - setup at SS, functional and shift modes
     - >= 0 ps
     - +23.6 ps and +72.6 ps
     - +23.5 ps and +89.4 ps
   * - hold, both modes, every corner
     - >= 0 ps
     - +7.8 ps (FF)
     - +7.8 ps (FF)
   * - clock-pin slew at TT
     - <= 60 ps
     - 28.5 ps
     - 28.5 ps
   * - insertion and skew, every tree and corner
     - <= 350 ps and <= 80 ps
     - 240.9 ps and 37.8 ps (``core_clk``, SS)
     - 240.9 ps and 37.9 ps
   * - Gray pointer bits, every corner
     - < 800 ps, within 100 ps
     - 138.5 ps, 17.6 ps
     - 138.5 ps, 17.6 ps
   * - window rate
     - 1.0 a core cycle
     - 1.000
     - 1.000
   * - latency, elastic-buffer read to output register
     - 14 + k core cycles for the k-th window record of a block
     - met (15 with the allowance; 21 from the read alone)
     - met, the same figures
   * - static IR drop
     - 2% per rail
     - 1.79% (estimate)
     - 1.79% (estimate)
   * - power on the workload
     - reported
     - 85.18 mW (estimate for the SRAMs)
     - 85.17 mW
   * - die area
     - <= 40,400 um2
     - 40,370 um2, release 1.0's outline
     - 40,370 um2
   * - SLVT share
     - <= 32%
     - 0.0%
     - 0.0%
   * - ECO goals: cells added, cells moved, nets rerouted
     - <= 1,000, 0, <= 1,800
     - 516, 0, 1,026
     - n/a
   * - frozen ports, pins, pin order, outline, placement, clock trees
     - unchanged but for the 29 swept cells
     - 7 of 7
     - n/a
   * - mutants caught
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 90%
     - 97.9%, 96.6%
     - 96.7%, 95.2%
   * - gate-level runs, crossings
     - all
     - 24 of 24, 10 of 10
     - 24 of 24, 10 of 10
   * - DRC, LVS, routing
     - clean
     - clean
     - clean

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes release 1.1's set from the ECO's routed database into
``build/mdd_eco/views/``, with a manifest that names the release, the commit
and the run; ``make views-1.0`` writes release 1.0's into
``build/mdd/views/``. The release run read release 1.1's set back
(``make read-views``) and checked its pins (``make pins``):

::

    make pins:        pins: all met        (514 west and 56 east pins in order, on M4 and M6 by
                                            turns, in the abstract and the DEF, 19 of 19 items)
    make read-views:  pass  hand-off references   5 clocks, largest offset from the flat mean arrival 0.012 ps, limit 0.5
                      pass  hand-off SDC timing   0 of 18 group slacks more than 0.5 ps from the source constraints'
                      pass  model port timing     largest difference from flat timing 5.5 ps, limit 10
                      read views: all met

The whole lines are in the run record r18.

Open
~~~~

- No run of release 1.1's bench checks a table write whose access cycle
  begins one or two core edges before a core reset (design review, finding
  V5): the specification leaves that write's outcome open, and the bench was
  not given a case for it. Two lanes' events in the clear's own access cycle
  were never placed, and CNT_OVERFLOW from several lanes in one cycle could
  not be produced at the block's ports. Both are checked at the registers'
  own ports by the counter-clear test (run r22), not at the block's.
- The latency rule counts one core cycle for each earlier window record of
  the same elastic-buffer block (14 + k); the seventh of seven takes 21 core
  cycles from the read, in both releases.
- Hold at FF has 7.8 ps on scan shift paths, as in release 1.0. The ECO's
  repair ran on global routes only; no repair ran on the routed database,
  since its slacks were over their margins.
- A top level that resolves the source constraints in its own timer can land
  up to 0.7 ps from the hand-off SDC's port budgets, since the choice among
  registers within 0.02 ps of the mean arrival is the timer's (r16).
- The SRAM, DRC, LVS and equivalence-reference limits of release 1.0 below
  hold for release 1.1 too.

Rebuilding
~~~~~~~~~~

From a clone of this commit, with the ASAP7 kit, the flow scripts, the
sign-off command and the team tools installed as ``tools/README.rst`` lists::

    ln -sfn /var/cache/mdd-build build     # optional: any empty folder
    make signoff ECO_SIGNOFF_FLAGS=--release

This rebuilds release 1.0 from synthesis to GDS with its views, signs it off
and runs its own checks; builds release 1.1 by the ECO beside that sign-off;
then signs off release 1.1 under the release bars and runs its own checks and
the read-back of its views. ``make ci`` runs the checks of a landing.

Release 1.0
-----------

Release 1.0 of Mouhoun-MDD is commit 73fc228. Its sources are those of commit
0744093, and it adds only the figures that run r13 recorded in
``runs/signoff.csv``.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - run
     - commit
     - command, from a fresh clone with an empty build folder
     - result
   * - r13
     - 0744093
     - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS, 28 checks; every own check passed
   * - r14
     - 73fc228
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 checks under the release bars, the record check
       included; every own check passed

Before these runs, the release bars were applied once to the routed layout
of r09 with the sign-off configuration of commit e920ee6, before the ring
handshake fix, and gave SIGNOFF PASS with 29 checks, the record check
included (run record r14).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured (r13)
   * - setup at SS, functional and shift modes
     - >= 0 ps
     - +23.5 ps and +89.4 ps
   * - hold, both modes, every corner
     - >= 0 ps
     - +7.8 ps (FF)
   * - clock-pin slew at TT
     - <= 60 ps
     - 28.5 ps
   * - insertion and skew, every tree and corner
     - <= 350 ps and <= 80 ps
     - 240.9 ps and 37.9 ps (``core_clk``, SS)
   * - Gray pointer bits, every corner
     - < 800 ps, within 100 ps
     - 138.5 ps, 17.6 ps
   * - window rate
     - 1.0 a core cycle
     - 1.000
   * - latency, elastic-buffer read to output register
     - 15 core cycles
     - 15, with the k-th record of one block counted from its turn at the
       output (21 from the read alone)
   * - static IR drop
     - 2% per rail
     - 1.79% (estimate, SRAM power from the limits)
   * - power on the workload
     - reported
     - 85.2 mW (estimate for the SRAMs)
   * - die area
     - <= 40,400 um2
     - 40,370 um2, 180.144 x 224.100 um
   * - SLVT share
     - <= 32%
     - 0.0%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 90%
     - 96.7%, 95.2%
   * - gate-level runs, crossings
     - all
     - 24 of 24, 10 of 10
   * - DRC, LVS, routing
     - clean
     - clean

Open
~~~~

- No latency is specified for a status-only record, and the allowance of
  one core cycle for each earlier record of the same elastic-buffer block is
  the testbench's reading of the output rate, not a sentence of the
  specification.
- Hold at FF has 7.8 ps on scan shift paths. The ECO stage passed the routed
  database unchanged, and its repair branch has not been signed off.
- The hand-off SDC's port slacks stand up to 0.7 ps off the source
  constraints' (r12, limit 0.5 ps). This miss of an own check is listed in
  ``signoff/pending`` under the key ``read-views``. The row was added after
  r14, which ran with an empty list, and no release run was made with it.
  After release 1.0 the cause was traced and fixed (run r16), and the row
  was removed; the fixed read-back passes on release 1.0's layout.
- The SRAMs have typical timing views only and no layout, so their timing,
  power and IR figures are estimates, and DRC and LVS read them as black
  boxes. DRC covers 88 of 437 windows with the flow's deck, and LVS extracts
  no devices.
- The equivalence reference is synthesis's own reading of the RTL, and 95
  compare points of the RTL check rest on random simulation.

Rebuilding
~~~~~~~~~~

From a clone of this commit, with the ASAP7 kit, the flow scripts, the
sign-off command and the team tools installed as ``tools/README.rst`` lists::

    ln -sfn /var/cache/mdd-build build     # optional: any empty folder
    make signoff SIGNOFF_FLAGS=--release

This runs every stage from synthesis to GDS, the hand-off views in
``build/mdd/views/`` with their manifest, the sign-off command and the own
checks. ``make read-views`` reads the views back, and ``make ci`` runs the
checks of a landing.
