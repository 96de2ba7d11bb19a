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
| 1.3, power recovered (48.4 mW) | `mdd_lp` | 1.125 GHz | SIGNOFF PASS in the recorded run r37 |
| 1.2, speed grade | `mdd_1250` | 1.25 GHz | SIGNOFF PASS in the recorded run r37 |
| 1.1, counter clear (ECO) | `mdd_eco` | 1.125 GHz | SIGNOFF PASS in the recorded run r37 |
| 1.0 | `mdd` | 1.125 GHz | SIGNOFF PASS in the recorded run r37 |

All four are built from commit 97a9549, whose message unit loses no cycle
at a change of packet in a drained backlog (commits 372174c and 097a447,
release 1.3's patch in 97a9549), on top of the mends of the merge unit, the
message unit, the header stage and the register unit (commits e7ce8a2 and
c5309e2) and the reset pins' constraints (commit f6a26ec). Run r37 (`make
signoff SIGNOFF_FLAGS=--record RUN=r37` on commit 97a9549, from layouts built
in this build folder from that commit) signed all four off and ran every own
check; the commits after 97a9549 add the run's record and documents only.
What is open is listed under Closed and open; the releases are described in
[doc/release.rst](doc/release.rst).

![Routed layout of release 1.3, run r37](runs/r37_routed.png)

The specification is in [doc/](doc/index.rst), the runs that produced the
figures below in [runs/](runs/README.rst).

## Targets and results

The figures come from run r37 (`make signoff SIGNOFF_FLAGS=--record RUN=r37`
on commit 97a9549); the record is
[runs/r37_change_of_packet.rst](runs/r37_change_of_packet.rst)
and the sign-off's own table `runs/signoff.csv`. Power, IR drop and timing
through the SRAMs rest on their typical-only views and are estimates.

| target (limit) | release 1.3 | release 1.2, 1.25 GHz | release 1.1 | release 1.0 |
| --- | --- | --- | --- | --- |
| setup at SS, functional mode (>= 0) | +2.9 ps | +26.7 ps | +14.7 ps | +28.1 ps |
| setup at SS, shift mode (>= 0) | +70.7 ps | +62.9 ps | +70.1 ps | +54.0 ps |
| hold, both modes, every corner (>= 0) | +10.3 ps (FF) | +11.3 ps (FF) | +10.8 ps (FF) | +10.7 ps (FF) |
| clock-pin slew at TT (<= 60 ps) | 34.0 ps | 29.7 ps | 28.7 ps | 28.7 ps |
| core_clk insertion and skew at SS (<= 350 and 80 ps) | 322.2 and 62.8 ps | 245.6 and 33.1 ps | 251.1 and 35.7 ps | 251.1 and 35.9 ps |
| Gray pointer bits, slowest and spread (< 800, 100 ps) | 150.6 and 28.5 ps | 138.6 and 25.9 ps | 141.8 and 17.8 ps | 141.8 and 17.8 ps |
| SLVT share (<= 32%) | 0.0% (LVT 24.4%) | 6.4% (LVT 14.2%) | 0.0% (LVT 13.7%) | 0.0% (LVT 13.6%) |
| static IR drop, worst rail (2%) | 0.736% (estimate) | 1.382% (estimate) | 1.818% (estimate) | 1.818% (estimate) |
| power at the workload | 48.37 mW (estimate) | 94.69 mW (estimate) | 85.34 mW (estimate) | 85.33 mW (estimate) |
| window rate (1.0) | 1.000 | 1.000 | 1.000 | 1.000 |
| latency at the ports (bench bound 22 core cycles) | 21 core cycles | 21 core cycles | 21 core cycles | 21 core cycles |
| cells synthesized, placed | 83,606, 95,686 | 84,204, 94,340 | 83,216, 93,551 | 83,086, 93,016 |
| mutants caught (all, control) | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| coverage, lines and branches (90%) | 97.9%, 96.7% | 97.9%, 96.8% | 97.9%, 96.8% | 96.8%, 95.4% |
| gate-level runs | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| port budgets against the mean clock arrival | met in both modes | met in both modes | met in both modes | met in both modes |
| slew, capacitance, fanout (Liberty and SDC limits) | met | met | met | met |
| crossings (every crossing listed and built) | 10 of 10 | 10 of 10 | 10 of 10 | 10 of 10 |
| latency, elastic-buffer read to output register (14 + k core cycles) | met in 12 runs | met in 12 runs | met in 12 runs | met in 12 runs |
| power goal (release 1.3, <= 70.0 mW) | met | n/a | n/a | n/a |
| outline, pins and pin order (release 1.0's slot) | frozen table 4 of 4, pin check met | frozen table 4 of 4, pin check met | frozen table 7 of 7 | 180.144 x 224.100 um, pin check met |
| ECO goals (release 1.1: <= 1,000 cells added, 0 moved, <= 1,800 nets) | n/a | n/a | 563 added, 28 swept, 0 moved, 1,054 nets | n/a |
| equivalence, DRC, LVS, router | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations | passed, 0 router violations |
| fault cases at the ports (own) | 11 of 11 | 11 of 11 | 11 of 11 | 11 of 11 |
| hand-off views read back (own, 10 ps) | 17.9, 14.9 and 14.6 ps at SS, TT, FF, open | 4.8, 3.6 and 3.9 ps at SS, TT, FF | 8.5, 6.8 and 5.4 ps at SS, TT, FF | not part of its own checks |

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
  window a message give 100 records in 100 core cycles and 344 in 344.
- The locked testbench, whose twelve runs pass on every release at its core
  period and at clock seeds 1 to 20, from each seed's start state too (252
  runs a release), with the window rate at 1.0.
- The project's own tests, each seen to fail on a bad input: scan shift
  through every chain, X-propagation after reset (with release 1.3's 78
  gates), latency, clock trees, Gray buses, the remaining targets, pins,
  views read-back, the counter clear at the registers' ports, the elastic
  buffer at overflow, release 1.3's beats against release 1.1's and its
  gate-enable mutants, and the merge and header-stage fault cases
  (`tests/mdd_faults_tb.sv`, eleven cases: nine failing on the RTL before
  commit e7ce8a2, two, `drain_flat` and `drain_flat_long`, on the RTL before
  commit 372174c, all passing on every release since).
- The constraints by mode, with a written reason for every exception; the
  reset pins are bounded only at the synchronizers' reset pins.
- The flow from synthesis to GDS for releases 1.0, 1.2 and 1.3, and release
  1.1's ECO on release 1.0's routed database; release 1.2 and 1.3 in release
  1.0's slot, held by their frozen tables.
- SIGNOFF PASS for all four releases in run r37, with every own check passed but
  those listed below.

Open and known weaknesses:

- Release 1.3's hand-off timing models read back 17.9, 14.9 and 14.6 ps from
  flat timing at SS, TT and FF, past the read-back's 10 ps, on the setup of
  `m_axis_tready` (pessimistic) and of the stream's outputs (optimistic),
  where the model's `core_clk` late insertion at the top is 17.5 ps after
  the mean-arrival register's (r37); the cause was not traced. Releases 1.1
  and 1.2 read back within 8.5 and 4.8 ps on their r37 layouts, after
  13.0 and 13.2 ps on r36's. The integration notes give the figures by port
  group. The row stands in `signoff/pending` as the project's own.
- Release 1.3 has no step after routing that gives spare setup slack back
  as RVT or smaller cells: the router's power recovery changed no cell
  (r32). LVT is 24.4% of its cells (r37).
- Release 1.3's gate-level runs at clock seeds were not run on the r37
  layout; the sign-off's 24 gate-level runs pass.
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
- Release 1.1's setup margin is +14.7 ps (r37), on the register unit's counter
  paths that the ECO changes; release 1.3's is +2.9 ps, on the merge's cutover loop, where the flow's
  timer read -1.75 ps and no repair followed.
- r37 is a recorded run in this build folder; the four layouts were not
  rebuilt from a fresh clone afterwards, no run under the release bars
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
  reads the RTL itself, proved every compare point in r37 with no point left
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

CI on commit cec2261, from a fresh clone with an empty HOME and nothing
else running, passed 22 of 22 steps in 37 minutes; the commit after it
changes documents and the run record only. That is longer than the 20
minutes aimed at.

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
