# Mouhoun-MDD

**Release 1.0** is commit 73fc228, signed off by the release run r14
(`make signoff SIGNOFF_FLAGS=--release` from a fresh clone: SIGNOFF PASS
with 29 checks under the release bars, every own check passed) and by the
recorded run r13 (`make signoff SIGNOFF_FLAGS=--record` on commit 0744093,
the same sources without the recorded figures: SIGNOFF PASS, 28 checks, every
own check passed). The release record is [doc/release.rst](doc/release.rst).

Mouhoun-MDD is the SBE market-data decoder of a futures feed-handler NIC. It
takes two live multicast feeds (A and B, 25GbE) and a TCP replay stream
(10GbE) from the PCS as 66-bit blocks on their own recovered clocks, strips
Ethernet, IPv4 and UDP or TCP, passes the first copy of each packet sequence
number, fills gaps from a gap buffer and the replay stream, and decodes each
SBE message block into a 256-bit normalized record on an AXI4-Stream. It is
one flat block, `mdd`, in ASAP7 at 1.125 GHz, with about 82,000 cells, eight
SRAM macros, three lane clocks and a ring clock crossing into the core.

![Routed layout, run r13](runs/r13_routed.png)

The specification is in [doc/](doc/index.rst), the runs that produced the
figures below in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the records are in runs/. Run r13 is
a whole sign-off (`make signoff`) of commit 0744093 from a fresh clone with an
empty build folder, and run r14 the release run of commit 73fc228, whose
sources are the same.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, functional mode | >= 0 ps | +23.5 ps | r13 |
| setup at SS, shift mode | >= 0 ps | +89.4 ps | r13 |
| hold, both modes, every corner | >= 0 ps | +7.8 ps (FF) | r13 |
| slew, capacitance, fanout | Liberty and SDC limits | met | r13 |
| clock-pin slew at TT | <= 60 ps | 28.5 ps | r13 |
| port budgets against the mean clock arrival | limits of the specification | met in both modes | r13 |
| window rate (testbench workload) | 1.0 a cycle | 1.000 | r13 |
| latency, elastic-buffer read to output register | 15 core cycles | 15 (the k-th record of one block counted from its turn at the output; 21 from the read alone) | r13 |
| latency at the ports | one lane cycle and 19 core cycles (22 whole cycles) | 21 core cycles | r13 |
| insertion delay, every tree and corner | <= 350 ps | 240.9 ps (core_clk, SS) | r13 |
| skew per domain, every corner | <= 80 ps | 37.9 ps (core_clk, SS) | r13 |
| crossings | every crossing listed and built | 10 of 10 | r13 |
| Gray pointer bits, every corner | < 800 ps, within 100 ps | 138.5 ps, 17.6 ps | r13 |
| SLVT share | <= 32% | 0.0% (LVT 18.3%) | r13 |
| static IR drop | 2% per rail | 1.79% (SRAM power from the limits: estimate) | r13 |
| power, workload at 1.125 GHz | reported | 85.2 mW (SRAMs from Liberty and the limits: estimate) | r13 |
| outline (goal) | die area <= 40,400 um2 | 180.144 x 224.100 um, 40,370 um2, 1.244:1 | r13 |
| starting utilization | 52% | 52.1% of the fixed core | r13 |
| pins against the neighbors' port lists | in order, on their edge and layer | 514 west and 56 east, abstract and DEF | r13 |
| cells | about 50,000 (limit 100,000) | 82,247 synthesized, 91,805 placed | r13 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r13 |
| coverage | 90% lines and branches | 96.7%, 95.2% | r13 |
| gate-level simulation | every run from every start | 24 of 24 | r13 |
| equivalence, DRC, LVS, router | clean | passed, 0 router violations | r13 |

The latency probe counts the k-th window record that one elastic-buffer block
completes k cycles late, since the output sends one record a core cycle. The
specification's latency sentence does not state this allowance; counted from
the read alone, the seventh of seven windows that one block completes takes
21 core cycles.

## Closed and open

RTL freeze was declared on the RTL of commit 94e952a. One change followed,
with its reason in the commit and in run r13: the ring handshake's
acknowledge follows the request toggle for two core edges more, because a
short core reset inside a ring reset made the core repeat the last ring write
(review finding T4, caught by a new case of the resets run). Any further RTL
change needs a reason from a report, a review or a failing test.

Closed: the specification and its review table; the merge protocol models;
the full RTL; the testbench, whose twelve runs pass with the window rate at
1.0 and catch every drawn mutant; coverage and mutants in CI; the constraints
by mode; the flow from synthesis through placement, clock trees, routing, an
ECO stage on the routed database and the GDS merge, with the outline fixed at
RTL freeze; the hand-off set (views, routed DEF and database, pin order,
Gray-bus figures, manifest), each view read back once (r12); the whole
sign-off with the outline goal (r13) and the release run (r14); the
project's scan-shift, X-propagation, latency, clock-tree, Gray-bus, target and
pin checks. Each own check has been seen to fail: the scan-shift,
X-propagation, Gray-bus, floorplan and latency checks on damaged inputs
(r10), the pin check (r12) and the fixed outline (r13) likewise, and the
clock-tree and target checks on real layouts (r06, r04). The
gate-level mismatch of r04 was traced to the testbench's judgement before
reset (r11). `signoff/pending` holds one row, the read-back miss below,
under the project's own key `read-views`; there is no `tb/pending`.

Open and known weaknesses:

- The ECO stage found every slack over its margins and passed the routed
  database unchanged; its repair branch has run once, on a copy, with forced
  margins (r07), and that database was not signed off.
- Hold at FF has 7.8 ps of margin, on scan shift paths between flops of
  different clock leaves (r13); setup at SS has 23.5 ps.
- The latency allowance above is the testbench's reading of the output rate,
  not a sentence of the specification, and no latency is specified or checked
  for a status-only record.
- The hand-off SDC names one register for each clock's mean arrival, and its
  port slacks stand 0.6 to 0.7 ps off the source constraints' in the
  read-back (r12, limit 0.5 ps), listed in `signoff/pending`. The row was
  added after the release run r14, which ran with an empty list.
- Before the core reset has acted after power-up, the stream port can show a
  random record (r11); the integration notes tell the strategy engine to
  ignore it.
- The cell count is 1.6 times the first plan; the plan was corrected.
- The equivalence reference is synthesis's own word-level reading of the RTL,
  so no independent reader checks that step, and 95 of 58,949 compare points
  of the sign-off's RTL check rest on random simulation (the header stages'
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
mutants) beside the flow through placement, then the floorplan check, the
equivalence proof and the early sign-off, and prints a count of passed and
failed steps. It took 12 minutes on commit 0872973.

Other targets: `make flow-place` (synthesis to detailed placement),
`make flow-final` (clock trees, routing, the ECO stage, GDS and the routed
picture), `make views` (the hand-off views in `build/mdd/views/`, with a
manifest that names the commit and the run given as `RUN=`),
`make read-views` (each view read back at a top level, on the routed netlist
and in KLayout), `make pins` (the pins against the neighbors' order),
`make signoff` (every stage from a clean checkout, the views, the whole
sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars),
`make bench` (the testbench as sign-off runs it), `make model` (the merge
protocol models, outside CI), `make scan-shift`, `make xprop` and
`make latency` (own simulations). Stages are redone when their inputs' content changes; `build/`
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
| tests/ | the X-propagation testbench and the latency probe of the own checks; the testbench draws its inputs itself, so no test input files are committed |
| model/ | the merge protocol models |
| constraints/ | SDC by mode |
| flow/ | one layout script a stage, and the pin order |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names a team tool |
| doc/ | the specification, ports and registers, review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
