# Mouhoun-MDD

Mouhoun-MDD is the SBE market-data decoder of a futures feed-handler NIC. It
takes two live multicast feeds (A and B, 25GbE) and a TCP replay stream
(10GbE) from the PCS as 66-bit blocks on their own recovered clocks, strips
Ethernet, IPv4 and UDP or TCP, passes the first copy of each packet sequence
number, fills gaps from a gap buffer and the replay stream, and decodes each
SBE message block into a 256-bit normalized record on an AXI4-Stream. It is
one flat block, `mdd`, in ASAP7 at 1.125 GHz, with about 81,000 cells, eight
SRAM macros, three lane clocks and a ring clock crossing into the core.

![Routed layout, run r06](runs/r06_routed.png)

The block is **not signed off**. The specification is in [doc/](doc/index.rst),
the runs that produced the figures below in [runs/](runs/README.rst).

## Targets and results

Each figure names the run that made it; the records are in runs/. The whole
sign-off ran once (r04) on the routed design of r03 (the tree of commit
52b1d56). The current RTL (commit bd6cc8c) was routed again in r06, where only
the crossing check and the project's clock and Gray-bus checks ran.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes (sign-off) | >= 0 ps | -4.9 ps on 9 endpoints (func) | r04 |
| setup at SS, current RTL (sign-off slack) | >= 0 ps | met | r06 |
| hold, current RTL (sign-off slack) | >= 0 ps | -22.9 ps at FF in shift, core_rst_n to m_axis_tvalid | r06 |
| slew, capacitance, fanout, current RTL | Liberty and SDC limits | met | r06 |
| hold at FF, both modes (sign-off) | >= 0 ps | met | r04 |
| window rate (testbench workload) | 1.0 a cycle | 1.000 | r04 |
| latency, elastic-buffer read to output | 15 core cycles | 21 core cycles at the ports, bound 22 (one lane cycle and 19) | r04 |
| insertion delay, every tree and corner | <= 350 ps | 262.0 ps (core_clk, SS) | r04 |
| skew per domain, every corner | <= 80 ps | 52.9 ps (core_clk, SS) | r04 |
| skew per domain, current RTL | <= 80 ps | 81.8 ps (core_clk, SS) | r06 |
| crossings, current RTL | every crossing listed and built | 11 of 11 | r06 |
| Gray pointer bits, every corner | < 800 ps, within 100 ps | 138.1 ps, 11.2 ps | r04 |
| SLVT share | <= 32% | 0.0% (LVT 17.2%) | r04 |
| static IR drop | 2% per rail | 1.79% VDD, 1.69% VSS (SRAM power from the limits: estimate) | r04 |
| outline | near 1.25:1 at 52% | 180.1 x 224.1 um, 1.244:1, 52.0% | r04 |
| pins against the neighbors' port lists | in order | 514 west and 56 east in order | r04 |
| cells | about 50,000 (limit 100,000) | 80,960 | r02 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r04 |
| coverage | 90% lines and branches | passed | r04 |
| DRC, LVS, router | clean | passed | r04 |

## Closed and open

Closed: the specification and its review table; the merge protocol models;
the full RTL; the testbench, whose twelve runs pass with the window rate at
1.0; mutants and coverage; the constraints by mode; the flow from synthesis
through placement, clock trees, routing and the GDS merge; equivalence of the
placed netlist with the RTL; DRC, LVS, IR drop, power and the clock, Gray-bus,
scan-shift, X-propagation and target checks of the project.

Open, each in `signoff/pending` with its figure (from the whole sign-off r04):

- Setup at SS missed by 4.9 ps in r04 and two pins exceeded the slew limit;
  both pass on the current RTL's layout (r06). There, hold in the shift mode
  misses by 22.9 ps at FF on the path from core_rst_n through the scan_mode
  bypass to m_axis_tvalid.
- 11 clock pins exceed the 60 ps clock-slew limit at TT (68.8 ps, r04).
- The scan ports, the core and ring reset pins, and in the shift mode the
  lane inputs are constrained against their clock pin, where the sign-off
  reads them against the mean register arrival after the tree.
- Gate-level simulation fails every run: the testbench judged the ports
  before the first reset acted (fixed since), and one run from a random start
  gave records for a packet that must give none, which is not yet diagnosed.
- runs/signoff.csv has no recorded row yet (a whole run with `--record`).
- Crossings failed in r04 (the reset bypass reached data registers, and one
  ring field was loaded without its request); both are fixed and pass on the
  routed layout of the current RTL (r06), which has not had a whole sign-off.
- The core tree's skew at SS is 81.8 ps in r06 against 80 ps: the replay
  staging SRAM's clock pin is the latest sink.
- Coverage is not yet in CI, RTL freeze is not declared, and the hand-off
  views (LEF, Liberty) are not built.
- The cell count is 1.6 times the first plan; the plan was corrected.
- The equivalence reference is synthesis's own word-level reading of the RTL,
  so no independent reader checks that step.

## Building and testing

The test command, as CI runs it:

    make ci

It runs the sign-off's function checks (lock, design, bench, mutants) beside
the flow through placement, then the floorplan check, the equivalence proof
and the early sign-off, and prints a count of passed and failed steps. It
takes about ten minutes.

Other targets: `make flow-place` (synthesis to detailed placement),
`make flow-final` (clock trees, routing, GDS and the routed picture),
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
