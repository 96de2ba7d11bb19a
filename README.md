# Mouhoun-MDD

Mouhoun-MDD is the SBE market-data decoder of a futures feed-handler NIC. It
takes two live multicast feeds (A and B, 25GbE) and a TCP replay stream
(10GbE) from the PCS as 66-bit blocks on their own recovered clocks, strips
Ethernet, IPv4 and UDP or TCP, passes the first copy of each packet sequence
number, fills gaps from a gap buffer and the replay stream, and decodes each
SBE message block into a 256-bit normalized record on an AXI4-Stream. It is
one flat block, `mdd`, in ASAP7, with about 82,000 cells, eight SRAM macros,
three lane clocks and a ring clock crossing into the core.

| release | configuration | `core_clk` | signed off by |
| --- | --- | --- | --- |
| 1.3, power recovered (47.97 mW) | `mdd_lp` | 1.125 GHz | open: SIGNOFF PASS in run r38 on a layout whose chains missed 3,910 flops; rebuilt from commit a8610ed, not signed off |
| 1.2, speed grade | `mdd_1250` | 1.25 GHz | open: SIGNOFF PASS in run r37 on commit 97a9549; not signed off from the current RTL |
| 1.1, counter clear (ECO) | `mdd_eco` | 1.125 GHz | SIGNOFF PASS in the recorded run r38 (views read-back open) |
| 1.0 | `mdd` | 1.125 GHz | SIGNOFF PASS in the recorded run r38 |

The RTL of all four is that of commit 88c6c13, whose message unit takes a
packet up on its first line wherever that lies in the line buffer, so that
no change of packet in a drained backlog loses a cycle (before it, commits
372174c and 097a447), on top of the mends of the merge unit, the message
unit, the header stage and the register unit (commits e7ce8a2 and c5309e2)
and the reset pins' constraints (commit f6a26ec). Run r38 (`make
signoff-1.0`, `signoff-1.1` and `signoff-1.3` with `SIGNOFF_FLAGS=--record
RUN=r38`, on commit c686aa1, from layouts built in this build folder from
that commit) gave SIGNOFF PASS for releases 1.0, 1.1 and 1.3. Releases 1.0
and 1.1 passed every own check but release 1.1's views read-back. Release
1.3's own scan-shift check found 3,910 of its 19,307 flops on no scan chain:
the leaf reorder of the chains had lost the end of chain 2. Commit a8610ed
mends that step and makes it stop on a lost flop; release 1.3's layout was
rebuilt from it, with every flop on a chain (scan shift 25 of 25), but was
not signed off, and its other own checks were not run on it; on the r38
layout the start-state runs, the beat comparison, the gate mutants and the
views read-back were not completed. Release 1.2 was laid out
from commit c686aa1 and not signed off; its layout must be built again from
commit a8610ed, whose reorder it uses. Releases 1.0 and 1.1 do not reorder
by leaf, so a8610ed does not change what the flow does for them, although
their stages from the clock tree on will be redone from it. What is open is listed under Closed and open;
the releases are described in [doc/release.rst](doc/release.rst).

![Routed layout of release 1.3, run r38 (the layout whose chains missed flops)](runs/r38_routed.png)

The specification is in [doc/](doc/index.rst), the runs that produced the
figures below in [runs/](runs/README.rst).

## Targets and results

The figures of releases 1.0, 1.1 and 1.3 come from run r38 (commit
c686aa1; release 1.3's are of the layout whose chains missed flops); the
record is
[runs/r38_take_up_anywhere.rst](runs/r38_take_up_anywhere.rst)
and the sign-off's own table `runs/signoff.csv`. Release 1.2's column is
still r37's (commit 97a9549, record
[runs/r37_change_of_packet.rst](runs/r37_change_of_packet.rst)), since its
layout of commit c686aa1 was not signed off. Power, IR drop and timing
through the SRAMs rest on their typical-only views and are estimates.

| target (limit) | release 1.3 | release 1.2, 1.25 GHz (r37, commit 97a9549) | release 1.1 | release 1.0 |
| --- | --- | --- | --- | --- |
| setup at SS, functional mode (>= 0) | +10.6 ps | +26.7 ps | +29.2 ps | +30.1 ps |
| setup at SS, shift mode (>= 0) | +89.9 ps | +62.9 ps | +89.4 ps | +99.5 ps |
| hold, both modes, every corner (>= 0) | +8.5 ps (FF) | +11.3 ps (FF) | +10.5 ps (FF) | +10.5 ps (FF) |
| clock-pin slew at TT (<= 60 ps) | 33.8 ps | 29.7 ps | 28.5 ps | 28.5 ps |
| core_clk insertion and skew at SS (<= 350 and 80 ps) | 327.7 and 69.7 ps | 245.6 and 33.1 ps | 252.1 and 45.0 ps | 252.1 and 45.1 ps |
| Gray pointer bits, slowest and spread (< 800, 100 ps) | 137.2 and 15.8 ps | 138.6 and 25.9 ps | 135.7 and 24.1 ps | 135.7 and 24.1 ps |
| SLVT share (<= 32%) | 0.0% (LVT 24.7%) | 6.4% (LVT 14.2%) | 0.0% (LVT 21.2%) | 0.0% (LVT 21.1%) |
| static IR drop, worst rail (2%) | 0.664% (estimate) | 1.382% (estimate) | 1.819% (estimate) | 1.819% (estimate) |
| power at the workload | 47.97 mW (estimate) | 94.69 mW (estimate) | 85.28 mW (estimate) | 85.27 mW (estimate) |
| window rate (1.0) | 1.000 | 1.000 | 1.000 | 1.000 |
| latency at the ports (bench bound 22 core cycles) | 21 core cycles | 21 core cycles | 21 core cycles | 21 core cycles |
| cells synthesized, placed | 82,910, 95,532 | 84,204, 94,340 | 82,512, 93,146 | 82,884, 92,675 |
| mutants caught (all, control) | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| coverage, lines and branches (90%) | 98.1%, 96.9% | 97.9%, 96.8% | 98.1%, 96.9% | 96.9%, 95.5% |
| gate-level runs | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| port budgets against the mean clock arrival | met in both modes | met in both modes | met in both modes | met in both modes |
| slew, capacitance, fanout (Liberty and SDC limits) | met | met | met | met |
| crossings (every crossing listed and built) | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| latency, elastic-buffer read to output register (14 + k core cycles) | met in 12 runs | met in 12 runs | met in 12 runs | met in 12 runs |
| power goal (release 1.3, <= 70.0 mW) | met | n/a | n/a | n/a |
| outline, pins and pin order (release 1.0's slot) | frozen table 4 of 4, pin check met | frozen table 4 of 4, pin check met | frozen table 7 of 7 | 180.144 x 224.100 um, pin check met |
| ECO goals (release 1.1: <= 1,000 cells added, 0 moved, <= 1,800 nets) | n/a | n/a | 500 added, 29 swept, 0 moved, 991 nets | n/a |
| equivalence, DRC, LVS, router | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations |
| fault cases at the ports (own) | 14 of 14 | 11 of 11 | 14 of 14 | 14 of 14 |
| hand-off views read back (own, 10 ps) | not run on r38 (r37: 17.9, 14.9 and 14.6 ps, open) | 4.8, 3.6 and 3.9 ps at SS, TT, FF | 12.5, 13.1 and 13.2 ps at SS, TT, FF, open | not part of its own checks |

The one surviving mutant of every release's draw is the header stage's
terminate byte count with bit 1 stuck at 0, which the fault case
`runt_filtered` catches since commit 6aa127a; release 1.3's draw also left
the elastic buffer's write with `!full` held at 1, which `make
lp-lane-overflow` catches. The sign-off's mutants check runs neither test.

## Closed and open

Closed:

- The specification with its review tables (findings V1 to V5, G1 to G5 and
  P1 to P3 in the design review), the ports and registers document, the
  integration notes and the release notes; the merge protocol models.
- The RTL of all four releases: release 1.0 in `rtl/`, release 1.1's
  register change as `eco/rtl.patch` and release 1.3's clock gates as
  `lp/rtl.patch`, applied to copies in the build folder. Since commit
  e7ce8a2 a live start waits for the output only when it is passed, staged
  replay heads are judged only once `next_seq` is set, a drained backlog
  gives one window record a core cycle, CNT_REPLAY_DISCARD counts every
  replay packet discarded (a resynchronize's and a replay lane reset's
  included), and CNT_FILTERED counts a runt frame only for a check on bytes
  that arrived. Since commit c5309e2 the frame check is summed from kept
  partial sums, so that the ECO's equivalence proves. Since commit 372174c
  a change of packet loses no cycle in a drained backlog: packets of one
  window a message give 100 records in 100 core cycles and 344 in 344. Since
  commit 88c6c13 that holds however far past its last header's line the
  packet before ends: packets closed by a message of 70 or 110 bytes give
  155 records in 155 core cycles, and a mixed backlog 274 in 274.
- The locked testbench, whose twelve runs pass on every release at its core
  period and at clock seeds 1 to 20, from each seed's start state too (252
  runs a release), with the window rate at 1.0.
- The project's own tests, each seen to fail on a bad input: scan shift
  through every chain, X-propagation after reset (with release 1.3's 78
  gates), latency, clock trees, Gray buses, the remaining targets, pins,
  views read-back, the counter clear at the registers' ports, the elastic
  buffer at overflow, release 1.3's beats against release 1.1's and its
  gate-enable mutants, and the merge and header-stage fault cases
  (`tests/mdd_faults_tb.sv`, fourteen cases: nine failing on the RTL before
  commit e7ce8a2, two, `drain_flat` and `drain_flat_long`, on the RTL before
  commit 372174c, three, `drain_tail`, `drain_tail_long` and
  `drain_tail_mixed`, on the RTL before commit 88c6c13, all passing since
  on the sources of releases 1.0, 1.1 and 1.3, in run r38's own checks for
  releases 1.0 and 1.1; release 1.2's copy, which holds release 1.1's
  sources, was not run since r37).
- The constraints by mode, with a written reason for every exception; the
  reset pins are bounded only at the synchronizers' reset pins.
- The flow from synthesis to GDS for releases 1.0, 1.2 and 1.3, and release
  1.1's ECO on release 1.0's routed database; release 1.2 and 1.3 in release
  1.0's slot, held by their frozen tables.
- SIGNOFF PASS for releases 1.0 and 1.1 in run r38 (commit c686aa1), with
  every own check passed but release 1.1's views read-back (below).

Open and known weaknesses:

- Release 1.3 is not signed off from the current sources. Its r38 layout
  (commit c686aa1) gave SIGNOFF PASS, but the own scan-shift check traced
  only 15,397 of its 19,307 flops on the chains: timing repair had hung a
  scan input eight buffers deep in a functional tree, the leaf reorder
  searched six levels, and chain 2 was stitched anew with 406 of its 4,316
  flops. The sign-off does not trace chains. Commit a8610ed searches 32
  levels and stops the stage (FLW-0045) when the chains hold fewer flops than
  the design; release 1.3's layout was rebuilt from it (figures in the
  record of r38), and its sign-off and own checks on that layout were not
  run. On the r38 layout the start-state runs, the beat comparison, the gate
  mutants and the views read-back were stopped unfinished. The row stands
  in `signoff/pending`.
- Release 1.2 was laid out from commit c686aa1 (the flow's timer: setup
  +22.0 ps, hold +8.9 ps) but not signed off from it, and its own checks were
  not run on that layout; since it orders its chains by leaf, it must be laid
  out again from commit a8610ed. Its SIGNOFF PASS and figures are r37's, of
  commit 97a9549, whose message unit still loses cycles at a change of
  packet after a packet that ends two or more lines past its last header's
  line.
- Release 1.1's hand-off timing models read back 12.5, 13.1 and 13.2 ps from
  flat timing at SS, TT and FF on the r38 layout, past the read-back's 10 ps
  (r37: 8.5, 6.8 and 5.4 ps; r36: 13.0 ps), on the setup of `m_axis_tready`
  (pessimistic by 12.5 ps at SS) and of the ring inputs' hold and the scan
  and stream ports. The cause was not traced; the row stands in
  `signoff/pending` as the project's own.
- Release 1.3's hand-off timing models read back 17.9, 14.9 and 14.6 ps from
  flat timing at SS, TT and FF on the r37 layout, past the read-back's 10 ps,
  on the setup of `m_axis_tready` (pessimistic) and of the stream's outputs
  (optimistic); the cause was not traced, and the read-back was not run on
  a later layout.
- Release 1.3 has no step after routing that gives spare setup slack back
  as RVT or smaller cells: the router's power recovery changed no cell
  (r32). LVT is 24.7% of its cells (r38).
- The sign-off's mutant draws leave the header stage's terminate byte count
  with bit 1 stuck at 0 alive in every release, and in release 1.3 also the
  elastic buffer's write with `!full` held at 1; `runt_filtered` and `make
  lp-lane-overflow` catch them, but the sign-off's mutants check runs only
  the locked bench.
- A live packet passed cut-through while the message unit still holds
  windows of a drained packet waits behind them, and its records can then
  miss the latency bound. A trial of the change-of-packet mend that lent the
  line buffer's seventh line in every state met this in the locked bench's
  workload run (67 core cycles against 22); the mend lends it only while the
  message walk lags, which keeps the backlog as in r36, and the bench passes
  at every seed tried, but no rule of the merge excludes the case.
- Release 1.3's setup margin on its r38 layout is +10.6 ps, on the merge's
  cutover loop (`u_merge.staged_first` to `u_merge.park_head_q`), where r37
  had +2.9 ps.
- r38 is a recorded run in this build folder; the layouts were not rebuilt
  from a fresh clone afterwards, and no run under the release bars
  (`--release`) followed.
- The bench's clocks are drawn, not chosen: a run places a crossing at a
  given phase only where its clocks happen to reach it. Each run's phase
  check shows that every asynchronous clock reached every phase of the core
  clock to within a 16th of its period.
- Release 1.1's bench has no run for a table write whose access cycle begins
  one or two core edges before a core reset (finding V5); the specification
  leaves that write's outcome open. Two lanes' events in the clear's own
  access cycle and CNT_OVERFLOW from several lanes in one cycle are checked
  only at the registers' own ports (`make eco-regs-clear`), which does not
  reach the counters' 32-bit wrap.
- The replay staging is read at 8 bytes a beat, so a staged replay packet of
  blocks larger than 8 bytes gives fewer than one window a core cycle; the
  requirements' rate is met for drained and live packets.
- No latency is specified or checked for a status-only record.
- Before the core reset has acted after power-up, the stream port can show a
  random record (r11); the integration notes tell the strategy engine to
  ignore it.
- The cell count is 1.6 times the first plan; the plan was corrected.
- The equivalence reference is synthesis's own word-level reading of the RTL,
  so no independent reader checks that step. The sign-off's RTL check, which
  reads the RTL itself, proved every compare point in r38 with no point left
  to random simulation, since the frame check's kept partial sums.
- Timing, power and IR figures that pass through the SRAMs rest on their
  typical-only views and the power limits, and are estimates. The SRAMs have
  no layout in the kit; their GDS cells hold only their outlines.
- DRC runs the flow's deck on 88 of 437 windows, and LVS extracts no devices,
  since the kit has no sign-off decks.

## Building and testing

The test command, as CI runs it:

    make ci

It runs, and counts as passed or failed step by step:

- the sign-off's function checks (lock, design, bench, coverage, mutants) of
  releases 1.0, 1.2 and 1.3, and lock, design and bench of release 1.1, each
  on its patched copy of the sources, beside the flows;
- release 1.0's flow through placement with the floorplan check, the
  equivalence proof of its placed netlist and the early sign-off on its
  placed DEF, and release 1.3's flow through placement with the same three
  checks (`make lp-place lp-check-floorplan lp-equiv lp-early`);
- the counter-clear test of release 1.1's registers, release 1.3's
  X-propagation check with the gates, its elastic-buffer overflow test, its
  beat comparison with release 1.1 and its gate-enable mutants;
- the merge and header-stage cases at the block's ports on releases 1.0,
  1.1 and 1.3 (`make faults-1.0 faults-1.1 lp-faults`);
- `make bench-clocks` at clock seeds 1 to 10 (every run of the four benches,
  the phase check on a bad input, the clear sweep's mutants and the runs from
  each seed's start state); the release runs' own checks take seeds 1 to 20.

CI on commit 5fa1675, from a fresh clone with an empty HOME and nothing
else running, passed 22 of 22 steps in 45 minutes, longer than the 20
minutes aimed at; the commits after it change the run record and this
paragraph only.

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
`make lp-equiv`, `make lp-early` and `make lp-check-floorplan` (release
1.3's placed design), `make lp-compare-beats` and `make lp-gate-mutants`
(release 1.3's beats against release 1.1's), `make path-classes` and `make
grade-path-classes` (the worst paths by class, placed and routed, and the
placed density map), `make grade-straps-trace` (the grade also built without
the directory SRAM's straps, both layouts compared stage by stage; a
diagnosis, outside CI), `make bench` (the testbench as sign-off runs it),
`make model` (the merge protocol models, outside CI), `make scan-shift`,
`make xprop` and `make latency` (own simulations, with `eco-` in front for
release 1.1), `make eco-regs-clear` (release 1.1's counter clear at the
registers' ports), `make faults-1.0`, `faults-1.1`, `faults-1.2` and
`lp-faults` (the fault cases of `tests/mdd_faults_tb.sv` on each release's
sources). Stages are redone when their inputs' content changes; `build/`
holds every result and is never committed.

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
| tests/ | the own checks' testbenches and monitors (X-propagation, latency probe, counter clear, elastic-buffer overflow, beat monitor, gate watch, the merge and header-stage fault cases); `tests/cases/` holds a bad power table for the power script's failure |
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
