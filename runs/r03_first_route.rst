r03: first routed layout, and the reset pins
============================================

The placed design of r02 was taken through the clock trees, routing,
extraction and the GDS merge (commit 52b1d56 holds the stage scripts).

The first routed run closed setup at -265.8 ps on core_clk, TNS -38.5 ns. The
worst path ran from ``core_rst_n`` to ``u_lane_a.lane_rst_q``::

    core_rst_n (in)                      102.4
    hold20709/Y (BUFx4_ASAP7_75t_R)      136.4
    ... 38 more hold and rebuffer cells ...
    _105740_/Y (OA222x2_ASAP7_75t_L)     487.1
    ...
    u_lane_a.lane_rst_q/D               1302.1   required 1036.3   slack -265.8

Synthesis folds each reset synchronizer's scan_mode bypass (the raw pin in
scan mode) into complex gates that the case analysis does not cut, so the pin
reaches registers as data. It had an input delay of 0 to 100 ps on its own
clock, and hold repair in the shift mode padded every such path with chains of
buffers until it met the propagated clock's 190 ps of insertion, at the cost
of setup in the functional mode.

A reset pin is asynchronous to every clock, so its paths to registers are now
bounded at 800 ps ignoring clock latency, like every crossing, with no hold
check (the release is resynchronized in each domain). Paths from a pin to an
output port keep the port's budget.

=====================  ===========  ===========
figure                 before       after
=====================  ===========  ===========
placed WNS, core_clk   +18.3 ps     +6.0 ps
routed WNS, SS         -265.8 ps    -10.4 ps
routed TNS, SS         -38,516 ps   -110.6 ps
routed hold, FF        +10.1 ps     +9.7 ps
router violations      0            0
=====================  ===========  ===========

The remaining setup misses are the merge's staged-replay select into the park
head (``u_merge.staged_first`` to ``u_merge.park_head_q``, -10.4 ps). The core
tree has 198.5 to 275.1 ps of insertion at SS and 77 ps of skew, the largest
arrival at an SRAM clock pin; the lane trees 140 to 196 ps and the ring tree
69 to 83 ps.

.. image:: r03_routed.png
