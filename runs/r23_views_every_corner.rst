r23: timing models read back at every corner
============================================

Commit 3bb3e95. ``scripts/read_views`` on the hand-off sets of release 1.0
(``build/mdd``), release 1.1 (``build/mdd_eco``) and the 1.25 GHz grade
(``build/mdd_1250``, with its own functional constraints), the layouts of
r13, r15 and r20, which r21 rebuilt byte for byte. No layout or view was
rebuilt. Each read took about 3.5 minutes on eight single-thread sessions.

Why
---

The read-back timed only the SS model at a top level. A block's fast model
written in a session that also holds the slow libraries takes the slow
clock-to-output and shows the top more hold margin than the block has. The
flow writes each corner's model in a session of its own, but nothing read the
TT and FF models back. Each model is now timed at a top level against flat
timing of the routed netlist, with its parasitics, at the model's own corner,
and every port group's worst setup and hold slack must agree within 10 ps, as
at SS. The hand-off SDC is still compared at SS, where its budgets were
resolved.

Results
-------

=============================  ==============  ==============  ==============
largest model - flat (ps)      release 1.0     release 1.1     release 1.2
=============================  ==============  ==============  ==============
SS                             5.8             5.5             7.7
TT                             8.3             8.3             6.1
FF                             7.8             6.3             7.0
=============================  ==============  ==============  ==============

Every line passed on all three sets (``read views: all met``). The largest
differences are on setup rows. On the hold rows at FF the model reads at most
4.4 ps more margin than flat timing (release 1.0's and 1.1's replay inputs,
51.0 against 46.6 ps), and 2.2 ps in the grade (``m_axis_tready``, 27.6
against 25.4 ps). Release 1.0 at FF::

    FF  group            check      model      flat  difference
    FF  replay inputs    hold        51.0      46.6         4.4
    FF  m_axis_tready    hold        28.2      25.9         2.4
    FF  scan inputs      hold        13.9      13.5         0.4
    pass  FF model port timing     largest difference from flat timing at FF 7.8 ps, limit 10

Seen failing
------------

In a copy of release 1.0's set whose FF model was the SS model renamed, the
FF comparison failed, and every hold row read far more margin than flat
timing::

    FF  lane A inputs    hold        82.0      47.3        34.6
    FF  replay inputs    hold       143.8      46.6        97.2
    FAIL  FF model port timing     largest difference from flat timing at FF 453.0 ps, limit 10
    read views: 1 missed

Not checked: the models at a real top level with its own clock tree, and
hold at the block's ports in a top that times the block flat, where hold
inside a block can read a few picoseconds worse than alone.
