r08: whole sign-off of the current RTL
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit eff5cc9: every stage
from synthesis to GDS and the hand-off views, the sign-off command on the
routed design, and the project's own checks. The RTL is that of commit
94e952a, and the layout equals the trial routing r07 (setup +17.67 ps, hold
+8.90 ps and shift-mode hold +8.18 ps in the flow's extraction), so the ECO
stage passed it unchanged.

Sign-off
--------

::

    FAIL  lock         2 of 3 items passed
          fail against: 1 files that are not locked set timing.port.against,
               which moves the locked budgets: signoff/mdd.toml
    PASS  size, structure, design, placement, equiv, bench, coverage,
          crossings (10 of 10), lvs, grid, gatesim (24 of 24), macros,
          mutants, drc, power, parasitics, electrical, slack (39 of 39),
          corners, ir, rtl, routing, exceptions, constrained, clocks,
          sdc (26 of 26), goals
    SIGNOFF FAIL mdd (not signed off): 27 passed; failed: lock

=======================  =====================  =====================
figure                   r04 (52b1d56)          r08 (eff5cc9)
=======================  =====================  =====================
checks passed            21                     27
setup WNS, func SS       -4.9 ps                +23.8 ps
setup WNS, shift SS      +69.0 ps               +108.7 ps
hold WNS, FF             +9.3 ps                +7.3 ps
hold WNS, TT             +17.5 ps               +13.8 ps
clock slew, TT           68.8 ps                27.8 ps
core clock arrival, SS   222.1 ps               220.3 ps
power                    85.4 mW                85.5 mW
IR drop                  1.79%                  1.82%
lines, branches          96.6%, 94.9%           96.6%, 95.1%
mutants, control         30 of 30, 19 of 20     29 of 30, 19 of 20
gatesim                  0 of 24                24 of 24
=======================  =====================  =====================

The mutants check reports 96.7% over all modules (29 of 30; the survivor is
the reset-gate mutant listed in the testbench notes) and 95% in control logic
(the survivor holds ``payload_fits`` at 0); both are above the bars of 26 of
30 and 14 of 20.

The one failure is in the configuration, not the design. To judge the shift
mode's lane inputs against the clock pin, as the functional mode's locked
entries do, the project's configuration had set ``against = "pin"`` on its
own shift-mode entries, and the lock check refuses a budget reference set
outside the locked limits. The shift mode now counts those inputs from the
mean register arrival in its constraints instead (commit 9be8f30),
and the next whole run repeats the sign-off.

Own checks
----------

::

    scan_shift_sim: build/mdd/final.v, 17 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    pass  core_clk  SS  insertion  250.5 ps, limit 350   skew  38.5 ps, limit 80
    pass  rxr_clk   SS  insertion  190.0 ps, limit 350   skew  16.4 ps, limit 80
    clock trees: all met
    pass  rxr rptr SS  slowest bit 129.1 ps, limit 800   spread  23.8 ps, limit 100
    gray buses: all met
    pass  latency                21 core cycles (loss, largest of 12 runs), limit 22
    pass  slvt share             0.0% of 90753 cells (LVT 19.3%), limit 32%
    pass  placed utilization     54.0% (14453 um2 of cells and taps), limit 62%
    targets: all met

The routed picture of this run is r08_routed.png.

Not checked in this run: the same items as in r09 (antennas N/A, DRC on a
sample of windows, LVS without device extraction, 93 RTL compare points on
random cycles, crossings in the functional mode only, SRAM figures as
estimates). The lock failure left the shift mode's lane budgets unjudged
against the locked keys until r09.
