r18: the release run of release 1.1
===================================

Commit 07a27ce, cloned fresh, with ``build/`` linked to an empty folder::

    make signoff ECO_SIGNOFF_FLAGS=--release RUN=r18

This rebuilt and signed off release 1.0 as in r17 (its own configuration,
without the release bars), built release 1.1 by the ECO beside that
sign-off, and signed off release 1.1 under the release bars, with the record
check against the figures that r17 wrote. Then it ran release 1.1's own
checks, ``make pins`` and ``make read-views`` on the released layout. The
command ended with status 0 after 103 minutes; release 1.1's sign-off took
42 of them.

Release 1.0's routed DEF (SHA-256 55562a4a...) and release 1.1's
(fa2dabb8...) equal those of r13 and r15 byte for byte, and every sign-off
figure of both equals r17's, but for the RTL simulation's run time.

Sign-off
--------

Release 1.0, ``signoff/mdd.toml``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/mdd_eco.toml --release``::

    PASS  frozen       7 of 7 items passed, 559 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=79893 cell_area_um2=14668 power_mw=85.179 setup_slack_ns=0.023563 hold_slack_ns=0.007803
    SIGNOFF PASS mdd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report of release 1.1 has ``release: true`` and no check left unrun.

Own checks of release 1.1
-------------------------

::

    scan_shift_sim: build/mdd_eco/final.v, 9 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met
    gray buses: all met
    targets: all met

The scan-shift check of this commit flushes the chains but does not compare
them with release 1.0's stitching record. That comparison was added in
commit e45f1b6; ``make eco-own-checks`` at commit 27d2dcd, run afterwards
on this run's build folder (nothing was rebuilt), passed every own check::

    scan_shift_sim: build/mdd_eco/final.v, 25 passed, 0 failed
    (chains 0 to 7 against scan_chains.txt and scan_order.txt: lengths, ends and whole order equal)

Pins of the released layout
---------------------------

``make pins``::

    pass  pin order              514 west and 56 east pins, each listed once
    pass  abstract pin set       570 signal pins, 0 not listed, 0 listed but absent
    pass  abstract west order    514 pins in the listed order from the north
    pass  abstract east order    56 pins in the listed order from the north
    pass  DEF pin set            570 signal pins, 0 not listed, 0 listed but absent
    pass  DEF west layers        514 of 514 on M4 and M6 by turns from the north
    pass  abstract outline       180.144 x 224.100 um, DEF die 180.144 x 224.100 um
    pass  abstract shapes        570 pins with the DEF's layer and rectangle
    pins: all met

(8 of the 19 lines; the others, edges, sides and layers of each side, all
passed.)

Read-back of the released views
-------------------------------

``make read-views``, on ``build/mdd_eco/views`` (manifest: release 1.1,
commit 07a27ce, run r18)::

    pass  GDS outline              (0.000 0.000) to (180.144 224.100) um, DEF die (0.000 0.000) to (180.144 224.100) um
    pass  GDS SRAM count           8 SRAMs in the DEF, 0 more in the GDS
    pass  LEF and Liberty pins     570 signal pins in the abstract, 570 in the model, same names and directions
    pass  mdd_func.sdc             0 warnings, 0 about unmatched objects
    pass  mdd_shift.sdc            0 warnings, 0 about unmatched objects
    pass  hand-off references      5 clocks, largest offset from the flat mean arrival 0.012 ps, limit 0.5
    pass  hand-off SDC timing      0 of 18 group slacks more than 0.5 ps from the source constraints'
    pass  model port timing        largest difference from flat timing 5.5 ps, limit 10
    read views: all met

The largest model differences are on the lane A inputs' setup (-5.4 ps) and
``m_axis_tready``'s setup (-5.5 ps), with the model the more pessimistic.

Layout picture
--------------

Both routed DEFs equal the earlier ones byte for byte, so the layout
picture of release 1.1 is r15's (``runs/r15_routed.png``), and release 1.0's
is r13's (``runs/r13_routed.png``).

Not checked
-----------

Release 1.0 ran without the release bars, as in r17; r14 applied them to
the same layout. Release 1.0's views were not read back. Release 1.1's
bench has no case for a table write one or two core edges before a core
reset (design review, finding V5), for two lanes' events in the clear's own
access cycle, or for CNT_OVERFLOW from several lanes in one cycle.
