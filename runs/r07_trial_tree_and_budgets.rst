r07: SRAM clock buffers, port budgets and the ECO stage on a trial routing
==========================================================================

The RTL of commit 94e952a, unchanged since r06, was taken to GDS in a trial
build folder with three changes: the reset pins and scan ports timed against
the mean register clock arrival (commit fe76205), the shift mode's lane inputs
judged against the clock pin (4ff7665), and a clock buffer of its own for each
SRAM (63f866e). Sign-off ran its timing groups on that layout, and a forced
round of the new ECO stage ran on a copy of its routed database.

Clock tree
----------

In r06 the SRAM clock pins hung on the nearest register leaf net. Three of
them, with some 90 um of wire, shared ``clknet_leaf_222_core_clk``, and the
replay staging SRAM became the latest core sink. A first try gave each SRAM a
BUFx4 fed from the leaf buffer's input net, which still left the pin 86 ps
behind its buffer (slew 85 ps on 25 fF at SS). A BUFx12f took it to the
leaves' level::

    clock of u_merge.u_stage_ram.u_macro from clknet_5_21__f_core_clk by
      clkbuf_sram_u_merge_u_stage_ram_u_macro, whose net's nearest leaf buffer
      clkbuf_leaf_222_core_clk is 54.6 um away

=====================  ===========  ===================  ===================
figure (own check)     r06          r07, BUFx4           r07, BUFx12f
=====================  ===========  ===================  ===================
core_clk skew, SS      81.8 ps      66.7 ps              38.5 ps
core_clk skew, TT      67.9 ps      52.3 ps              33.3 ps
core_clk skew, FF      60.3 ps      44.4 ps              30.7 ps
core_clk insertion SS  289.6 ps     277.7 ps             250.5 ps
=====================  ===========  ===================  ===================

Flow report of the BUFx12f layout, extracted at SS and FF::

    worst slack max 17.67
    worst slack min 8.90
    shift mode
    worst slack min 8.18

Sign-off timing groups
----------------------

``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions
-D build=build/r07``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 44 items passed
          fail setup/shift/SS: -0.246 ns (at least 0), core_rst_n to
               u_merge.next_seq_q[11]$_DFFE_PP_/D; 2025 of 39262 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       34 of 36 items passed   (only the stale pending rows)
    FAIL  sdc          26 of 30 items passed   (only the stale pending rows)

The shift-mode hold miss of r06 (core_rst_n to ``m_axis_tvalid``), the clock
slew at TT and the four port-budget items pass. The new miss comes from the
reset pin's reference: timed from the mean arrival, its input carries the
reference register's 239 ps of clock latency into the 800 ps bound that the
shift mode places on the scan_mode bypass, and the bypass itself spreads the
pin to some 2,000 core registers in about 690 ps. The tester holds the resets
deasserted while it shifts, so the shift mode now sets them to 1 by case
analysis (commit 02851ce), and the path carries no edge there.

ECO stage
---------

On this layout every slack is over the stage's margins of 5 ps, so it passes
the database unchanged. To run its repair branch once, it ran on a copy of
the routed database with ``ECO_SETUP_MARGIN=30`` and ``ECO_HOLD_MARGIN=12``:
79 and 98 cells resized, 1,466 hold buffers inserted, 3,287 nets of changed
cells of which 363 had wires to remove, and the incremental detailed route
ended with 0 violations in a few seconds.

=====================  ===========  ===========
figure (flow, extr.)   routed       after ECO
=====================  ===========  ===========
setup WNS, SS          +17.67 ps    +26.97 ps
hold WNS, FF           +8.90 ps     +15.58 ps
=====================  ===========  ===========

The ECO database was not signed off; it served only to run the stage.

Gate-level simulation
---------------------

``signoff run --only gatesim`` on the netlists of r06 (synthesized and
routed) passed 24 of 24 items from three random starts and all ones, so the
mismatch seen in r04 does not recur with the testbench that waits for the
first reset. Its cause was not diagnosed further.

Not run on this layout: the function, layout, DRC, LVS, power and IR checks.
