r05: crossings and reset-pin constraints after the first sign-off
=================================================================

The RTL of commit 94e952a (reset pins gated on a kept net in each reset
synchronizer, the ring's request fields loaded with the request) was taken
through the flow to detailed placement, and the sign-off's crossing check ran
on that placed layout::

    PASS  crossings    11 of 11 items passed, 678 s
          note: listed with a reason, and not verified: other/core_rst_n

Against r04 (9 of 11), both failing items pass. The check has not yet run on a
routed layout of this RTL.

The early sign-off of CI then failed on the reset pins::

    FAIL  constrained  18 of 19 items passed
          fail port_hold: 2 ports are timed against a clock for setup, with hold cut
               (give an asynchronous one a set_max_delay): core_rst_n, ring_rst_n

The hold check had been cut on every path from a reset pin, also on the paths
to ``m_axis_tvalid`` and ``ring_out_valid``, which are held low in reset and
keep the ports' budgets. The hold cut now covers only the paths to registers,
as the maximum delay does.

=====================  ===========  ===========
figure                 r04 layout   r05 placed
=====================  ===========  ===========
crossings items        9 of 11      11 of 11
placed WNS, core_clk   +6.0 ps      +30.9 ps
placed hold            +39.2 ps     +31.9 ps
=====================  ===========  ===========

Not run: clock trees, routing and the whole sign-off on this RTL.
