r12: hand-off views read back
=============================

The hand-off set was completed and each view read once in the tool that will
use it. The views came from a rebuild of the routed layout in a build folder
of its own, at commit c8d6dfd (``make flow-final``, ``make views RUN=trial``,
``make read-views`` and ``make pins``). The rebuild's placed and routed DEFs
are byte for byte those of r09, because the fixed outline equals r09's and
the stitch stage's new order file changes no database.

Hand-off set
------------

``make views`` now also copies the routed DEF and database, the pin order and
the Gray-bus figures into ``build/mdd/views/``, and writes a manifest of
every file with its size, contents and SHA-256 digest, the commit and the
run::

    mdd hand-off views
    commit  c8d6dfde64823432a73b76b9a607ad9f0521f342
    run     trial
    manifest: 13 files

Pins against the neighbors' port lists
--------------------------------------

``make pins`` holds every signal pin of the abstract and of the routed DEF to
the pin-order file for its edge, its place in the order from the north and
its layer (M4 and M6 by turns from the north), and the abstract's pin shapes
to the DEF's. On the views above it passed all 19 items (514 west and 56 east
pins). On copies of the LEF and DEF with ``rxr_data[63]`` and
``m_axis_tvalid`` swapped, at the boundary between the PCS's and the strategy
engine's lists, it failed::

    FAIL  abstract west order    514 placed, 514 listed, 0 at the same height, first difference
          at pin 207 from the north (m_axis_tvalid placed, rxr_data[63] listed)
    FAIL  abstract west layers   512 of 514 on M4 and M6 by turns from the north, first miss
          rxr_data[63] on M6, listed 207
    FAIL  DEF west order         (the same on the DEF)
    FAIL  DEF west layers        (the same on the DEF)
    pins: 4 missed

With the LEF missing it stops with ``pins: cannot run`` (exit 2).

Read-back
---------

``make read-views`` gave 1 miss. Its first run, on the views of r09, gave 9,
and two changes followed.

================================  ==========================================  ==========================
view and reader                   result                                      before the fixes
================================  ==========================================  ==========================
GDS in KLayout                    top cell ``mdd``, outline equal to the      the eight SRAM cells were
                                  die, routing, pin and die layers; all       empty, with no outline
                                  eight SRAMs at their DEF places, unturned,
                                  with their LEF outlines
LEF and SS Liberty in a timer     570 signal pins in both, same names and     the same
                                  directions; port-group slacks within
                                  6.9 ps of flat timing (limit 10)
``mdd_func.sdc`` on the routed    0 warnings, 0 unmatched objects             the same
netlist
``mdd_shift.sdc`` on the routed   0 warnings, 0 unmatched objects             the same
netlist
hand-off SDC against the source   6 of 18 group slacks 0.6 to 0.7 ps apart    6 of 18, 1.9 to 2.7 ps
constraints (limit 0.5 ps)        (a miss)                                    apart
================================  ==========================================  ==========================

The kit has no layout for its SRAMs, so the GDS merge left their cells empty.
The GDS step now draws each empty macro cell's LEF outline on the
cell-boundary layer (100/0), as every kit cell carries one.

The hand-off SDC names one register for each clock as the reference of the
budgets that count from the mean clock arrival. It was picked without the
routed parasitics, which moved the mean ``core_clk`` arrival from 140.9 ps to
221.8 ps, so the hand-off SDC's port slacks stood up to 2.7 ps off. The
constraints session now reads the SPEF first. The 0.6 to 0.7 ps that remain
come from the choice of register. For ``core_clk`` the views session picked
``u_record.buffer_data_q[577]`` and the read-back's flat session, a timer
with its own library set, ``u_msg.message_pair_q[18]``. Why the two picks
differ was not traced, and the miss was left standing.

The block's timing model against flat timing, worst slack of each port group
at SS in picoseconds::

    group            check      model      flat  difference
    lane A inputs    setup     1016.4    1016.1         0.3
    lane B inputs    hold        72.7      65.9         6.9
    replay inputs    setup     2565.2    2571.6        -6.4
    m_axis outputs   setup      162.9     160.7         2.3
    m_axis_tready    setup       41.9      48.4        -6.5
    scan inputs      setup      484.9     490.9        -6.1
    scan inputs      hold        32.1      25.8         6.3

The lane and replay differences come from the input nets: flat timing sees
the neighbor's BUFx4 drive a routed RC net (39.5 ps and up to 92 ps of slew
on ``rxb_data[31]``), and the model a lumped pin load (30.5 ps and 63 ps).
The ``core_clk`` groups differ because the model's ``core_clk`` latency at
the top stands 3.8 ps (early) and 6.0 ps (late) above the flat reference
register, which was not traced further. At the top the model's budgets that
count from the mean arrival were counted from its clock latency, as the
integration notes say.

The SDC reader was seen to fail once on a copy with one reference pin and
one port renamed::

    FAIL  mdd_func.sdc   1 warnings, 1 about unmatched objects (first: mdd_func.sdc line 34,
          pin 'u_ring.buffer_q[99]$_DFFE_PP_/CLK' not found.)
    FAIL  mdd_shift.sdc  3 warnings, 3 about unmatched objects (first: mdd_shift.sdc line 484,
          port 'scan_in[9]' not found.)

Not checked
-----------

- The TT and FF models were not read back, only the SS one.
- The reset pins' budgets, which the block's constraints give as exceptions
  on internal objects, are not compared at the top.
- The GDS was not read by a DRC deck in this run; the whole sign-off of r13
  reads it.
- The database was not opened by anything but the router that wrote it.
