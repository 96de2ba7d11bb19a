r17: the whole sign-off of both releases from a fresh clone
===========================================================

Commit ea34b66, cloned fresh, with ``build/`` linked to an empty folder::

    make signoff ECO_SIGNOFF_FLAGS=--record

This rebuilt release 1.0 from synthesis to GDS and its hand-off views, signed
it off and ran its own checks; beside that sign-off it applied the two ECO
patches, synthesized the patched copy, ran the ECO stage on release 1.0's
routed database and wrote release 1.1's GDS, picture and views; then it
signed off release 1.1 with ``--record``, which wrote its figures into
``runs/signoff.csv`` (committed in c263418), and ran its own checks and the
read-back of its views. The command ended with status 0 after 108 minutes:
the flow took about 10, release 1.0's sign-off 40 and its own checks a few,
and release 1.1's sign-off 48.

Both routed layouts equal the earlier ones byte for byte: release 1.0's DEF
(SHA-256 55562a4a...) is that of r13 and r14, and release 1.1's
(fa2dabb8...) that of r15. An earlier clean clone of ed846cd had rebuilt and
signed off release 1.0 in the same way (SIGNOFF PASS, 29 checks, every own
check passed).

Sign-off
--------

Release 1.0, ``signoff/mdd.toml``::

    SIGNOFF PASS mdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=82247 cell_area_um2=14625 power_mw=85.169 setup_slack_ns=0.023529 hold_slack_ns=0.007803

Release 1.1, ``signoff/mdd_eco.toml``::

    PASS  frozen       7 of 7 items passed, 597 s
    PASS  equiv        6 of 6 items passed, 982 s
    PASS  bench        19 of 19 items passed, 989 s
    PASS  gatesim      24 of 24 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 2209 s
    PASS  goals        5 of 5 items passed, 0 s
          cells_added 516 (at most 1000)   cells_moved 0 (at most 0)   nets_rerouted 1026 (at most 1800)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=79893 cell_area_um2=14668 power_mw=85.179 setup_slack_ns=0.023563 hold_slack_ns=0.007803
    SIGNOFF PASS mdd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``synth_cells`` of release 1.1 counts the patched netlist that synthesis
wrote, against which equivalence proves the RTL; the layout holds release
1.0's cells with 516 added and 29 removed (92,292 placed cells against
91,805).

===================================  ==================  ==================
figure (sign-off)                    release 1.0         release 1.1
===================================  ==================  ==================
setup, functional mode, SS           +23.5 ps            +23.6 ps
setup, shift mode, SS                +89.4 ps            +72.6 ps
hold, both modes, FF                 +7.8 ps             +7.8 ps
clock-pin slew at TT                 28.5 ps             28.5 ps
coverage, lines and branches         96.7%, 95.2%        97.9%, 96.6%
mutants, all and control             30 of 30, 20 of 20  30 of 30, 20 of 20
gate-level runs                      24 of 24            24 of 24
power on the workload                85.17 mW            85.18 mW
static IR drop                       1.79%               1.79%
routed wire                          701,681 um          712,935 um
router and DRC violations            0, 0                0, 0
===================================  ==================  ==================

The shift mode's worst path is the ring's request address into
``u_msg.access_valid_bit_q`` under the crossing's 800 ps maximum delay, the
same path as the functional mode's path-delay group (r15). The five worst
``core_clk`` setup paths before and after the ECO are listed in r15.

Own checks
----------

Release 1.0, on ``build/mdd``::

    scan_shift_sim: build/mdd/final.v, 25 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met      (core_clk SS insertion 240.9 ps, skew 37.9 ps)
    gray buses: all met       (slowest bit 138.5 ps, widest spread 17.6 ps)
    targets: all met          (port latency 21 core cycles, limit 22; placed utilization 54.1%)
    pins: all met

Release 1.1, on ``build/mdd_eco`` with the patched RTL and bench::

    scan_shift_sim: build/mdd_eco/final.v, 9 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met      (core_clk SS insertion 240.9 ps, skew 37.8 ps)
    gray buses: all met       (slowest bit 138.5 ps, widest spread 17.6 ps)
    targets: all met          (port latency 21 core cycles, limit 22; placed utilization 55.0%)
    pins: all met

Release 1.1's scan-shift check in this run flushed all eight chains (19,296
flops, 0 wrong bits, 0 X) but made no comparison with a stitching record,
since the ECO's build folder has none. Since commit e45f1b6
(``make eco-scan-shift``) it compares the ECO's chains with release 1.0's
record; run afterwards on this run's ECO layout it gave 25 passed, 0 failed
(every chain's length, ends and whole order equal release 1.0's), and with
two neighbors of chain 0 swapped in a copy of the order file it failed
(``chain 0 order ... first difference at position 9``). The latency
probe gives 15 core cycles with each earlier window of the same block
allowed one cycle, and 21 from the read alone, in both releases.

Read-back of release 1.1's views
--------------------------------

::

    pass  hand-off references      5 clocks, largest offset from the flat mean arrival 0.012 ps, limit 0.5
    pass  hand-off SDC timing      0 of 18 group slacks more than 0.5 ps from the source constraints'
    pass  model port timing        largest difference from flat timing 5.5 ps, limit 10
    read views: all met

Layout picture
--------------

Both routed DEFs equal the earlier ones byte for byte, so the layout
picture of release 1.1 is r15's (``runs/r15_routed.png``), and release 1.0's
is r13's (``runs/r13_routed.png``).

Not checked
-----------

Release 1.0's hand-off views were written but not read back in this run
(``make read-views-1.0`` is not part of ``make signoff``). Release 1.1's
scan chains were not compared with release 1.0's stitching record in this
run (above). Release 1.0 was signed off without the release bars, which
r14 applied to the same layout.
