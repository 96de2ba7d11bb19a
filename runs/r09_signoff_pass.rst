r09: whole sign-off passes
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran again on commit 9be8f30, whose
shift-mode constraints count the lane inputs from the mean register clock
arrival, as the lock check requires (r08). The RTL is that of commit 94e952a.
The layout is the same as in r08: the constraints of the functional mode, from
which the flow builds, did not change, and the ECO stage again passed the
routed database unchanged::

    routed: setup 17.67 ps, hold 8.90 ps, shift hold 8.18 ps
    no ECO: every slack is over its margin

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  crossings    10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       34 of 34 items passed
    PASS  sdc          26 of 26 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

Every figure of the report equals r08's, the RTL simulation's run time aside.
The run wrote ``runs/signoff.csv``, against which the next run's record check
compares its main figures.

=========================  ============
figure                     r09
=========================  ============
setup WNS, func SS         +23.8 ps
setup WNS, shift SS        +108.7 ps
hold WNS, FF (both modes)  +7.3 ps
clock slew, TT             27.8 ps
power (workload)           85.5 mW
IR drop                    1.82%
lines, branches            96.6%, 95.1%
mutants, control           29 of 30, 19 of 20
synthesized cells          80,914
=========================  ============

Own checks
----------

::

    scan_shift_sim: build/mdd/final.v, 17 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    clock trees: all met      (core_clk at SS: insertion 250.5 ps, skew 38.5 ps)
    gray buses: all met       (slowest bit 138.5 ps, widest spread 23.8 ps)
    targets: all met          (latency 21 core cycles against 22)

``make signoff`` ended with status 0. The routed picture is r08_routed.png,
since the layout is the same.

Not checked
-----------

- Antennas: the kit has no antenna rules (N/A); the flow's own antenna check
  found no violation.
- The record check compared nothing, since this run wrote the file; frozen,
  rebuilt, levels and faults have nothing listed (N/A).
- DRC ran on 88 of the die's 437 windows, as the command draws them, and
  73,356 markers in 16 rules that stock blocks also break are not judged.
- LVS traced metal and vias to the cells' pins; the kit has no LVS deck, so
  no device was extracted, and the SRAMs are black boxes.
- The RTL check rests 93 of 58,943 compare points (the header stages' CRC
  registers) on 20,000 random cycles, not a proof; scan outputs are not
  compared and scan_en is held at 0.
- Crossings searched the functional mode only; the shift mode only shifts the
  chains.
- Figures through the SRAMs (timing, power, IR) use typical-only views and
  are estimates.
- The two surviving mutants stay listed in the testbench notes; they are
  within the check's bars and have no test yet.
