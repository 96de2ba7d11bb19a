r13: whole sign-off with the fixed outline and the ring handshake fix
=====================================================================

``make signoff SIGNOFF_FLAGS=--record RUN=r13`` ran on a fresh clone of
commit 0744093 with an empty build folder: every stage from synthesis to GDS
and the hand-off views, the sign-off command on the routed design, and the
project's own checks. Since r09 the outline is fixed, the SRAM cells of the
GDS carry their outlines, and the RTL has one change after freeze.

RTL change after freeze
-----------------------

The resets run gained a case in which a core reset pulse of 3 to 5 ns falls
inside a ring reset, so that the ring domain sees it at one ring edge only.
On the frozen RTL the case failed at all three placements tried::

    ERROR [resets] register 0004 A_ADDRESS after a core reset pulse of 3.0 ns from 2.5 ns
          before a ring edge reads 00000055, expected 00000000 (mask ffffffff)

The ring node clears its request toggle at ring edges where it is in reset
and sees the core in reset, and the core's acknowledge follows the request
toggle until the ring has seen the core leave reset. With one such edge, the
clear and the end of the echo leave the ring domain at the same edge and
reach the core at the same edge, so the acknowledge kept its old value and the
core repeated the last ring write with its held fields. The acknowledge now
follows for two more core edges (commit 0744093, review finding T4). The
resets run passes, and so do the other eleven.

The change moved synthesis more than its size: 82,255 cells against 80,922
in r09. The placed design is 52.1% of the fixed core.

Outline
-------

The floorplan step now uses the frozen core of 3,256 sites by 814 rows and a
die of 180.144 x 224.100 um (40,370 um2), and reports the netlist's starting
utilization. On a netlist with every register doubled it stopped::

    floorplan: starting utilization 70.3% of the fixed core
    [ERROR FLW-0007] the netlist needs 70.3% of the fixed core, over the plan's 52% + 1%

The floorplan check now holds the die to the frozen figures. On a copy of the
placed DEF with r04's die it failed::

    FAIL: die 182.880 x 227.610 um, fixed at 180.144 x 224.100 um

Before the RTL change, the fixed outline rebuilt r09's placed and routed DEFs
byte for byte.

Flow
----

::

    routed: setup 17.84 ps, hold 8.49 ps, shift hold 8.49 ps
    no ECO: every slack is over its margin

Sign-off
--------

::

    PASS  lock, size, design, structure, bench (19 of 19), equiv, grid,
          crossings (10 of 10), coverage, gatesim (24 of 24), lvs, placement,
          macros, power, drc, mutants, electrical, parasitics, slack (39 of 39),
          corners, ir, rtl, routing, constrained, exceptions, clocks (34 of 34),
          sdc (26 of 26), goals (2 of 2)
    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The goals check held the die area, 40,370 um2, to the outline goal of at
most 40,400 um2. The run wrote ``runs/signoff.csv``.

=========================  ============  ============
figure                     r09           r13
=========================  ============  ============
setup WNS, func SS         +23.8 ps      +23.5 ps
setup WNS, shift SS        +108.7 ps     +89.4 ps
hold WNS, FF (both modes)  +7.3 ps       +7.8 ps
clock slew, TT             27.8 ps       28.5 ps
power (workload)           85.5 mW       85.2 mW
IR drop, VDD and VSS       1.82%, 1.71%  1.79%, 1.70%
lines, branches            96.6%, 95.1%  96.7%, 95.2%
mutants, control           29/30, 19/20  30/30, 20/20
synthesized cells          80,914        82,247
placed cells               90,753        91,805
die area                   40,370 um2    40,370 um2
=========================  ============  ============

Both survivors of r09 are caught: the reset-gate mutant by a lane reset
pulse that one core edge sees, and the ``payload_fits`` mutant by identical
short payloads on A and B one to two core cycles apart.

Hold at FF
----------

The five worst hold endpoints at FF are the same in both modes. All five are
scan shift paths, where a flop's inverted output drives its chain
neighbor's scan input through a wire with no cell between.

===========================================  =========================================  ==========  =======
endpoint                                     from                                       slack       class
===========================================  =========================================  ==========  =======
``g_field[5].u_field.raw_q[30]`` SI          ``u_msg.descriptor_low_q[67]``             +7.8 ps     scan
``u_hdr_b.final_data_q[20]`` SI              ``u_hdr_b.skid_valid_q``                   +9.0 ps     scan
``g_field[5].u_field.mask_q[21]`` SI         ``g_field[5].u_field.dest_q[3]``           +10.8 ps    scan
``u_merge.slot_lines[41]`` SI                ``u_merge.slot_lines[37]``                 +10.8 ps    scan
``g_field[0].u_field.placed_data[52]`` SI    ``g_field[0].u_field.placed_data[149]``    +10.8 ps    scan
===========================================  =========================================  ==========  =======

Each is limited by the same three terms. The neighbors are clocked from
different leaf buffers, and the capture clock arrives 19 to 24 ps after the
launch clock, less 8 to 15 ps of common-path pessimism. The launch is a bare
clock-to-output of 30 to 41 ps (the worst launching flop is LVT). The hold
requirement adds 8 ps of uncertainty and 7 to 8 ps of library hold time. The
worst functional path is the gap-buffer bank 1 write data
(``u_merge.writer_line`` to ``u_gap_ram1`` ``wd_in``) at +13.3 ps, whose SRAM
hold time comes from the typical-only view with 10% derate. No crossing has a
hold check, and the worst scan input port is at +12.9 ps. Nothing was changed:
every margin is positive and no path shows a fault, only stitching between
neighbors on different leaves.

Own checks
----------

::

    scan_shift_sim: build/mdd/final.v, 25 passed, 0 failed
    xprop_sim: 6 passed, 0 failed
    latency_sim: 12 runs, 0 records over 15 core cycles   FIGURE latency_core_max 15
    clock trees: all met      (core_clk at SS: insertion 240.9 ps, skew 37.9 ps)
    gray buses: all met       (slowest bit 138.5 ps, widest spread 17.6 ps, at SS)
    targets: all met          (latency 21 core cycles at the ports against 22,
                               start utilization 52.1%, placed 54.1%, SLVT 0.0%)
    pins: all met             (514 west and 56 east pins, abstract and DEF)

``make signoff`` ended with status 0 after 83 minutes. The latency probe
counts the k-th window record that one block completes k cycles late, as the
output sends one record a core cycle. Counted from the read alone, the
largest value is 21 cycles, the seventh of seven windows that one block of
the workload and mutants runs completes. The routed picture is
``r13_routed.png``.

Not checked
-----------

- DRC ran on 88 of the die's 437 windows, LVS without devices, and the SRAMs
  are black boxes in both.
- The read-back of the hand-off views (r12) was not repeated on this layout.
- The release bars were applied in a run of their own (r14).
