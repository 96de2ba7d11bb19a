r32: release 1.3 signed off and recorded
========================================

The layout of r31's second try (routed DEF 70f56e83..., synthesized netlist
9f74964c...) went through the whole sign-off with ``--record``, and then
through every own check of release 1.3.

Commands
--------

In the project's working tree: the sign-off at commit 8a0fc60 and the own
checks at commit 5898a0d. The layout's sources are those of commit 8ec6464;
the commits since change checks, scripts and documents only::

    signoff run signoff/mdd_lp.toml --record --out build/signoff/mdd_lp
    make -k lp-own-checks lp-read-views
    make lp-path-classes
    scripts/bench_clocks netlist-seeds lp/design.json build/mdd_lp 0.88889 1 4
    scripts/power_by_unit build/mdd_lp/final.v build/signoff/mdd_lp/power/instances.tsv

``runs/r32_routed.png`` is the flow's picture of the routed layout
(``flow/final_picture.tcl``), scaled to 500 pixels wide with ImageMagick.

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 1700 s
            note: survivor 91 (control): mdd_lane_eb.sv:113: '!full' stuck at 1 in 'in_valid_q && !full', in the logic of u_lane_a.mem_q
    PASS  power        7 of 7 items passed, 1763 s
    PASS  ir           2 of 2 items passed, 1925 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=47.744 period_ns=0.88889 setup_slack_ns=0.019171 hold_slack_ns=0.010983 ...
    SIGNOFF PASS mdd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage 97.9% of lines and 96.7% of branches; mutants 30 of 30 and 19 of 20
in control logic; gate-level runs 24 of 24 on the synthesized and the final
netlist; equivalence and the RTL check pass, the latter with 96 of 58,975
compare points (the header stages' CRC registers) on 20,000 random cycles, as
for the other releases.

The one surviving mutant holds ``!full`` at 1 in the write condition of an
elastic-buffer entry, so that a word arriving at a full buffer overwrites the
oldest unread word. The bench's loss run ends such frames as truncated and
never reads the overwritten word. ``scripts/lane_overflow_sim`` (commit
after this run) fills a buffer past full, reads it out and checks the nine
words it held and the loss flag on the next word; it passes on releases 1.1
and 1.3 and fails on a scratch copy with the mutant (read 2 gave the
fifteenth word).

======================================  ==========  =======================
figure                                  limit       release 1.3 (r32)
======================================  ==========  =======================
power on the workload                   <= 70.0 mW  47.74 mW
setup, func, SS                         >= 0        +19.2 ps (cutover loop)
hold, FF                                >= 0        +11.0 ps (scan link)
setup, shift, SS                        >= 0        +81.5 ps
stream outputs, SS                      >= 0        +187.8 ps
clock-pin slew, TT                      <= 60 ps    33.2 ps
core registers at ports, spread, SS     <= 44.4 ps  14.3 ps
static drop VDD, VSS                    2%          0.745%, 0.685%
die area                                <= 40,400   40,370 um2
======================================  ==========  =======================

The drop fell from release 1.1's 1.79% with the current: its worst point is
now beside a core clock leaf buffer, no longer at the template directory
SRAM.

Power
-----

==========================================  ==========  ==========
group, mW                                   release     release
                                            1.1 (r31)   1.3 (r32)
==========================================  ==========  ==========
clock network                               10.30       5.86
sequential cells                            24.51       12.45
combinational cells                         3.60        3.67
macros (Liberty and the limits' 21.50)      46.77       25.75
total                                       85.18       47.74
leakage, included above                     1.06        1.07
==========================================  ==========  ==========

By unit (``scripts/power_by_unit``), mW: ``u_msg`` 9.73 to 4.66,
``u_record`` 4.22 to 0.82, the six extractors 4.04 to 2.03, the lane front
ends 1.65 to 1.01, ``u_regs`` 0.97 to 0.09, the clock tree 10.30 to 5.80 with
0.07 in the 78 gates, the SRAMs 25.27 to 4.25. The merge unit (4.15 and 4.13) and the
header stages (3.25 and 3.29) have no gates but their SRAMs', and stay.

Own checks
----------

Every own check passed (``make -k lp-own-checks lp-read-views``) but three
items of the views' read-back::

    scan_shift_sim: build/mdd_lp/final.v, 25 passed, 0 failed
    xprop_sim: 7 passed, 0 failed          (78 of 78 gates known after reset)
    regs_clear: pass
    latency_sim: 12 runs, 0 records over 15 core cycles
    clock trees: all met                   (78 gates, none missed)
    gray buses: all met                    (slowest bit 138.5 ps, widest spread 21.8 ps, SS)
    targets: all met                       (SLVT 0.0%, LVT 21.1%)
    pins: all met                          (slot outline and 570 pins equal to release 1.0's)
    bench_clocks start-states lp/design.json at 0.88889 ns: 252 of 252 runs pass
    compare_beats: 240 of 240 runs equal, 0 bench runs failing
    gate_mutants: 3 of 3 mutants fail the comparison
    bench_clocks netlist-seeds lp/design.json on build/mdd_lp/final.v at 0.88889 ns: 60 of 60 runs pass, seeds 1 to 4 and each run's own
    FAIL  SS model port timing     largest difference from flat timing at SS 17.0 ps, limit 10
    FAIL  TT model port timing     largest difference from flat timing at TT 17.6 ps, limit 10
    FAIL  FF model port timing     largest difference from flat timing at FF 17.3 ps, limit 10
    read views: 3 missed

The read-back's LEF, GDS, SDC and pin items pass. The timing models differ
from flat timing by up to 17.6 ps, at the ports whose registers sit behind
clock gates: at SS the stream's outputs +16.7 ps (model optimistic),
``m_axis_tready`` -17.0 ps, the scan ports +16.1 and -16.7 ps, lanes A and
replay -9.7 and -9.5 ps, the ring's ports 5.7 ps at most. Release 1.1's
models were within 8.3 ps. A model of the SS corner written by OpenROAD
from the routed DEF was tried in a scratch copy of the set and was 49.6 ps
off, so the set keeps the flow's. The cause is open.

Clock trees at SS: ``core_clk`` 316.5 ps of insertion and 64.1 ps of skew
(TT 243.3 and 53.6, FF 201.9 and 47.7), ``rxa_clk`` 276.7 and 36.6,
``rxb_clk`` 244.5 and 24.1, ``rxr_clk`` 225.6 and 27.7, ``ring_clk`` 81.4
and 8.1. The gates drive 32 to 1,734 flops or one macro; the latest gated
arrival is 298.8 ps (the fourth gap SRAM).

Worst endpoints (``make lp-path-classes``, the flow's timer on the routed
layout, a few ps below the sign-off's):

::

    five worst setup endpoints (final, slow corner)
    cutover      15.1 ps  u_merge.staged_first[1] -> u_merge.park_head_q[3]/D
    cutover      15.6 ps  u_merge.staged_first[1] -> u_merge.park_head_q[11]/D
    cutover      15.7 ps  u_merge.staged_first[1] -> u_merge.park_head_q[10]/D
    cutover      16.3 ps  u_merge.staged_first[1] -> u_merge.park_head_q[8]/D
    cutover      17.2 ps  u_merge.staged_first[1] -> u_merge.park_head_q[1]/D
    five worst hold endpoints (final, fast corner)
    scan_link    11.1 ps  g_field[0].u_field.placed_data[55] -> placed_data[52]/SI
    scan_link    12.5 ps  u_core_rst.hold_q[1] -> u_hdr_b.phase_q/SI
    scan_link    12.8 ps  u_record.m_axis_tdata[151] -> m_axis_tdata[228]/SI
    other        12.9 ps  u_core_rst.async_q[0] -> u_core_rst.async_q[1]/D
    scan_link    12.9 ps  u_hdr_a.word_data_q[46] -> u_lane_a.rd_entry_q[55]/SI
    five worst gate-enable endpoints (final, slow corner)
    gate_enable  60.4 ps  u_merge.staged_first[1] -> u_merge.u_gap_ram0.u_gate.u_icg/ENA
    gate_enable  61.9 ps  u_merge.staged_first[1] -> u_merge.u_gap_ram1.u_gate.u_icg/ENA
    gate_enable  64.1 ps  u_msg.lookup_tag_q[2] -> u_msg.u_dir_ram.u_gate.u_icg/ENA
    gate_enable  67.1 ps  u_merge.staged_first[1] -> u_merge.u_gap_ram3.u_gate.u_icg/ENA
    gate_enable  68.9 ps  u_merge.staged_first[1] -> u_merge.u_gap_ram2.u_gate.u_icg/ENA
    five worst gate-enable hold endpoints (final, fast corner)
    gate_enable 112.2 ps  u_regs.overflow_q[0] -> u_regs.u_overflow_gate.u_icg/ENA
    gate_enable 119.1 ps  u_regs.filtered_q[0] -> u_regs.u_filtered_gate.u_icg/ENA
    gate_enable 123.3 ps  u_msg.tail_tag_q[0] -> u_msg.g_packet[7].u_gate.u_icg/ENA
    gate_enable 123.4 ps  u_regs.event_q[6] -> u_regs.g_count[6].u_gate.u_icg/ENA
    gate_enable 123.5 ps  u_msg.tail_tag_q[0] -> u_msg.g_packet[5].u_gate.u_icg/ENA

The tightest gate enables are the SRAM gates' chip enables, which come from
the merge unit's cutover state; the flop gates' enables have 112 ps or more
of hold and their setup is not among these five.

Not run here: the gate-level runs at clock seeds 5 to 20 (seeds 1 to 4 and
each run's own were run, 60 runs, in 862 s beside the sign-off), and a step
after routing that gives spare setup slack to RVT or smaller cells (the
router's power recovery changed no cell on this layout, and was taken out).
