r22: counter clear at the registers' ports
==========================================

Commit 933e41b. ``make eco-regs-clear`` (``scripts/regs_clear_sim`` on
release 1.1's patched registers, three seeds), then the same script on
release 1.0's registers and on three mutants of release 1.1's. No layout was
built. The second part of this record reads the drop maps that run r21 wrote.

Why
---

The frozen testbench could not place two cases of release 1.1's counter
clear from the block's ports: events from two or three lanes in the clear's
own access cycle C, and CNT_OVERFLOW from several lanes in one cycle. The
message unit and the merge unit decide when those events rise, so the ports
give no hold on the cycle. At the registers' own ports each count event is
an input, and every cycle around the clear can be chosen.

What the test checks
--------------------

``tests/mdd_regs_clear_tb.sv`` drives ``mdd_regs`` alone, one step a core
cycle, with a reference model that counts each input's events and takes the
rule of the specification (section Counter clear): a read in access cycle R
after a clear in C returns the events raised in C to R - 2, and after a core
reset those raised from the first cycle out of reset.

* Every row of the clear's table, on each of the ten counters: events in
  C - 2 and C - 1, in C alone, in C + 1 alone, and mixed. All ten counters
  cut in the same cycle, in three cases.
* CNT_FILTERED and CNT_OVERFLOW with two or three lanes (011, 101, 110, 111)
  in C - 2, C - 1, C and C + 1, in 16 combinations.
* Several lanes in one cycle without a clear, all seven lane patterns.
* The read boundary: an event in R - 2 is in the count and one in R - 1 is
  not.
* COMMAND words 0x5, 0x6, 0x7 and 0xFFFFFFFF clear; 0x0 to 0x3 and
  0xFFFFFFFB do not. ``cmd_resync`` and ``cmd_abandon`` pulse within three
  cycles of a write exactly when their bit is set. A COMMAND read returns 0
  with status 0, and a counter write gets status 2 and changes nothing.
* A core reset drops the events raised in the two cycles before it and
  during it, and a clear in the first access after the reset follows the
  table.
* ``reg_ack`` in exactly the cycle after each access.
* 200,000 random cycles a seed: per-input event densities from none to every
  cycle, about 3,000 clears at random cycles with random other bits, reads
  of all ten counters after most clears at the closest spacing, and about
  270 resets of one to four cycles.

Results
-------

====================================================  ====================================================
sources                                               result
====================================================  ====================================================
release 1.1 (``build/mdd_eco/src/rtl``)               pass: 200,533, 201,057 and 201,800 checks, seeds 1-3
release 1.0 (``rtl/``, no clear)                      fail: 27,377 of 200,533 checks on seed 1, every seed
clear registered one cycle late                       fail: 13,047 of 200,533 on seed 1, every seed
counters fed from the inputs, not event registers     fail: 8,992 of 200,533 on seed 1, every seed
CNT_OVERFLOW's lanes ORed instead of added            fail: 2,025 of 200,533 on seed 1, every seed
====================================================  ====================================================

::

    regs_clear: pass
    regs_clear: FAIL seeds 1 2 3 of 3 on /work/main/rtl/mdd_regs.sv, 1 s
    regs_clear: FAIL seeds 1 2 3 of 3 on /tmp/regs_mutants/late/mdd_regs.sv, 1 s

The mutants are one-line edits of a copy of release 1.1's ``mdd_regs.sv``:
``clear_counters`` made a flop, the lane sums and the eight counters taken
from the ``cnt_*`` inputs, and ``overflow_sum`` replaced by the OR of the
three lanes. Each failed already in the directed part. Five more one-line
edits also failed (the clear keeping C - 1's events, event registers without
reset, a clear that misses CNT_OVERFLOW, a clear on any COMMAND write,
``cmd_resync`` from bit 2). Release 1.1's registers agree with the
specification in every check, and the test is in the own checks of releases
1.1 and 1.2 and in CI.

Not checked: the counters' 32-bit wrap (about 1.4e9 cycles even at three
events a cycle), what resynchronize and abandon do after their pulse, the
echo of the write data, which the ring node returns, and access cycles
through the ring crossing. At the block's ports the two cases stay unplaced.

Drop maps of r21
----------------

The static drop of the 1.25 GHz grade (1.989% on VDD, 1.880% on VSS) and of
release 1.0 (1.79%, 1.70%) is worst, on both rails, at the supply node of
the template directory SRAM (``u_msg.u_dir_ram``), the smallest macro at
14.6 by 6.0 um. The grid reaches its M4 bars through 56 vias to seven M5
straps for each rail. The worst standard cells, read from the sign-off's
voltage files of r21, which rebuilt r13's and r20's layouts:

=========================  ==================  ==================
figure                     release 1.0 (r13)   release 1.2 (r20)
=========================  ==================  ==================
VDD, worst node            1.791%              1.989%
VDD, worst standard cell   1.091%              1.211%
VSS, worst node            1.695%              1.880%
VSS, worst standard cell   1.253%              1.393%
=========================  ==================  ==================

The VDD cells drop most beside the template directory SRAM and the VSS
cells beside the staging SRAM at the north edge. The cells just north of
that SRAM (1.21%) hang on the same M5 straps as its bars, a few microns
away, so the step of 0.78 points to the SRAM's node lies between those
straps and the node: its 56 vias, its M4 bars and the point where its
current is applied. A denser upper grid is not expected to change that step
(no such layout was tried), so the grid was not changed.
