r16: the read-back's reference registers
========================================

r12 left one miss in ``make read-views``: the hand-off SDC's port slacks stood
0.6 to 0.7 ps off the source constraints' in 6 of 18 port groups (limit
0.5 ps), because the views session and the read-back's flat session picked
different registers for each clock's mean arrival. The cause was traced on a
copy of release 1.0's layout (the routed database of r13 and r14) and fixed
in ``scripts/read_views`` at commit 270086c.

Cause
-----

The budgets that count from the mean clock arrival name one register for
each clock, the one whose midpoint between early and late arrival lies
nearest the mean. The views session resolves the constraints in the router's
timer, and the flat session in the standalone timer, on the same netlist,
parasitics and libraries. The two timers calculate the clock nets' delays a
little differently: at ``clkbuf_0_core_clk`` the effective load is 7.9612 fF
in the router and 7.9375 fF in the standalone timer, from the same pi model.
Over the 17,269 ``core_clk`` clock pins their midpoints lie -0.081 to
+0.133 ps apart, while 90 to 113 registers lie within 0.02 ps of the mean. So
each session found its own register:

=========================================  ==========================  ==========================
register                                   router (mean 215.0149 ps)   read-back (mean 215.0661 ps)
=========================================  ==========================  ==========================
``u_msg.issue_pair_q[481]``                197.287 / 232.743, rank 1   197.324 / 232.783, rank 59
``g_field[0].u_field.placed_data[60]``     196.563 / 233.437, rank 85  196.656 / 233.476, rank 1
=========================================  ==========================  ==========================

The budgets count from the register's early arrival (hold) or late arrival
(setup), and these two registers differ by 0.668 and 0.693 ps there, which
is the miss. Loading the SLVT libraries or not, reading the netlist from the
database or from Verilog, and the order of the reads changed no arrival by
more than 0.1 fs. No delay calculator of the standalone timer reproduced the
router's figures.

Fix
---

The flat session now counts the source constraints' budgets from the
register that the hand-off SDC names for each clock, and a new item checks
that this register lies within 0.5 ps of the flat timing's mean arrival. The
register is chosen once, when the views are written, and carried as data. On
a hand-off SDC edited to name ``u_record.buffer_data_q[577]`` for
``core_clk``, the new item failed::

    FAIL  hand-off references  ... core_clk register u_record.buffer_data_q[577]$_DFFE_PP_/CLK -3.82 ps from the mean

Results
-------

On release 1.0's layout::

    pass  hand-off references      5 clocks, largest offset from the flat mean arrival 0.013 ps, limit 0.5
    pass  hand-off SDC timing      0 of 18 group slacks more than 0.5 ps from the source constraints'
    pass  model port timing        largest difference from flat timing 5.8 ps, limit 10
    read views: all met

=======================================  ===============  ==============
hand-off slack less source slack (ps)    before           after
=======================================  ===============  ==============
``m_axis`` outputs, setup / hold         -0.69 / -0.66    0.00 / 0.00
``m_axis_tready``                        +0.69 / +0.67    0.00 / 0.00
scan inputs, setup                       +0.70            0.00
scan outputs                             -0.69 / -0.67    0.00 / 0.00
ring inputs and outputs                  0.09 and less    0.00 / 0.00
=======================================  ===============  ==============

The ``read-views`` row of ``signoff/pending`` was removed.

Not checked: a top level that resolves the source constraints in its own
timer can still land up to 0.7 ps from the hand-off's budgets, since the
choice among registers so close to the mean is the timer's. Only the
functional mode's hand-off SDC is compared with flat timing; the shift
mode's names the same registers.
