r15: release 1.1 as a functional ECO on release 1.0's routed database
======================================================================

Release 1.1 adds the counter clear in COMMAND bit 2 and the ID 0x4D440002.
The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``. ``make eco-change`` synthesizes the patched copy, takes the
new next-state cones of the changed registers into release 1.0's routed
database (``build/mdd/final.odb``, the layout of r13 and r14), sweeps the
gates that drive nothing, places and repairs the new cells with every start
cell held, and routes the changed nets. The final database, GDS and views are
then made by release 1.0's scripts. The stage took six runs to reach its
form, on commits between a1ebe72 and 0390f2b.

Release 1.0's database was first rebuilt from a clean clone of a1ebe72
(``make flow-final``). Its routed DEF is byte for byte that of r13 and r14
(SHA-256 55562a4a...).

Estimate
--------

Before the first run, the fan-in cones of the 322 changed registers in the
patched netlist were counted: 1,409 cells, for the ten counters (320 bits)
and read-data bits 0 and 1, whose ID bits change. With timing repair the
estimate was 1,500 cells. After the fourth run the counters were gated
instead (below), and the cones were counted again before the fifth run: 458
cells, namely 320 AND gates, the clear's cone of 72 cells and its inverter,
and the cones of the two read-data bits. With about 40 buffers for the
clear's 320 loads the estimate became 500 cells, and the goal is twice that.

Runs
----

===  ==================================  =========================================  =====================================
run  change                              result                                     cause
===  ==================================  =========================================  =====================================
1    whole cones copied, 1,350 old       setup -337.8 ps on global routes           the clear fans out from the ring's
     gates swept                                                                    request registers to 320 counter
                                                                                    bits behind one inverter of 302
                                                                                    loads, within the crossing's 800 ps
2    repair of the new cells, start      the check stopped: 14, then 21 start       the repair's own placement of its
     cells set dont-touch                cells moved by one or two sites            buffers moves placed cells
3    start cells held FIRM through       8,639 router violations left after 4       new cells packed around the counters:
     placement and repair                rounds, at (112-118, 63-66) um             more nets than tracks there
4    new cells legalized with three      routed clean; setup -13.5 ps, then         the patched netlist's incrementers
     free sites each side, repair        -11.8 and -25.2 ps after two repair        are 17 gates deep (14 in the routed
     rounds on the extracted wires       rounds on the routed database              1.0 database, which its repair had
                                                                                    restructured), with the capture clock
                                                                                    41 ps ahead of the launch
5    counters keep their 1.0 cones,      458 cells added, 29 removed; setup         the first repair ran on placement
     gated by the patched netlist's      +11.6 ps on global routes, +17.8 ps        estimates, which also buffered
     clear                               routed; 606 cells, 1,175 nets              start nets of paths outside the
                                         rerouted                                   change
6    repair on global routes only        516 cells added, 29 removed, 0 moved;
                                         1,026 nets rerouted; setup +11.9 ps on
                                         global routes, +17.8 ps routed, hold
                                         +8.5 ps
===  ==================================  =========================================  =====================================

The lines of the first and fourth runs::

    Startpoint: u_ring.req_addr_q[2]$_DFFE_PP_ (ring_clk)  Endpoint: u_regs.count_q[22]$_DFFE_PP_ (core_clk)
       302  174.1  164.1   84.7  742.2 v eco_125184_/Y (INVx13_ASAP7_75t_L)
                            1050.0   data arrival time      800.0 max_delay     -299.5 slack (VIOLATED)

    Startpoint: u_regs.count_q[226]$_DFFE_PP_  Endpoint: u_regs.count_q[255]$_DFFE_PP_  Path Group: core_clk
                      249.8  249.8   clock network delay (propagated)
                      208.8 1097.7   clock network delay (propagated)
                             -41.6   slack (VIOLATED)

Synthesis of the patched copy with a tighter core clock, or with a maximum
delay on the counters, did not shorten the incrementers (17 and 32 gates):
synthesis takes the clock as out of reach and builds for what is in reach.
The counters' next state is release 1.0's next state with the clear added,
so the fifth run keeps each counter bit's 1.0 cone and puts an AND gate in
front of its D input, fed by the patched netlist's clear (the net that all
320 new cones share and whose own cone reads none of them; it is high in
reset, so one inverter drives the gates). ``eco/changed_registers.txt`` marks
these registers ``gate``. The two read-data bits take their whole new cones.
In the sign-off of r17, the ECO's routed netlist was proved equal to the
patched netlist (equiv: 323 of 323 outputs and 19,312 of 19,312 registers'
next states), and the patched netlist to the patched RTL (rtl: 19,217
registers proved, the 95 header CRC registers by 64 random runs of 20,000
cycles, as in release 1.0).

Flow
----

::

    ECO: 458 cells added, 29 cells removed
    ECO: 458 cells added in all, 892 nets with changed pins, 434 wires taken off
    ECO: on the global routes setup -846.96 ps, hold 9.00 ps
    ECO: 0 start cells changed by the repair
    ECO: 516 cells added in all, 977 nets with changed pins, 0 wires taken off
    ECO: after repair 1 on the global routes setup 11.90 ps, hold 9.00 ps
    ECO: routed setup 17.83 ps, hold 8.49 ps, shift hold 8.49 ps

The routed setup is that of release 1.0 (17.84 ps in its final report, on the
same message-unit path), so no repair ran on the routed database. The router
left no violation.

Frozen layout
-------------

``signoff run signoff/mdd_eco.toml --only frozen,goals``::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes      pass pins: 0 changes      pass pin_order: 0 changes
            pass outline: 0 changes    pass placement: 0 changes pass clock_tree: 0 changes
            note: placement: frozen.except allows 29 changes
    figures: cells_added=516 cells_removed=29 cells_resized=0 cells_moved=0 nets_rerouted=1026

The 29 removed cells are the old cones of read-data bits 0 and 1, listed in
``eco/removed_cells.toml``. A clean clone of commit a6cb45b with an empty
build folder rebuilt release 1.0's routed DEF byte for byte (SHA-256
55562a4a...) and the ECO's routed DEF equal to this run's (fa2dabb8...).

Worst setup paths before and after
----------------------------------

The five worst setup endpoints at SS in the functional mode, from the
sign-off's timing reports of run r17: before, release 1.0's layout; after,
the ECO's layout (the final database of this stage). The endpoints are the
same, and their slacks moved by 0.4 ps at most.

========================================  ===========================  ==========  =========
endpoint                                  start                        before      after
========================================  ===========================  ==========  =========
``u_msg.header_step_q[9]``                ``u_msg.queue_read_q[0]``    +23.5 ps    +23.6 ps
``u_msg.header_step_q[7]``                ``u_msg.queue_read_q[0]``    +23.9 ps    +23.9 ps
``u_msg.header_step_q[8]``                ``u_msg.walk_block_q[0]``    +25.9 ps    +26.0 ps
``u_merge.park_head_q[6]``                ``u_merge.staged_first[1]``  +26.4 ps    +26.8 ps
``u_merge.park_head_q[31]``               ``u_merge.staged_first[1]``  +26.5 ps    +26.8 ps
========================================  ===========================  ==========  =========

All five are register-to-register paths inside ``core_clk``, 25 to 27 gates
deep, with 776 to 782 ps of data delay: logic depth limits them. The clock
works against them a little: launch arrivals of 230 to 234 ps against capture
arrivals of 192 to 197 ps, 35 to 38 ps against the path, of which clock
reconvergence pessimism removal gives back 9.7 ps. No path of the change
is among the five worst of the ``core_clk`` group. In the group of paths
under a maximum delay (the ring's crossings, 800 ps), the ECO's layout has
the clear's path from ``u_ring.req_addr_q[0]`` into ``u_regs.count_q[152]``
fourth, with 110.3 ps of slack; that group's worst, the ring's request
address into ``u_msg.access_valid_bit_q``, went from 89.4 to 72.6 ps.

Layout
------

.. image:: r15_routed.png

The routed layout of release 1.1 (``build/mdd_eco/mdd_routed.png``, reduced
to 498 x 600 pixels): the SRAMs along the north and east edges, the signal
pins on the west and east edges. The picture does not mark the ECO's cells.

Not checked
-----------

The first four runs of the table were judged by the stage's own figures
and did not go to sign-off. No repair ran on the routed database, so that
branch of the stage (repair rounds after routing, when a slack falls under
5 ps) has not run on this design. The estimate of 900 rerouted nets was
made by reasoning about the change, not by a count from the netlist.
