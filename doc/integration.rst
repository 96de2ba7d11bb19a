Integration notes
=================

Mouhoun-MDD is hardened as one flat block, ``mdd``, and the NIC places four
instances of it, one for each channel group. The block abuts the PCS and the
strategy engine on its west edge and the register ring on its east edge. Its
ports, formats and reset behaviour are specified in Mouhoun-MDD ports and
registers, and its floorplan, clocking and budgets in the Mouhoun-MDD
specification.

Release 1.1 differs from release 1.0 only in its register map: the ID reads
0x4D440002, and COMMAND bit 2 clears the ten counters. It was made as a
functional ECO on release 1.0's routed database, which in run r38 added 500
cells, removed 29, moved none and rerouted 991 nets. Its outline,
pins, supply grid, clock trees and scan chains are release 1.0's, so the
tables below hold for both releases. Figures that name runs r36 and r37 are
of the layouts of those runs, built before the message unit's last
change-of-packet mend (commit 88c6c13); the layouts of run r38 were placed and
routed anew from that mend, and their sign-off figures are in the README and
the record of r38. The read-back of the hand-off views below is r38's for
release 1.1 and r37's for releases 1.2 and 1.3, whose later layouts were not
signed off.

Release 1.2 is a second speed grade, ``mdd_1250``, with ``core_clk`` at
1.25 GHz. It has release 1.1's function and the same slot, but it is
synthesized, placed and routed anew, so the figures of the tables below are
not its own. Section The 1.25 GHz grade gives what differs at the hand-off.

Hand-off views
--------------

``make views`` builds these views for release 1.1 from the ECO's routed
database into ``build/mdd_eco/views/``, and ``make views-1.0`` builds release
1.0's into ``build/mdd/views/``. Both sets have the same files and pins,
and each manifest names its release, commit and run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS (``mdd.gds``)
     - the block with the ASAP7 cells merged. The kit has no layout for the
       SRAMs, so their cells are empty but for the LEF outline on the
       cell-boundary layer (100/0), placed as in the DEF.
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

The manifest names the run given as ``make views RUN=r36``, or "unrecorded"
without it. The commit is marked "+changes" when the tree held uncommitted
changes.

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
abstract and each corner's model (SS, TT and FF) are timed in a top level
that holds the block as a black box with the functional constraints at its
ports, and each port group's worst setup and hold slack must lie within 10 ps
of flat timing of the routed netlist with its parasitics at the same corner.
Each model is written in a session that has only its own corner's libraries
loaded, since a fast model written beside the slow libraries takes the slow
clock-to-output and shows the top more hold margin than the block has.
In run r36 the FF models read up to 2.8 ps more hold margin at the ports than
flat timing in release 1.1 (the lane A inputs) and up to 1.2 ps in the
1.25 GHz grade (the scan inputs), so a top that times the block by its model
should keep that much hold margin at the block's ports. Release 1.0's set was
not read back in that run. Both constraint files are read on the routed
netlist, where no object may be unmatched, and the functional one must give
the port slacks of the source constraints within 0.5 ps. The GDS must have the
top cell ``mdd`` with the die as its outline, the routing, pin and die layers,
and each SRAM at its DEF position with the outline of its LEF.

In run r38 release 1.1's models miss the 10 ps again, as on r36's layout:
they read back 12.5, 13.1 and 13.2 ps from flat timing at SS, TT and FF (r37:
8.5, 6.8 and 5.4 ps). At SS the largest differences are on the setup of
``m_axis_tready`` (model pessimistic by 12.5 ps), the hold of the ring inputs
(12.3 ps), and the setup of the scan inputs (11.7 ps), the scan outputs
(11.4 ps) and the stream's outputs (11.3 ps, model optimistic). The grade's
set read back within 4.8, 3.6 and 3.9 ps in r37. Release 1.3's set was not
read back on a layout after r37's (below). The cause was not
traced; until it is, a top should time the block flat, with its netlist and
SPEF, at the stream's and the ring's interfaces. Every other check of the
read-back passes on all three sets.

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

Clocks
------

The block has five clocks, all asynchronous to each other. Each has its own
tree inside the block. The figures below are release 1.1's, from the
clock-tree check and the sign-off of run r36, with the derates taken off.
Release 1.0's trees differ from them by at most 0.1 ps in insertion and
skew. Insertion is the latest arrival at a register or SRAM clock pin,
counted from the block's clock pin, and the mean arrival is that of the
registers that the port budgets count from (the sign-off's figure).

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 20 16 18

   * - clock
     - corner
     - insertion (ps)
     - mean arrival (ps)
     - skew (ps)
     - frequency
   * - ``core_clk``
     - SS / TT / FF
     - 254.2 / 194.7 / 161.7
     - 218.6 / 164.8 / 135.2
     - 44.3 / 36.7 / 33.3
     - 1,125 MHz
   * - ``rxa_clk``
     - SS / TT / FF
     - 165.6 / 125.6 / 102.7
     - 152.2 / 114.0 / 92.7
     - 13.4 / 12.3 / 11.4
     - 402.83 MHz
   * - ``rxb_clk``
     - SS / TT / FF
     - 201.2 / 153.9 / 128.0
     - 186.7 / 142.3 / 117.7
     - 13.7 / 10.8 / 10.5
     - 402.83 MHz
   * - ``rxr_clk``
     - SS / TT / FF
     - 177.0 / 132.7 / 107.7
     - 164.5 / 122.8 / 99.9
     - 12.1 / 8.9 / 7.6
     - 161.13 MHz
   * - ``ring_clk``
     - SS / TT / FF
     - 85.9 / 62.0 / 48.8
     - 77.5 / 56.2 / 44.8
     - 8.1 / 6.3 / 5.5
     - 100 MHz

The chip clock plan balances ``core_clk`` and ``ring_clk`` against these
insertions, because the stream and the ring count their budgets from the
block's mean register arrival. Each tree stays under 350 ps at every corner.

Each lane clock arrives with its lane's data. The PCS launches a lane's
inputs on the rising edge of the lane clock, and clock and data must be
routed together so that, at the block's pins, the data settles no later than
1,240 ps and changes no earlier than 60 ps after the clock edge at the
block's clock pin (3,100 ps and 0 ps for replay). The block's own tree is
inside these figures.

Port budgets
------------

Every input is driven by an RVT BUFx4 of the neighbor, clocks included, and
every output sees 3 fF, one buffer input and some 12 um of M4. The delays
below are the neighbor's share of the clock period, outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - functional mode, max / min
     - shift mode, max / min
   * - ``rxa_*``, ``rxb_*`` inputs
     - own lane
     - 1,240 / 60 ps after the clock pin
     - 1,240 / 60 ps after the mean arrival
   * - ``rxr_*`` inputs
     - ``rxr_clk``
     - 3,100 / 0 ps after the clock pin
     - 3,100 / 0 ps after the mean arrival
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - ``core_clk``
     - output 400 / 0 ps from the mean arrival
     - the same
   * - ``m_axis_tready``
     - ``core_clk``
     - input 400 / 0 ps after the mean arrival
     - the same
   * - ``ring_in_*``
     - ``ring_clk``
     - input 4,000 / 0 ps after the mean arrival
     - the same
   * - ``ring_out_*``
     - ``ring_clk``
     - output 4,000 / 0 ps from the mean arrival
     - the same
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 100 / 0 ps, idle
     - 2,000 / 0 ps from the mean arrival
   * - ``*_rst_n``
     - own domain
     - asynchronous, 800 ps to every register like a crossing
     - held deasserted
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1

In the shift mode every clock runs at 100 MHz. At a top level, the budgets
that count from the mean arrival count from the block's clock latency, which
the timing model gives (see Hand-off views).

Resets
------

Each reset pin is active low and may be asserted at any time without a
clock. Release is synchronized inside the block, so the resets need no order
between them. Edges below are rising edges of the domain's clock, counted from
the first one at which the pin is seen at its new level. A reset reaches its
domain's logic at the second edge after the pin falls and is released at the
fourth edge after it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - effect
     - first transfer accepted
   * - ``rxa_rst_n``, ``rxb_rst_n``, ``rxr_rst_n``
     - the lane's write side at once, its core side through a synchronizer;
       the lane's passed packet ends aborted
     - a block at the 12th lane edge after the pin rises, with ``core_clk``
       running and the core out of reset
   * - ``core_rst_n``
     - all three lanes, the merge, the message unit, the record buffer,
       counters and registers; SRAM contents are kept; ``m_axis_tvalid`` is
       low from the second core edge after the pin falls
     - ``m_axis_tready`` at the 5th core edge after the pin rises; a ring
       request whose first flit is at the 5th ring edge, or later; each lane
       by the 12th edge of its clock
   * - ``ring_rst_n``
     - the ring node and its forward buffer; an access in flight completes
       in the core and its response is dropped
     - a frame whose first flit is at the 5th ring edge after the pin rises

Before the core reset has acted after power-up (the first two core edges),
the stream port can show a random record with ``m_axis_tvalid`` high, and
the strategy engine must not take it (run r11). ``scan_en`` and
``scan_mode`` must be held low in functional use. While the chains shift,
every reset pin must be held deasserted, because ``scan_mode`` passes the raw
reset pins to the logic. The full rules are in Mouhoun-MDD ports and
registers, section Resets.

Scan
----

The eight chains are stitched by location, each in one clock domain. The
ASAP7 scan flop has only an inverted output, so a chain inverts at every flop
and at each inverter between flops. The order of each chain, from
``scan_in`` to ``scan_out``, is written by the stitching stage as
``scan_order.txt`` in the build folder, and the scan-shift check holds the
routed netlist to it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 20 26

   * - ports
     - clock
     - flops
     - scan_in to scan_out
     - shift
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 4,315
     - inverting
     - 100 MHz, ``scan_en`` and ``scan_mode`` at 1
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 4,315
     - inverting
     - the same
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 4,315
     - inverting
     - the same
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 4,313
     - inverting
     - the same
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``rxa_clk``
     - 628
     - true
     - the same
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``rxb_clk``
     - 628
     - true
     - the same
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``rxr_clk``
     - 628
     - true
     - the same
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 159
     - inverting
     - the same

Chain lengths and polarities are those of the scan-shift check of run r36,
which flushed every chain at each chain's own clock. The synchronizers'
``async_q`` flops stay off the chains.

Gray pointer buses
------------------

Each lane has two Gray pointer buses of four bits between its clock and
``core_clk``. Every bit must arrive in under 800 ps, and the bits of a bus
within 100 ps of each other. The figures below are at SS, from the Gray-bus
check of the routed design of run r36, which also reads TT and FF, where
every figure is smaller. ``gray_buses.txt`` in the hand-off set gives all
three corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bus
     - bits
     - slowest bit (ps)
     - spread (ps)
   * - lane A write pointer, ``rxa_clk`` to ``core_clk``
     - 4
     - 137.7
     - 11.5
   * - lane A read pointer, ``core_clk`` to ``rxa_clk``
     - 4
     - 133.1
     - 15.0
   * - lane B write pointer, ``rxb_clk`` to ``core_clk``
     - 4
     - 135.3
     - 5.4
   * - lane B read pointer, ``core_clk`` to ``rxb_clk``
     - 4
     - 132.7
     - 8.9
   * - replay write pointer, ``rxr_clk`` to ``core_clk``
     - 4
     - 149.1
     - 21.8
   * - replay read pointer, ``core_clk`` to ``rxr_clk``
     - 4
     - 111.4
     - 3.5

Supply and IR drop
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - layers
     - budget
   * - ``VDD``
     - M8 and M9 top straps
     - 2% of 0.70 V (14 mV) from the pins to the cells; 1.80% measured
   * - ``VSS``
     - M8 and M9 top straps
     - 2% of 0.70 V (14 mV); 1.70% measured

The measured drops are release 1.1's, from the sign-off's static analysis of
run r36 at the workload's power, with every M9 pin shape taken as an ideal
source. The drop of the chip grid up to the block's pins comes on top and
must be held within the chip's own limit less the block's 2%. On the workload run at 1.125 GHz
release 1.1's routed block takes 85.6 mW, of which 46.8 mW is in the SRAMs.

The worst point on both rails is the supply node of the template directory
SRAM (``u_msg.u_dir_ram``), the smallest macro, whose 1 mW enters the grid
through the M4 bars of a 14.6 by 6.0 um outline. The worst standard cell
drops 1.10% on VDD and 1.26% on VSS, the VDD cells beside that SRAM and the
VSS cells beside the staging SRAM at the north edge (release 1.1's node
voltages of run r36).

The 1.25 GHz grade
------------------

The grade drops into the slot of releases 1.0 and 1.1 without a change at
the top. Its outline, its pin coordinates and layers and its pin order are
release 1.0's. The grade's sign-off holds its ports, pins, pin order and
outline to release 1.0's routed database, and the pin check compares the
coordinates and layer of every pin with release 1.0's.

``make grade-views`` writes the same set of files as in section
Hand-off views from the grade's routed database into
``build/mdd_1250/views/``, and its manifest names release 1.2 and the grade.
The set is the grade's own. Its functional constraints come from the grade's
file (``constraints/mdd_1250_func.sdc``), with ``core_clk`` at 800 ps and
24 ps of setup uncertainty, and its shift constraints are those of releases
1.0 and 1.1. Its timing models, LEF, GDS, netlist and SPEF come from the
grade's own cells, trees and parasitics, so they must not be mixed with
release 1.1's.

The top must run ``core_clk`` at 800 ps for this grade. Every port budget of
section Port budgets stays as it is, the output stream's 400 ps included, as
do the lane clocks, the ring clock and the shift mode. The block's share of
the IR drop stays 2% of 0.70 V on each rail. The grade's static drop was
expected near 2.0%, because its current grows with the clock, and the SRAM
powers that the drop is computed with are scaled in the same way (Mouhoun-MDD
specification, section The 1.25 GHz grade); the grade's own supply straps
around the template directory SRAM bring it to 1.362% (r36). Those straps
lie inside the block, under its M8 and M9 pins, which keep release 1.0's
shapes.

The figures below are the grade's own, on its layout of run r36 (routed DEF
0904bf4f..., with the template directory SRAM's straps), from the sign-off,
the clock-tree and Gray-bus checks and the read-back of that run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.2 (r36)
   * - ``core_clk`` insertion and skew at SS, TT and FF
     - 246.8, 189.5 and 157.8 ps; 35.6, 30.5 and 28.0 ps
   * - lane and ring clock insertion at SS
     - ``rxa_clk`` 161.5 ps, ``rxb_clk`` 187.3 ps, ``rxr_clk`` 158.7 ps,
       ``ring_clk`` 89.2 ps
   * - slowest Gray pointer bit and widest spread at SS
     - 135.1 ps and 15.2 ps (``gray_buses.txt`` in the set)
   * - scan chains
     - four of 4,313 to 4,315 flops on ``core_clk``, 628 on each lane clock
       and 159 on ``ring_clk``, ordered by clock leaf (``scan_order.txt`` in
       the build folder)
   * - port slacks at SS
     - the stream's outputs +62.4 ps (``m_axis_tvalid``);
       ``m_axis_tready`` +28.4 ps (flat timing of the read-back)
   * - static IR drop and power on the workload
     - 1.274% on VDD at the template directory SRAM's supply node and
       1.362% on VSS at the staging SRAM's; 1.211% and 1.292% at the worst
       standard cell; 94.3 mW at 1.25 GHz (estimates). Before the straps
       (r20, r21): 1.989% and 1.880% at the template directory SRAM

Release 1.3
-----------

Release 1.3 drops into the same slot as releases 1.0 to 1.2, with the same
outline, pin shapes, layers and order, the same clocks at 1.125 GHz, the
same port budgets and the same constraints. It draws 47.80 mW on the
workload run against release 1.1's 85.65 mW (r36), so the chip's supply and
thermal budgets for the slot can be cut by 37.8 mW where release 1.3 is
fitted.

``make lp-views`` writes its hand-off set into ``build/mdd_lp/views/``, with
a manifest that names release 1.3. The set is its own: the timing models
carry release 1.3's clock-gate levels, so the block's clock insertion is
about 60 ps longer than release 1.1's, and a top balanced to release 1.1's
views must be balanced again to these.

The timing models of the set read back within 17.9, 14.9 and 14.6 ps of flat
timing at SS, TT and FF on the layout of run r37, against the 10 ps that the
read-back allows (r36's layout: 6.4, 10.6 and 12.7 ps); they were not read
back on a later layout. The largest differences are on the setup of
``m_axis_tready``, where the SS model is pessimistic by 17.9 ps, and of the
stream's outputs, where it is optimistic by 17.4 ps. A model written by
OpenROAD instead was 49.6 ps off on the layout of run r32 and was not used.
Until the cause is found, a top should time this block flat, with its netlist
and SPEF, at the stream's interface.

The gates are held open in the shift mode by ``scan_en``, so scan works as
in the other releases, with four chains on ``core_clk`` and one on each of
the other clocks, ordered by clock leaf. A tester that stops ``core_clk``
between capture and shift needs nothing new. A memory test of the SRAMs
sees their clocks only when the chip enable is high, which is how the
macros use the clock in any case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.3 (r36)
   * - power on the workload, TT
     - 47.80 mW: clock network 5.85, sequential cells 12.47,
       combinational cells 3.74, SRAMs 25.75 (21.50 of it the limits'
       static figures); leakage 1.07
   * - ``core_clk`` insertion and skew at SS, TT and FF
     - 315.7, 240.7 and 199.3 ps; 59.7, 48.0 and 42.7 ps
   * - lane and ring clock insertion at SS
     - ``rxa_clk`` 226.7 ps, ``rxb_clk`` 257.7 ps, ``rxr_clk`` 221.1 ps,
       ``ring_clk`` 90.3 ps
   * - slowest Gray pointer bit and widest spread at SS
     - 144.2 ps and 18.2 ps (``gray_buses.txt`` in the set)
   * - port slacks at SS
     - the stream's outputs +150.1 ps (``m_axis_tvalid``);
       ``m_axis_tready`` +45.0 ps (flow's timer, r36)
   * - static IR drop
     - 0.735% on VDD and 0.857% on VSS, both at a core clock buffer
       between the first two gap SRAMs (``clkbuf_6_14__f_core_clk``)

What rests on the SRAMs' typical views
--------------------------------------

The kit gives each SRAM one typical timing view and no layout. The block's
timing derates the SRAMs by 10% either way, so every slack on a path through
an SRAM pin is an estimate. Their power comes from the Liberty views and the
limits' figures (2.5, 4.0 and 1.0 mW for the three kinds), so the power and
the IR drop are estimates too. In the GDS each SRAM is an empty cell with its
LEF outline on the cell-boundary layer, and DRC and LVS read it as a black
box with its LEF pins.

What the sign-off does not check
--------------------------------

- DRC runs the flow's KLayout deck, as the kit has no sign-off deck, on 88 of
  the die's 437 windows of 10 um, and the rules that stock blocks also break
  are not judged (13 rules for release 1.1, 15 for the grade and 14 for
  release 1.3 in run r36).
- LVS traces the GDS's metal and vias to every pin. No device is extracted,
  since the kit has no LVS deck.
- The SRAMs are black boxes in DRC and LVS, and their timing and power rest
  on typical-only views.
- Power leaves out glitches, since the activity comes from a simulation
  without cell delays.
- Crossings are checked for structure only. Gray coding, pulse widths and the
  stability of the held words rest on the testbench and the Gray-bus check.
- Equivalence is compared with ``scan_en`` at 0, without the scan outputs.
