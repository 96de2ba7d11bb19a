r34: the template directory SRAM's supply current in the grade
==============================================================

``flow/pdn.tcl`` and r28's record say that the grade's template directory
SRAM (``u_msg.u_dir_ram.u_macro``) draws some 6.6 mA. Its static power in
the limits is 1.111 mW, about 1.6 mA at 0.70 V, so the figure was traced to
the sign-off's current table.

Command, in the working tree at commit 4ff4e1d, on the grade's released
layout (routed DEF 10762060..., r28's)::

    signoff run signoff/mdd_1250.toml --only power,ir --out build/signoff/grade_ir

::

    PASS  power        7 of 7 items passed, 1039 s
    PASS  ir           2 of 2 items passed, 1318 s
    figures: power_mw=94.219

``ir/VDD.current.csv`` gives each segment of the grid with its current. The
112 vias from M5 to M4 inside the macro's outline (136.08 to 150.71 um by
86.40 to 92.40 um) carry 6.575 mA together, and the vias from M6 to M5 and
from M7 to M6 in the same outline 3.22 and 2.04 mA of it on their way down.
The power behind it is the macro's clock pin, which its Liberty view charges
1.345 pJ at each edge (3.36 mW at 1.25 GHz), the limits' 1.111 mW and
0.129 mW of leakage: 4.60 mW, or 6.57 mA at 0.70 V. The figure of 6.6 mA
stands; the clock pin's power, not the static figure, is most of it.

In release 1.3 the same macro's clock is gated by its chip enable, and its
Liberty power on the workload falls from 3.03 to 0.01 mW (r32).
