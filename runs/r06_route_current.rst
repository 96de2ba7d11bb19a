r06: routed layout of the current RTL
=====================================

After r05 the whole flow ran again to GDS on the RTL and constraints of
commit bd6cc8c, with the shift-mode hold repair pass dropped from the tree and
global-route stages (commit fa2370d). Sign-off's crossings check, and the
project's clock-tree and Gray-bus checks, ran on the routed design; a whole
sign-off did not run again.

Flow report at SS and FF (extracted)::

    worst slack max 17.57      (u_msg.walk_groups_q[0] to u_msg.header_step_q[8])
    worst slack min 9.57
    tns max 0.00
    router violations 0

Sign-off (crossings, slack and electrical only)::

    PASS  crossings    11 of 11 items passed, 576 s
    FAIL  electrical   13 of 15 items passed
          fail pending/slew/func/SS: nothing fails under the pending row mdd:electrical:slew/func/SS: remove the row
    FAIL  slack        40 of 43 items passed
          fail output_hold/shift/TT: -0.01322 ns, core_rst_n to m_axis_tvalid
          fail output_hold/shift/FF: -0.022861 ns, core_rst_n to m_axis_tvalid
          fail pending/setup/func/SS: nothing fails under the pending row mdd:slack:setup/func/SS: remove the row

Setup at SS and the slew limits now pass in sign-off, so their pending rows
were removed. Hold in the shift mode misses on the one path from
``core_rst_n`` through the scan_mode bypass to ``m_axis_tvalid``, which keeps
the port's hold check; the shift-mode hold pass that padded it was dropped
from the flow in this run.

Own checks::

    FAIL  core_clk  SS  insertion  289.6 ps, limit 350   skew  81.8 ps, limit 80
    pass  core_clk  TT  insertion  225.5 ps, limit 350   skew  67.9 ps, limit 80
    pass  core_clk  FF  insertion  191.1 ps, limit 350   skew  60.3 ps, limit 80
    gray buses: all met (slowest bit 138.4 ps, widest spread 13.7 ps)

======================  ===========  ===========
figure                  r04          r06
======================  ===========  ===========
setup WNS, SS (flow)    -10.4 ps     +17.6 ps
hold WNS, FF (flow)     +9.7 ps      +9.6 ps
crossings               9 of 11      11 of 11
core_clk skew, SS       52.9 ps      81.8 ps
core_clk insertion, SS  262.0 ps     289.6 ps
======================  ===========  ===========

Setup closes in the flow's own extraction without the shift hold pass, but the
core tree's spread at SS grew past the 80 ps target. The latest core sink is
the replay staging SRAM's clock pin (304 ps with derates), which the tree
stage hangs on the nearest register leaf after the tree is built; the next
tree run should balance the SRAM pins (a leaf chosen by latency rather than by
distance, or the SRAMs on a tree level of their own) before the timing repair.

The routed picture of this run is r06_routed.png; the README shows it.
