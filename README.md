# Mouhoun-MDD

Mouhoun-MDD is the SBE market-data decoder of a futures feed-handler NIC. It
takes two live multicast feeds (A and B, 25GbE) and a TCP replay stream
(10GbE) from the PCS as 66-bit blocks on their own recovered clocks, strips
Ethernet, IPv4 and UDP or TCP, passes the first copy of each packet sequence
number, fills gaps from a gap buffer and the replay stream, and decodes each
SBE message block into a 256-bit normalized record on an AXI4-Stream. It is
one flat block, `mdd`, in ASAP7, with about 82,000 cells, eight SRAM macros,
three lane clocks and a ring clock crossing into the core.

| release | configuration | `core_clk` | commit | signed off by |
| --- | --- | --- | --- | --- |
| 1.3, power recovered (47.7 mW) | `mdd_lp` | 1.125 GHz | fc27cf7 | SIGNOFF PASS under the release bars in r33, recorded run r32; r33's views read-back failed 3 items (open) |
| 1.2, speed grade | `mdd_1250` | 1.25 GHz | 124a45a | release run r29, recorded run r28 |
| 1.1, counter clear (ECO) | `mdd_eco` | 1.125 GHz | 07a27ce | release run r18, recorded runs r17 and r26 |
| 1.0 | `mdd` | 1.125 GHz | 73fc228 | release run r14, recorded runs r13 and r26 |

All four rebuild from the same commit: in r33 the routed layouts of releases
1.0 to 1.3 equal r13's, r15's, r28's and r32's byte for byte, and release
1.3 passed the sign-off under the release bars, but its release run as a
whole did not, on the read-back of its timing models. Open: those models
read back 17 ps from flat timing at the ports behind clock gates, against the
check's 10 ps; release 1.3 has no step after routing that gives spare slack
back as RVT or smaller cells; releases 1.0 to 1.2 were not signed off again
after r29; the SRAM
figures are estimates, DRC covers 88 of 437 windows and LVS extracts no
devices. The list is under Closed and open, and the releases are described
in [doc/release.rst](doc/release.rst).

![Routed layout of release 1.3, run r32](runs/r32_routed.png)

The specification is in [doc/](doc/index.rst), the runs that produced the
figures below in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the records are in runs/. Release
1.3's figures come from its recorded sign-off r32 (`signoff run
signoff/mdd_lp.toml --record` on commit 8a0fc60, own checks on commit
5898a0d), whose layout the release run r33 rebuilt byte for byte. Release
1.2's figures come from run r28 (`make signoff-1.2
GRADE_SIGNOFF_FLAGS=--record` on commit b0386fe, the layout with the
template directory SRAM's straps), but where a cell names r20, r23 or r26:
those were made on the layout before the straps (r20, commit 4a58d52, which
r21, r24 and r26 rebuilt byte for byte), and were not measured again. The
bench figures of releases 1.0 and 1.1 (coverage, mutants, gate-level runs,
latency) were measured again in r26 with the new bench and are unchanged.
Release
1.1's figures come from the release run r18 (`make signoff
ECO_SIGNOFF_FLAGS=--release` on commit 07a27ce from a fresh clone with an
empty build folder), which also signed off release 1.0 again; the recorded
run r17 on commit ea34b66 gave the same figures. Release 1.0's come from run
r13 (`make signoff` on commit 0744093), whose layout r17, r18, r21, r24
and r26 rebuilt byte for byte. The read-back of every corner's model comes
from r23 (commit 3bb3e95, on those layouts), the counter-clear test from r22
(commit 933e41b), the cause of the grade's former open run from r25 (commit
49a3488) and the bench's clocks, phases, seeds and clear mutants from r26
(commits 9122f5f and 0da7c83). Run r30 (commit 988625a, from an empty build folder)
rebuilt the grade's layout byte for byte, measured its clock-pin slew, clock
trees and Gray buses again (the same figures as r28's), and traced the setup
shift that came with the straps.

| target | limit | release 1.3 (r32) | release 1.2, 1.25 GHz (r28) | release 1.1 (r18) | release 1.0 (r13) |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV, functional mode | >= 0 ps | +19.2 ps | +24.1 ps | +23.6 ps | +23.5 ps |
| setup at SS, shift mode | >= 0 ps | +81.5 ps | +63.1 ps | +72.6 ps | +89.4 ps |
| hold, both modes, every corner | >= 0 ps | +11.0 ps (FF) | +11.4 ps (FF) | +7.8 ps (FF) | +7.8 ps (FF) |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | met | met |
| clock-pin slew at TT | <= 60 ps | 33.2 ps | 28.5 ps (r30) | 28.5 ps | 28.5 ps |
| port budgets against the mean clock arrival | limits of the specification | met in both modes (`m_axis_tready` +47.3 ps in the flow's timer) | met in both modes (`m_axis_tready` +24.1 ps) | met in both modes | met in both modes |
| window rate (testbench workload) | 1.0 a cycle | 1.000 | 1.000 | 1.000 | 1.000 |
| latency, elastic-buffer read to output register | 14 + k core cycles for the k-th window record of a block (15 core cycles: 13.3 ns at 1.125 GHz, 12.0 ns at 1.25 GHz) | met in 12 runs: 15 with the allowance | met in 12 runs: 15 with the allowance (12.0 ns) | met: 15 with the allowance, 21 from the read alone (seventh of seven windows) | the same |
| latency at the ports | one lane cycle and 18 + k core cycles (the bench's bound: 22 core cycles) | 21 core cycles, largest of 12 runs | 21 core cycles, largest of 12 runs | 21 core cycles, largest of 12 runs | 21 core cycles |
| insertion delay, every tree and corner | <= 350 ps | 316.5 ps (core_clk, SS, one gate level) | 250.7 ps (core_clk, SS) | 240.9 ps (core_clk, SS) | 240.9 ps |
| skew per domain, every corner | <= 80 ps | 64.1 ps (core_clk, SS) | 36.1 ps (core_clk, SS) | 37.8 ps (core_clk, SS) | 37.9 ps |
| crossings | every crossing listed and built | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| Gray pointer bits, every corner | < 800 ps, within 100 ps | 138.5 ps, 21.8 ps | 136.5 ps, 12.9 ps | 138.5 ps, 17.6 ps | 138.5 ps, 17.6 ps |
| SLVT share | <= 32% | 0.0% (LVT 21.1%) | 4.5% (LVT 12.2%) | 0.0% (LVT 18.7%) | 0.0% (LVT 18.3%) |
| static IR drop | 2% per rail | 0.745% VDD, 0.685% VSS (estimate) | 1.373% VSS, 1.275% VDD (estimate; 1.989% before the straps, r20) | 1.79% (estimate) | 1.79% (estimate) |
| power at the workload | reported | 47.74 mW (goal <= 70.0 mW; release 1.1 85.18 mW; estimate for the SRAMs) | 94.22 mW at 1.25 GHz (estimate for the SRAMs) | 85.18 mW (estimate for the SRAMs) | 85.17 mW |
| outline (goal) | die area <= 40,400 um2 | release 1.0's, held by the frozen table | release 1.0's, held by the frozen table | 180.144 x 224.100 um, 40,370 um2 (release 1.0's) | the same |
| pins against the neighbors' port lists | in order, on their edge and layer | the same, and equal to release 1.0's shapes | the same, and equal to release 1.0's shapes | 514 west and 56 east, abstract and DEF | the same |
| cells | about 50,000 (limit 100,000) | 80,870 synthesized, 91,607 routed | 80,662 synthesized, 90,080 routed | 92,292 placed (1.0's, 516 added, 29 removed) | 82,247 synthesized, 91,805 placed |
| ECO cells added (goal) | <= 1,000 (twice the estimate of 500) | n/a | n/a | 516 | n/a |
| ECO cells moved (goal) | 0 | n/a | n/a | 0 | n/a |
| ECO nets rerouted (goal) | <= 1,800 | n/a | n/a | 1,026 | n/a |
| frozen ports, pins, outline, placement, clock trees | no change but the swept cells | ports, pins, order, outline: 4 of 4 | ports, pins, order, outline: 4 of 4 | 7 of 7 | n/a |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the survivor caught by `make lp-lane-overflow`) | 30 of 30, 20 of 20 at 800 ps | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage | 90% lines and branches | 97.9%, 96.7% | 97.9%, 96.6% at 800 ps | 97.9%, 96.6% | 96.7%, 95.2% |
| gate-level simulation | every run from every start | 24 of 24; 60 of 60 at clock seeds 1 to 4 (r32) | 24 of 24 | 24 of 24 | 24 of 24 |
| equivalence, DRC, LVS, router | clean | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations |
| hand-off views read back | own check | SDC and pins met; timing models 17.0 to 17.6 ps from flat timing (limit 10), open | all met; SS, TT and FF models within 7.5, 7.0 and 6.6 ps | all met, largest port difference 5.5 ps (r18); SS, TT and FF models within 5.5, 8.3 and 6.3 ps (r23) | all met (r16); SS, TT and FF models within 5.8, 8.3 and 7.8 ps (r23) |

The latency rule of the specification (Mouhoun-MDD ports and registers,
Output stream) counts one core cycle for each earlier window record that the
same elastic-buffer block completes, since the output takes one record a core
cycle: the k-th is in the output register at most 14 + k core cycles after
the read. The probe checks that rule (15 at most with the allowance counted
off) and reports the raw figure, 21 for the seventh of seven windows of one
block.

## Closed and open

RTL freeze was declared on the RTL of commit 94e952a. One change followed
before release 1.0, with its reason in the commit and in run r13: the ring
handshake's acknowledge follows the request toggle for two core edges more
(review finding T4). Release 1.1's change is the patch `eco/rtl.patch`,
applied to a copy in the build folder, so `rtl/` stays release 1.0's.

Closed: the specification and its review tables, release 1.1's included
(findings V1 to V5 in the design review); the merge protocol models; the full
RTL; the testbench, whose twelve runs pass with the window rate at 1.0 and
catch every drawn mutant, and release 1.1's bench (`eco/tb.patch`: the new ID in
every run, and four tests chained into four of the runs); the bench's
asynchronous clocks with seeded offsets and start phases, a phase check in
every run and the clear sweep's steps taken from the core period, so that
the same bench passes at 888.89 and 800 ps (r26); coverage and mutants in CI
for release 1.0 and for the grade at 800 ps;
the constraints by mode; the flow from synthesis through placement, clock
trees, routing and the GDS merge, with the outline fixed at RTL freeze; the
ECO stage of release 1.1, with its own sign-off configuration, frozen table
and goals (r15); the hand-off sets of both releases (views, routed DEF and
database, pin order, Gray-bus figures, manifest naming the release), read
back on release 1.1's layout in the release run (r18), with the TT and FF
timing models read back at their own corners on all three layouts (r23); the whole sign-off of
both releases from a fresh clone (r17, and again with the grade in r21 and
in r24 on commit 49a3488, which also ran the counter-clear test and read
back every corner's model) and
the release run of 1.1 (r18); the project's scan-shift, X-propagation,
latency, clock-tree, Gray-bus, target and pin checks, on every layout, and
the counter-clear test of release 1.1's registers. Each own check has been
seen to fail: the scan-shift, X-propagation, Gray-bus, floorplan and latency
checks on damaged inputs (r10), the pin check (r12), the fixed outline
(r13), the read-back's reference registers on an edited hand-off SDC (r16),
the clock-tree and target checks on real layouts (r06, r04), and the
counter-clear test on release 1.0's registers and on three mutants of
release 1.1's (r22), the read-back on a fast model taken from the slow
one (r23), and the bench's phase check on a ring clock of exactly 10 ns at
800 ps (r26, `make bench-phase-probe`). The read-back miss of release 1.0
(port slacks 0.6 to 0.7 ps off, r12) was traced to the two timers' choice of
mean-arrival register and fixed (r16); its pending row is gone. The grade's four rows in `tb/pending` went once r26
passed them, and the last row, the project's own start-state test, once the
RTL assertions waited for their domain's first reset (commit 3a3c9f0): `make
bench-start-states` passes 252 of 252 runs in each release (r28, and CI on
commit b0386fe), and two RTL mutants that break a merge invariant and the
record credits after reset fail the bench at every start seed of 1 to 20
(r28). There is no `tb/pending`. `signoff/pending` holds three rows of the
project's own (key `own:`), none for a sign-off check: release 1.3's timing
models read back 17.6 ps from flat timing at worst against 10 ps, its missing
step of Vt and sizing recovery after routing, and its gate-level runs at clock
seeds 5 to 20, which were not run.

For release 1.2, closed: the grade in the specification with its derived
budgets and its review (findings G1 to G5); its constraints, design file,
sign-off configuration and build folder; its layout from synthesis on in
release 1.0's slot, where every timing class met at placement (r19) and the
routed layout met every layout, timing, power and physical check of the
sign-off (r20); its scan chains reordered by clock leaf; its hand-off set,
read back (r20); its own checks, with the pin check now also comparing every
pin's layer and rectangle with release 1.0's (seen failing on a pin moved by
48 nm); the explanation of the empty core in release 1.1's picture from the
density map (r19); its sign-off with SIGNOFF PASS, bench, coverage, mutants
and gate-level runs included, at 800 ps (r26); the supply straps around the
template directory SRAM, which took the worst static drop from 1.989% to
1.373% (VSS, at the staging SRAM; 1.275% on VDD), on a new layout that gives
SIGNOFF PASS with every own check (r28); the setup shift that came with
them, traced to the repair on the global routes (r30, `make
grade-straps-trace`); the grade's integration figures, measured on the
released layout (r28, r30).

For release 1.3, closed: the power split of release 1.1 by group and unit
and its banks' load-enable shares (r31); 78 clock gates in the RTL as a patch
on release 1.1's, with findings P1 to P3 of the design review; the beats and
ring flits of every run at 20 clock seeds equal to release 1.1's (240 of 240),
with three gate-enable mutants that the comparison catches; every gate's
enable and gated clock known after reset; the start-state runs (252 of
252); the layout from synthesis on in release 1.0's slot, with each SRAM's
gate at its clock pin and every gated net measured with its domain; SIGNOFF
PASS with the power goal met, 47.74 mW against 70.0 (r32), and under the
release bars (r33, whose views read-back failed on the timing models); the simulator's two-writer warning on the assertion
guard, gone with one writer and the netlists unchanged (commit 4bd33fd).

Open and known weaknesses:

- The bench's clocks are drawn, not chosen: a run places a crossing at a
  given phase only where its clocks happen to reach it. Each run's phase
  check shows that every asynchronous clock reached every phase of the core
  clock to within a 16th of its period (in r26 the largest gap of any run
  was 7 ps at 888.89 ps and 5 ps at 800 ps), and only the clear sweep places its
  requests on purpose. Before r26, every run at 800 ps took the ring
  crossing at two phases only (r25).
- The grade's static drop is 1.373% on VSS (the staging SRAM's node) and
  1.275% on VDD (the template directory SRAM's) against 2%, on the SRAMs'
  estimated powers; the worst standard cell drops 1.088% and 1.303% (r28).
  The straps that brought it there are the grade's alone, so releases 1.0
  and 1.1 keep 1.79%. Setup at SS fell from +27.7 to +24.1 ps with them
  (r28). Traced in r30: both layouts are equal cell for cell and place for
  place up to the clock trees; the straps change the global routes a little
  (flow's estimate 914,878 against 914,640 um), and the repair on the global
  routes then takes another course over the whole block, which leaves other
  buffers on the `m_axis_tready` paths, the worst in both layouts and
  110 um or more from the straps. The grade's setup margin thus moves by a
  few picoseconds with any change ahead of routing.
- Release 1.3 has no step after routing that gives spare setup slack back
  as RVT or smaller cells: the router's power recovery on the routed
  database changed no cell, and was taken out. LVT is 21.1% of its cells
  (r32).
- Release 1.3's timing models read back 17.0, 17.6 and 17.3 ps from flat
  timing at SS, TT and FF, at the ports whose registers sit behind clock
  gates, against the read-back's 10 ps (r32, r33); the cause was not traced,
  and the integration notes ask a top to time those ports flat.
- Release 1.3's gate-level runs at clock seeds 5 to 20 were not run; seeds 1
  to 4 and each run's own pass (60 runs, r32), as do the sign-off's 24
  gate-level runs.
- The sign-off's mutant draw left one survivor in release 1.3, the elastic
  buffer's write with `!full` held at 1; `make lp-lane-overflow` catches it
  on a scratch copy, but the sign-off's mutants check does not run that test.
- The grade's worst hold links (11.4 ps, r28; 11.2 ps in r20) are scan links padded by hold
  repair where a chain moves from one clock leaf to the next, and links within
  a leaf, where the margin is the flop's clock-to-output against its hold
  time, the uncertainty and the leaf's spread (r20).
- Release 1.1's bench has no run for a table write whose access cycle begins
  one or two core edges before a core reset (finding V5); the specification
  leaves that write's outcome open. Two lanes' events in the clear's own
  access cycle were never placed, and CNT_OVERFLOW from several lanes in one
  cycle could not be produced at the block's ports (testbench notes, "Not
  covered"). Both are now checked at the registers' own ports by the
  counter-clear test (`make eco-regs-clear`, r22), with every row of the
  clear's rule on all ten counters; at the block's ports they stay
  unplaced. That test does not reach the counters' 32-bit wrap.
- The release run r18 of release 1.1 flushed its chains but compared them
  with no stitching record; the whole run r21 on commit 383c765 made that
  comparison with release 1.0's record (25 of 25 items), on the same layout.
- Hold at FF has 7.8 ps of margin in both 1.125 GHz releases. What limits
  it is the scan links: a flop's QN drives the next flop's SI with no cell
  between, and where the two flops hang on different leaf buffers of the core
  tree the capture clock can arrive later than the launch (at release 1.0's
  worst link, from `clknet_leaf_85` to `clknet_leaf_82`, 21 ps later at FF,
  of which clock reconvergence takes back 15 ps).
  Hold repair pads such links only to its margin of 5 ps in the flow's timer,
  which reads 8.5 ps where sign-off reads 7.8 ps. Those releases keep their
  chains as stitched by location, before the tree exists; the 1.25 GHz grade
  reorders its chains by leaf after the tree is built and has 11.2 ps (r19,
  r20). Setup at SS has 23.5 ps (1.0) and 23.6 ps (1.1), on message-unit and
  merge paths 25 to 27 gates deep (r15).
- The read-back counts the source constraints' budgets from the register
  that the hand-off SDC names, so a top level whose own timer picks another
  register near the mean can still land up to 0.7 ps from the hand-off's
  budgets (r16).
- No latency is specified or checked for a status-only record.
- Before the core reset has acted after power-up, the stream port can show a
  random record (r11); the integration notes tell the strategy engine to
  ignore it.
- The cell count is 1.6 times the first plan; the plan was corrected.
- The equivalence reference is synthesis's own word-level reading of the RTL,
  so no independent reader checks that step, and 95 of 58,949 compare points
  (96 in the grade, r24) of the sign-off's RTL check rest on random simulation (the header stages'
  CRC registers).
- Timing, power and IR figures that pass through the SRAMs rest on their
  typical-only views and the power limits, and are estimates. The SRAMs have
  no layout in the kit; their GDS cells hold only their outlines.
- DRC runs the flow's deck on 88 of 437 windows, and LVS extracts no devices,
  since the kit has no sign-off decks.

## Building and testing

The test command, as CI runs it:

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage,
mutants) beside the flow through placement, and beside both release 1.1's
patches with that configuration's lock, design and bench checks and the 1.25
GHz grade's patched copy with its lock, design, bench, coverage and mutants
checks at 800 ps, then the floorplan check, the equivalence proof, the early
sign-off, the counter-clear test of release 1.1's registers and `make
bench-clocks` (every run of the three benches at 20 clock seeds each, the
phase check on a bad input, the clear sweep's three mutants and, since
commit 9f3b44d, the same runs of the three benches from the start state of
each seed, `make bench-start-states`), and prints a count of passed and
failed steps. Since commit fc27cf7 it also runs release 1.3's patches with its lock,
design, bench, coverage and mutants checks, its flow through placement, its
X-propagation check with the gates, the elastic-buffer overflow test, the
beat comparison with release 1.1 at 20 clock seeds and the gate-enable
mutants, and `make bench-clocks` takes release 1.3's bench too. With all
of that it took 37 minutes on commit 68bd53c (18 of 18 steps passed, from a
fresh clone with an empty HOME, its first 20 minutes beside a release run's
own checks), so since commit acca02c CI runs a subset: `make bench-clocks`
at clock seeds 1 to 10 (`BENCH_SEEDS=10`), where the release runs' own
checks take seeds 1 to 20. On commit acca02c it took 33 minutes alone, 18 of 18 steps passed, from a fresh clone with an empty HOME; the commits after it change documents and add `signoff/pending`, whose rows the lock check of all four configurations accepts (`--only lock`, and `--only lock,design` for release 1.3); CI was not run again on them. Before release 1.3 it took 15 minutes on commit 3f0df8e from a fresh clone with
an empty HOME, with 11 of 11 steps passed and nothing else running (the
commit after it changes only this paragraph), 14 and 15 minutes on commits
fec5c7b and 1374d3a, and 17 minutes on commit a3fe956 beside a build of the grade's layout (25 minutes on commit b0386fe beside a whole sign-off run; 12 minutes on commit 9f88727 alone, before the
start-state runs were added; 9 minutes and 10 steps on commit a6f6066
before `make bench-clocks` was added).

Other targets: `make flow-place` (synthesis to detailed placement),
`make flow-final` (clock trees, routing, the ECO stage, GDS and the routed
picture of release 1.0), `make eco-gds` (release 1.1: the patches, the
patched synthesis, the ECO on release 1.0's routed database, GDS and
picture), `make views` and `make views-1.0` (the hand-off sets of release
1.1 in `build/mdd_eco/views/` and of release 1.0 in `build/mdd/views/`, each
with a manifest that names the release, the commit and the run given as
`RUN=`), `make read-views` and `make read-views-1.0` (each view read back at a
top level, on the routed netlist and in KLayout), `make pins` and
`make pins-1.0` (the pins against the neighbors' order), `make signoff`
(every stage of the four releases from a clean checkout, the views, the
whole sign-off of each configuration one after the other and the project's
own checks on each layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`,
and `ECO_SIGNOFF_FLAGS` sets release 1.1's flags alone, such as `--release`),
`make signoff-1.0` and `make signoff-1.1` (one release), `make grade-flow`,
`make grade-views`, `make grade-own-checks`, `make grade-read-views` and
`make signoff-1.2` (the 1.25 GHz grade in `build/mdd_1250/`; its sign-off
flags are `GRADE_SIGNOFF_FLAGS`), `make lp-flow`, `make lp-views`, `make
lp-own-checks`, `make lp-read-views`, `make lp-path-classes` and `make
signoff-1.3` (release 1.3 in `build/mdd_lp/`, flags `LP_SIGNOFF_FLAGS`),
`make lp-compare-beats` and `make lp-gate-mutants` (release 1.3's beats
against release 1.1's), `make grade-path-classes` (the worst paths by
class, placed and routed, and the placed density map), `make
grade-straps-trace` (the grade also built without the directory SRAM's
straps, both layouts compared stage by stage and their `m_axis_tready`
paths reported with the sign-off's parasitics, and `make straps-pictures`,
the supply grid around that SRAM in both; a diagnosis, outside CI), `make bench` (the
testbench as sign-off runs it), `make model` (the merge protocol models,
outside CI), `make scan-shift`, `make xprop` and `make latency` (own
simulations, with `eco-` in front for release 1.1), `make eco-regs-clear`
(release 1.1's counter clear at the registers' ports). Stages are redone when
their inputs' content changes; `build/` holds every result and is never
committed.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and four team tools for synthesis, layout, simulation and
equivalence, whose command lines, versions and steps are in
[tools/](tools/README.rst). Open tools do the rest: Verilator (through the
sign-off), OpenROAD for pictures and checks, KLayout for the GDS merge, and
Rumur for the protocol models. Only the ASAP7 kit is used.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module a file; `rtl/files.f` lists them |
| tb/ | the testbench, the reference model and the SRAM models |
| tests/ | the own checks' testbenches and monitors (X-propagation, latency probe, counter clear, elastic-buffer overflow, beat monitor, gate watch); `tests/cases/` holds a bad power table for the power script's failure |
| model/ | the merge protocol models |
| constraints/ | SDC by mode |
| flow/ | one layout script a stage, and the pin order |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configurations of the four releases and their locked limits |
| eco/ | release 1.1: the RTL and bench patches, its design file list, the changed registers and the swept cells |
| grade_1250/ | release 1.2, the 1.25 GHz grade: its design file (release 1.1's patched sources, `core_clk` at 0.8 ns) |
| lp/ | release 1.3: its clock-gate patch on release 1.1's RTL and its design file |
| tools/ | everything that names a team tool |
| doc/ | the specification, ports and registers, review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
