r14: release run
================

``make signoff SIGNOFF_FLAGS=--release RUN=r14`` ran on a fresh clone of
commit 73fc228 with an empty build folder. The commit holds the sources of
r13 and the figures that r13 recorded, so the release bars and the record
check apply to a layout built anew from committed files.

Release trial
-------------

Before the release candidate existed, the release bars were applied once to
the routed layout of r09, with the sign-off configuration and testbench of
commit e920ee6 (``signoff run signoff/mdd.toml --release``). It passed in
64 minutes, and showed that the release bars take the checks that are not
applicable as they stand, and that the record check holds a new run to
``runs/signoff.csv``::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults

Release run
-----------

::

    PASS  lock, size, design, structure, placement, equiv, bench (19 of 19),
          crossings (10 of 10), coverage, lvs, grid, gatesim (24 of 24), power,
          mutants, drc, macros, electrical, parasitics, corners, slack (39 of 39),
          ir, routing, rtl, exceptions, constrained, clocks (34 of 34),
          sdc (26 of 26), goals (2 of 2), record (18 of 18)
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults

The routed DEF is byte for byte that of r13, and every figure of the report
equals r13's, so the record check found all 18 figures on
``runs/signoff.csv``. The own checks passed as in r13::

    scan_shift_sim: build/mdd/final.v, 25 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met
    gray buses: all met
    targets: all met
    pins: all met

``make signoff`` ended with status 0 after 89 minutes. The hand-off set's
manifest names commit 73fc228 and run r14. The routed picture is that of
r13, ``r13_routed.png``.

Not checked
-----------

- The read-back of the hand-off views (r12) was not repeated on this layout.
- DRC ran on 88 of the die's 437 windows with the flow's deck, LVS without
  devices, and the SRAMs are black boxes in both.
