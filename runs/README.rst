Runs
====

One row for each run that decided something. WNS and TNS are setup on
core_clk at SS with 5% OCV; hold is at FF. A record of each run stands beside
this table.

=====  ========  ==================  ===========  ==========  =========  ========  =====  ================  ===================================================
run    commit    stage reached       WNS (ps)     TNS (ps)    hold (ps)  overflow  DRC    cell area (um2)   decided
=====  ========  ==================  ===========  ==========  =========  ========  =====  ================  ===================================================
r00    ac4279d   equivalence         n/a          n/a         n/a        n/a       n/a    18,513            paired proof on a word-level reference
r01    before    detailed placement  +37.8        0           +40.7      n/a       n/a    19,048            NUM_FIELDS 6; size corrected in the plan
r02    1105769   detailed placement  +18.3        0           +39.2      n/a       n/a    18,513            CI steps; mutant survivors need tests
r03    52b1d56   routed, GDS         -10.4        -110.6      +9.7       0         0      18,513            reset pins bounded as asynchronous inputs
r04    52b1d56   whole sign-off      -4.9         -23.2       met        0         pass   18,513            crossings, slew, gatesim and 4.9 ps left open
r05    d4f5160   detailed placement  +30.9        0           +31.9      n/a       n/a    18,551            crossings fixed; hold cut on reset pins narrowed
r06    bd6cc8c   routed, GDS         +17.6        0           +9.6       0         0      18,551            shift hold pass dropped; core tree skew 81.8 ps
r07    63f866e   routed, GDS         +17.7        0           +8.9       0         0      18,551            SRAM clock buffers; resets held in shift
r08    eff5cc9   whole sign-off      +23.8        0           +7.3       0         pass   18,551            27 checks pass; lock failed on a budget key
r09    9be8f30   whole sign-off      +23.8        0           +7.3       0         pass   18,551            SIGNOFF PASS, 28 checks; figures recorded
r10    916ae8d   own checks          n/a          n/a         n/a        n/a       n/a    18,551            scan order and X during reset now checked
r11    52b1d56   gate-level sim      n/a          n/a         n/a        n/a       n/a    18,513            r04 mismatch was the bench's, not the netlist's
r12    c8d6dfd   routed, views       +17.7        0           +8.9       0         n/a    18,551            SRAM outlines in GDS; SDC with parasitics
r13    0744093   whole sign-off      +23.5        0           +7.8       0         pass   18,597            SIGNOFF PASS with the outline goal; ring fix
r14    73fc228   release sign-off    +23.5        0           +7.8       0         pass   18,597            release bars pass, 29 checks; release 1.0
r15    0390f2b   ECO, routed, GDS    +17.8        0           +8.5       0         0      18,597 (1.0)      release 1.1 as an ECO: 516 cells added, 0 moved
r16    270086c   views read-back     n/a          n/a         n/a        n/a       n/a    18,597            read-back counts from the hand-off's registers
r17    ea34b66   whole sign-off x 2  +23.5/+23.6  0           +7.8       0         pass   18,597 (1.0)      both releases pass from a fresh clone; 1.1 recorded
r18    07a27ce   release sign-off    +23.5/+23.6  0           +7.8       0         pass   18,597 (1.0)      release bars pass for 1.1, 30 checks; release 1.1
r19    44ff21a   whole sign-off      +28.4        0           +10.4      0         pass   18,576            1.25 GHz grade's trial: 52.1% start, all classes met
r20    4a58d52   whole sign-off      +27.7        0           +11.2      0         pass   18,576            grade: chains by leaf, port buffer; OPEN, recorded
r21    383c765   whole sign-off x 3  see note     0           see note   0         pass   see note          1.0, 1.1 PASS, DEFs equal; 1.2 fails only open rows
r22    933e41b   unit test           n/a          n/a         n/a        n/a       n/a    n/a               counter clear checked at the registers' ports
r23    3bb3e95   views read-back     n/a          n/a         n/a        n/a       n/a    n/a               TT and FF models agree with flat timing, 3 sets
r24    49a3488   whole sign-off x 3  see note     0           see note   0         pass   see note          as r21, with the counter-clear test and every corner's read-back
r25    49a3488   bench probe         n/a          n/a         n/a        n/a       n/a    n/a               at 800 ps the ring meets the core at 2 phases
r26    0da7c83   whole sign-off x 3  see note     0           see note   0         pass   see note          bench clocks walk every phase; all three SIGNOFF PASS, recorded
r28    b0386fe   whole sign-off      +24.1        0           +11.4      0         pass   18,576            assertions after reset; grade straps, drop 1.37%; PASS, recorded
r29    124a45a   release sign-off    +24.1        0           +11.4      0         pass   18,576            release bars pass for 1.2, 30 checks; all three PASS; release 1.2
r30    988625a   slack and clocks    +24.1/+27.7  0           +11.4      n/a       n/a    18,576            grade with and without straps: part at routing's repair
r31    8ec6464   power and slack     +17.3/+15.1  0           +11.1      0         n/a    see note          release 1.1 85.18 mW; flop gates 68.73, SRAM gates too 47.74
r32    8a0fc60   whole sign-off      +19.2        0           +11.0      0         pass   14,732            release 1.3 SIGNOFF PASS, 47.74 mW, recorded; models 17 ps off
r33    fc27cf7   release sign-off    +19.2        0           +11.0      0         pass   14,732            release bars pass for 1.3, 30 checks; 4 DEFs equal; read-back open
r34    4ff4e1d   power and drop      n/a          n/a         n/a        n/a       n/a    n/a               grade's directory SRAM draws 6.58 mA, its clock pin most of it
r35    2e8aee7   whole sign-off      +28.8        0           +10.4      0         pass   14,540            1.0 passes; ECO undecided on 5 frame-check bits
r36    fa4ce5a   whole sign-off x 4  +18.9        0           +5.7       0         pass   14,890 (1.3)      all four SIGNOFF PASS on the mended RTL
r37    97a9549   whole sign-off x 4  +2.9         0           +10.3      0         pass   15,242 (1.3)      change of packet mended; all four SIGNOFF PASS
r38    c686aa1   whole sign-off x 3  +10.6        0           +8.5       0         pass   15,227 (1.3)      take-up anywhere; 1.0, 1.1 PASS; 1.3 chains lost
=====  ========  ==================  ===========  ==========  =========  ========  =====  ================  ===================================================

Cell area is the synthesized netlist's, before scan; r19 and r20 are the
1.25 GHz grade (``signoff/mdd_1250.toml``, WNS at its 800 ps), whose sign-off
was open on the old bench's clear-sweep run until r26, which changed the
bench's clocks and sweep (commit 9122f5f) and gave SIGNOFF PASS for all three
configurations with the layouts of r13, r15 and r20. r21 built and signed off all
three releases from a fresh clone; its figures are r17's and r18's for releases 1.0 and 1.1 and r20's for release 1.2
(WNS +23.5, +23.6 and +27.7 ps, hold +7.8, +7.8 and +11.2 ps). "(1.0)" marks release
1.1's ECO layouts, which hold release 1.0's netlist with 516 cells added and
29 removed. Where a row gives two WNS figures, they are release 1.0's and
release 1.1's. r01 ran on the working
tree before the RTL's first commit. Placed figures use ideal clocks. From r08
on, WNS and hold are the sign-off's. ``runs/signoff.csv`` is written by the
sign-off command (``make signoff SIGNOFF_FLAGS=--record``), for all three
configurations in r26 and for the grade's new layout in r28 (before that for
release 1.0 in r13, for release 1.1 in r17 and for the grade in r20). r28's
WNS and hold are the grade's; in the same run release 1.0 gave SIGNOFF PASS
again with its figures unchanged. r27, a recorded run of the grade on commit
0e7e94f, was cut off with its machine and left no record.
r31's WNS and hold are the flow's own on its two gated layouts. r32's cell
area is the sign-off's figure, on which releases 1.0, 1.1 and 1.2 read
14,625, 14,668 and 14,519 um2 (runs/signoff.csv). r10 and r11 ran checks on earlier layouts and netlists, whose figures are
those of r09 and r04; r12's and r15's figures are the flow's own.
r35's WNS, hold and area are release 1.0's, the one release it signed off.
r36's WNS and hold are the worst of its four releases (release 1.3's), its
area release 1.3's; each release's figures are in its record.
r37's WNS, hold and area are release 1.3's, the worst WNS of its four releases
(hold: release 1.3's +10.3 ps is also the worst); release 1.3's sign-off in it
was run again alone after a first attempt lacked the patched bench copy.
r38's WNS, hold and area are release 1.3's, the worst of its three
releases, on the layout whose scan chains missed 3,910 flops (found by the
own scan-shift check, mended in commit a8610ed); release 1.2 was not signed
off in r38.
