Integration notes
=================

Mouhoun-MDD is hardened as one flat block, ``mdd``, and the NIC places four
instances of it, one for each channel group. The block abuts the PCS and the
strategy engine on its west edge and the register ring on its east edge. Its
ports, formats and reset behaviour are specified in Mouhoun-MDD ports and
registers, and its floorplan, clocking and budgets in the Mouhoun-MDD
specification.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/mdd/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS (``mdd.gds``)
     - the block with the ASAP7 cells merged. The kit has no layout for the
       SRAMs, so their cells are empty and carry no outline. Each SRAM cell
       is placed at its DEF position.
   * - LEF (``mdd.lef``)
     - the abstract with the pins on the west and east edges, the supply
       pins and obstructions on the routing layers
   * - Liberty (``mdd_SS.lib``, ``mdd_TT.lib``, ``mdd_FF.lib``)
     - the block's timing model at each corner from the routed parasitics,
       with the clock tree built. Each corner is written in a timer session
       of its own, because a session with several corners loaded gives the
       fast model the slow clock-to-output. The neighbors' input drivers are
       left out, so that the model does not count them into every arc.
   * - netlist (``mdd.v``)
     - the routed netlist with the scan chains stitched, without fill and
       tap cells
   * - SPEF (``mdd.spef``)
     - parasitics of the routed block
   * - SDC (``mdd_func.sdc``, ``mdd_shift.sdc``)
     - each mode's constraints as the timer reads them with the tree built,
       the port budgets resolved against the register that stands at the
       mean clock arrival
   * - DEF (``mdd.def``)
     - the routed layout
   * - database (``mdd.odb``)
     - the routed database in the router's own format, which OpenROAD
       cannot read
   * - pin order (``pin_order.txt``)
     - the order of the pins on each edge from the north, as placed
   * - Gray-bus figures (``gray_buses.txt``)
     - the slowest bit and the spread of each lane's two pointer buses at
       SS, TT and FF, from the Gray-bus check of the routed design
   * - manifest (``MANIFEST.txt``)
     - every view with its size, contents and SHA-256 digest, and the
       commit and run that built the set

The manifest names the run given as ``make views RUN=r09``, or "unrecorded"
without it. The commit is marked "+changes" when the tree held uncommitted
changes.

The SRAM macros have a typical timing view only, derated by 10% either way in
the block's timing, so the block's timing figures that pass through a macro
are estimates.

At a top level, the port budgets that the block's constraints count against
the mean register clock arrival (the output stream, ``m_axis_tready``, the
ring, the scan and the reset ports) must count from the clock latency of the
block's registers, because the model's arcs include the block's clock tree.
At the top that latency is the network latency to the block's clock pin plus
the internal latency that the model gives, and the timer reports their sum
with ``report_clock_latency -include_internal_latency``. An input budget is
raised, and an output budget lowered, by that latency (the late one for
setup, the early one for hold). The lane inputs count from their clock pins,
as in the block.

``make read-views`` reads the views back where they will be used. The
abstract and the SS model are timed in a top level that holds the block as a
black box with the functional constraints at its ports, and each port group's
worst setup and hold slack must lie within 10 ps of flat timing of the routed
netlist with its parasitics. Both constraint files are read on the routed
netlist, where no object may be unmatched, and the functional one must give
the port slacks of the source constraints within 0.5 ps. The GDS must have the
top cell ``mdd`` with the die as its outline, the routing, pin and die layers,
and each SRAM at its DEF position with the outline of its LEF.

Pin order
---------

The pins follow the committed file ``flow/pin_order.txt``. The west edge holds
514 pins from the north in the neighbors' port order, lanes A, B and replay
first and then the output stream, as transcribed in Mouhoun-MDD ports and
registers, section Pin order. The pitch is about 0.43 um, on M4 and M6 by
turns. The east
edge holds ``core_clk`` and ``core_rst_n`` at the middle, the ring ports and
the scan ports. Both neighbors drive the block through an RVT BUFx4 and load
each output with about 3 fF, and the block's port timing assumes this.

The west edge's order is transcribed from two port lists, which Mouhoun-MDD
ports and registers names in section Pin order: the PCS's list of the lane
ports, given once for each lane, and the strategy engine's list of the output
stream. The order is checked on the abstract (``mdd.lef``) and on the routed
DEF by ``make pins``, one of the own checks. Every signal pin must stand
exactly once in the order and lie on its edge, in the listed order from the
north. The pins of each edge alternate between M4 and M6, with M4 at the north
end, and the abstract's pin shapes must equal those of the DEF.

Clocks and resets
-----------------

The block has five clocks, all asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - clock
     - frequency
     - timing reference at the boundary
   * - ``rxa_clk``, ``rxb_clk``
     - 402.83 MHz
     - travels with its lane's data, input delay 1,240 ps (60 ps minimum)
       from the clock pin
   * - ``rxr_clk``
     - 161.13 MHz
     - travels with the replay data, input delay 3,100 ps from the clock pin
   * - ``core_clk``
     - 1,125 MHz
     - output stream 400 ps each way against the mean arrival of the block's
       register clock
   * - ``ring_clk``
     - 100 MHz
     - ring 4 ns each way against the mean arrival of the block's register
       clock

Each lane clock must be routed with its lane's data so that the two arrive
together at the block's pins. Each tree inside the block has an insertion
delay of at most 350 ps, which the chip clock plan takes into account for
``core_clk`` and ``ring_clk``.

Each reset pin is active low and may be asserted at any time without a
clock. Release is synchronized inside the block, so the resets need no order
between them. A lane leaves reset only while ``core_clk`` runs and the core is
out of reset. The first edge at which each port accepts a transfer is given
in Mouhoun-MDD ports and registers, section Resets. ``scan_en`` and
``scan_mode`` must be held low in functional use. While the scan chains
shift, every reset pin must be held deasserted, because ``scan_mode`` passes
the raw reset pins to the logic.

Gray pointer buses
------------------

Each lane has two Gray pointer buses of four bits between its clock and
``core_clk``. Every bit must arrive in under 800 ps, and the bits of a bus
within 100 ps of each other. The figures below are at SS, from the own
check of the routed design of run r08 (the Gray-bus check, which also reads TT
and FF, where every figure is smaller).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bus
     - bits
     - slowest bit (ps)
     - spread (ps)
   * - lane A write pointer, ``rxa_clk`` to ``core_clk``
     - 4
     - 138.5
     - 11.2
   * - lane A read pointer, ``core_clk`` to ``rxa_clk``
     - 4
     - 128.5
     - 18.6
   * - lane B write pointer, ``rxb_clk`` to ``core_clk``
     - 4
     - 137.5
     - 9.1
   * - lane B read pointer, ``core_clk`` to ``rxb_clk``
     - 4
     - 130.1
     - 2.7
   * - replay write pointer, ``rxr_clk`` to ``core_clk``
     - 4
     - 135.2
     - 10.1
   * - replay read pointer, ``core_clk`` to ``rxr_clk``
     - 4
     - 129.1
     - 23.8

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, with its pins on the M8 and M9
top straps. Its own grid is allowed a static drop of 2% of the supply on each
rail from those pins to the cells, 14 mV at 0.70 V. The drop of the chip grid
up to the block's pins adds to this and must be budgeted at the chip level
within the chip's own limit. On the workload run at 1.125 GHz the routed
block takes 85.5 mW, of which 46.8 mW is in the SRAMs, whose power comes from
their Liberty views and the limits' figures and is an estimate. Its own grid
drops 1.82% at most (run r08).
