# Mouhoun-MDD

Mouhoun-MDD is the SBE market-data decoder of a futures feed-handler NIC. It
takes two live multicast feeds (A and B, 25GbE) and a TCP replay stream
(10GbE) from the PCS as 66-bit blocks on their own recovered clocks, strips
Ethernet, IPv4 and UDP or TCP, passes the first copy of each packet sequence
number, fills gaps from a gap buffer and the replay stream, and decodes each
SBE message block into a 256-bit normalized record on an AXI4-Stream. It is
one flat block, `mdd`, in ASAP7 at 1.125 GHz, with about 81,000 cells, eight
SRAM macros, three lane clocks and a ring clock crossing into the core.

![Routed layout, run r08](runs/r08_routed.png)

The block is **signed off**: the whole sign-off run r09 (`make signoff` on
commit 9be8f30) gave SIGNOFF PASS with 28 checks passed, and the project's own
checks all passed. The specification is in [doc/](doc/index.rst), the runs
that produced the figures below in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the records are in runs/. Run r09 is
a whole sign-off run (`make signoff`) of the RTL of commit 94e952a with the
flow and constraints of commit 9be8f30. It routed the same layout as r08 and
gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, functional mode | >= 0 ps | +23.8 ps | r09 |
| setup at SS, shift mode | >= 0 ps | +108.7 ps | r09 |
| hold, both modes, every corner | >= 0 ps | +7.3 ps (FF) | r09 |
| slew, capacitance, fanout | Liberty and SDC limits | met | r09 |
| clock-pin slew at TT | <= 60 ps | 27.8 ps | r09 |
| port budgets against the mean clock arrival | limits of the specification | met in both modes | r09 |
| window rate (testbench workload) | 1.0 a cycle | 1.000 | r09 |
| latency, elastic-buffer read to output | 15 core cycles | 21 core cycles at the ports, bound 22 (one lane cycle and 19) | r09 |
| insertion delay, every tree and corner | <= 350 ps | 250.5 ps (core_clk, SS) | r09 |
| skew per domain, every corner | <= 80 ps | 38.5 ps (core_clk, SS) | r09 |
| crossings | every crossing listed and built | 10 of 10 | r09 |
| Gray pointer bits, every corner | < 800 ps, within 100 ps | 138.5 ps, 23.8 ps | r09 |
| SLVT share | <= 32% | 0.0% (LVT 19.3%) | r09 |
| static IR drop | 2% per rail | 1.82% (SRAM power from the limits: estimate) | r09 |
| power, workload at 1.125 GHz | reported | 85.5 mW (SRAMs from Liberty and the limits: estimate) | r09 |
| outline | near 1.25:1 at 52% | 180.1 x 224.1 um, 1.244:1, 52.0% | r09 |
| pins against the neighbors' port lists | in order | 514 west and 56 east in order | r09 |
| cells | about 50,000 (limit 100,000) | 80,914 synthesized, 90,753 placed | r09 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r09 |
| coverage | 90% lines and branches | 96.6%, 95.1% | r09 |
| gate-level simulation | every run from every start | 24 of 24 | r09 |
| equivalence, DRC, LVS, router | clean | passed, 0 router violations | r09 |

## Closed and open

RTL freeze is declared on the RTL of commit 94e952a. From here an RTL change
needs a reason from a report, a review or a failing test, given in its commit
and in a run record.

Closed: the specification and its review table; the merge protocol models;
the full RTL; the testbench, whose twelve runs pass with the window rate at
1.0; mutants and coverage, both in CI; the constraints by mode; the flow from
synthesis through placement, clock trees, routing, an ECO stage on the routed
database and the GDS merge; the hand-off views; equivalence of the placed
netlist with the RTL; the whole sign-off (r09) and the project's scan-shift,
X-propagation, clock-tree, Gray-bus and target checks. `signoff/pending` is
empty.

Open and known weaknesses:

- Two mutants survive, listed with their reasons in the testbench notes: the
  reset-gate mutant that holds `scan_mode` at 1 in a lane's core-side reset
  synchronizer, and the control mutant that holds `payload_fits` at 0. Both
  are within the check's bars, and neither has a test that catches it yet.
- The ECO stage found every slack over its margins and passed the routed
  database unchanged; its repair branch has run once, on a copy, with forced
  margins (r07), and that database was not signed off.
- Hold at FF has 7.3 ps of margin, setup at SS 23.8 ps.
- The cell count is 1.6 times the first plan; the plan was corrected.
- The equivalence reference is synthesis's own word-level reading of the RTL,
  so no independent reader checks that step, and 93 of 58,943 compare points
  of the sign-off's RTL check rest on random simulation (the header stages'
  CRC registers).
- Timing, power and IR figures that pass through the SRAMs rest on their
  typical-only views and the power limits, and are estimates. The SRAMs have
  no layout in the kit and stay empty outlines in the GDS.

## Building and testing

The test command, as CI runs it:

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage,
mutants) beside the flow through placement, then the floorplan check, the
equivalence proof and the early sign-off, and prints a count of passed and
failed steps. It takes about ten minutes.

Other targets: `make flow-place` (synthesis to detailed placement),
`make flow-final` (clock trees, routing, the ECO stage, GDS and the routed
picture), `make views` (the hand-off views in `build/mdd/views/`, with a
manifest that names the commit and the run given as `RUN=`),
`make read-views` (each view read back at a top level, on the routed netlist
and in KLayout), `make pins` (the pins against the neighbors' order),
`make signoff` (every stage from a clean checkout, the views, the whole
sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`),
`make bench` (the testbench as sign-off runs it), `make model` (the merge
protocol models, outside CI), `make scan-shift` and `make xprop` (own
simulations). Stages are redone when their inputs' content changes; `build/`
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
| tests/ | the X-propagation testbench; tests/cases/ holds the project's own test inputs |
| model/ | the merge protocol models |
| constraints/ | SDC by mode |
| flow/ | one layout script a stage, and the pin order |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| tools/ | everything that names a team tool |
| doc/ | the specification, ports and registers, review and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
