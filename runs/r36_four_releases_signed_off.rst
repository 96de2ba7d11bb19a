r36: all four releases signed off on the mended RTL
====================================================

Commands, on commit fa4ce5a (release 1.0's sign-off and own checks on
commit 6aa127a, which changes only the fault cases), in r35's build
folder::

    make signoff SIGNOFF_FLAGS=--record RUN=r36
    make signoff-1.0 SIGNOFF_FLAGS=--record RUN=r36

The first command rebuilt the four layouts from commit c5309e2's RTL (the
stages whose inputs changed since r35), built the views and signed the
releases off one after the other. Release 1.0's sign-off in it was killed by
the kernel when the machine ran out of memory, with a CI run of commit
c5309e2 beside it; its own checks ran. The second command signed release
1.0 off again alone, where it passed.

Sign-off
--------

::

    SIGNOFF PASS mdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - target (limit)
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup at SS, functional mode (>= 0)
     - +18.9 ps
     - +19.9 ps
     - +25.7 ps
     - +25.4 ps
   * - setup at SS, shift mode (>= 0)
     - +85.1 ps
     - +106.0 ps
     - +83.5 ps
     - +100.6 ps
   * - hold, both modes, every corner (>= 0)
     - +5.7 ps (FF)
     - +7.4 ps (FF)
     - +10.4 ps (FF)
     - +10.4 ps (FF)
   * - clock-pin slew at TT (<= 60 ps)
     - 33.4 ps
     - 28.7 ps
     - 26.4 ps
     - 26.4 ps
   * - core_clk insertion and skew at SS (<= 350 and 80 ps)
     - 315.7 and 59.7 ps
     - 246.8 and 35.6 ps
     - 254.2 and 44.3 ps
     - 254.2 and 44.4 ps
   * - Gray pointer bits, slowest and spread (< 800, 100 ps)
     - 144.2 and 18.2 ps
     - 135.1 and 15.2 ps
     - 149.1 and 21.8 ps
     - 149.1 and 21.8 ps
   * - SLVT share (<= 32%)
     - 0.0% (LVT 23.1%)
     - 4.8% (LVT 12.1%)
     - 0.0% (LVT 20.4%)
     - 0.0% (LVT 20.4%)
   * - static IR drop, worst rail (2%)
     - 0.857% (estimate)
     - 1.362% (estimate)
     - 1.798% (estimate)
     - 1.798% (estimate)
   * - power at the workload
     - 47.80 mW (estimate)
     - 94.32 mW (estimate)
     - 85.65 mW (estimate)
     - 85.64 mW (estimate)
   * - window rate (1.0)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - latency at the ports (bench bound 22 core cycles)
     - 21 core cycles
     - 21 core cycles
     - 21 core cycles
     - 21 core cycles
   * - cells synthesized, placed
     - 81,345, 92,488
     - 80,704, 91,078
     - 80,304, 92,492
     - 81,978, 92,034
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches (90%)
     - 98.1%, 96.8%
     - 98.0%, 96.8%
     - 98.0%, 96.8%
     - 96.9%, 95.4%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

Before and after, from the sign-off's recorded figures (``runs/signoff.csv``
before commit f5c903b and after it):

===========  =================================  ===============================
release      before (run)                       r36
===========  =================================  ===============================
1.0          +23.5 / +7.8 ps, 85.17 mW (r13)    +25.4 / +10.4 ps, 85.64 mW
1.1          +23.6 / +7.8 ps, 85.18 mW (r17)    +25.7 / +10.4 ps, 85.65 mW
1.2          +24.1 / +11.4 ps, 94.22 mW (r28)   +19.9 / +7.4 ps, 94.32 mW
1.3          +19.2 / +11.0 ps, 47.74 mW (r32)   +18.9 / +5.7 ps, 47.80 mW
===========  =================================  ===============================

Setup at SS and hold at FF, then power on the workload. The layouts before
r36 hold the RTL before the mends; the drained-backlog rate there was 56
window records in 62 core cycles (fault case ``drain_rate``), 56 in 56 now.

The cutover loop and the message unit's group chain are the deepest
one-cycle paths; in the flow's timer on the routed layouts (``make
path-classes``, ``make lp-path-classes``) they have +31.1 and +33.8 ps of setup in release 1.0 and +21.9 and +49.1 ps in
release 1.3 (group chain and cutover); release 1.3's gate enables have
+56.2 ps at worst (the template directory SRAM's gate).

ECO of release 1.1
------------------

484 cells added (goal at most 1,000), 26 swept (listed in
``eco/removed_cells.toml``), 0 moved or resized, 997 nets rerouted (goal at
most 1,800); frozen check 7 of 7. The equivalence that failed in r35 passed.

Own checks
----------

Every own check passed on every release but the read-back of the hand-off
views' timing models (``read-views``, ``grade-read-views``, ``lp-read-views``;
release 1.0's own checks do not read its views back):

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             25 of 25 on each release's routed netlist
X-propagation          6 of 6 (7 of 7 in release 1.3, 78 of 78 gates known)
latency                12 runs, 0 records over 15 core cycles, every release
clock trees, Gray      all met, every release
targets, pins          all met, every release (port latency 21 core cycles)
start states           252 of 252 runs, every release
fault cases            9 of 9, every release
counter clear          pass (releases 1.1, 1.2, 1.3)
lane overflow          pass, 10 checks (release 1.3)
beats against 1.1      240 of 240 runs equal (release 1.3)
gate mutants           3 of 3 fail the comparison (release 1.3)
views read-back, SS    1.1: 13.0 ps; 1.2: 13.2 ps; 1.3: 6.4 ps (limit 10)
views read-back, TT    1.1: 11.9 ps; 1.2: 8.6 ps; 1.3: 10.6 ps
views read-back, FF    1.1: 11.4 ps; 1.2: 6.7 ps; 1.3: 12.7 ps
=====================  ==========================================================

Releases 1.1 and 1.3 miss the read-back at the stream's outputs,
``m_axis_tready`` and the scan ports, the model on the outputs as much
optimistic as on the inputs pessimistic (about 10 to 13 ps). For release 1.1
the model's ``core_clk`` insertion at the top, 204.3 / 249.1 ps, is 12.4 ps
later at its late edge than that of the register at the mean arrival,
200.0 / 236.7 ps; release 1.2's miss is on the ring inputs' setup at SS,
whose slack is 4.78 ns. The cause was not traced further. Each stands in
``signoff/pending`` as a row of the project's own.

The mutant draw of every release left the header stage's terminate byte
count with bit 1 stuck at 0 alive; the fault case ``runt_filtered`` fails 25 of 119 checks on it since
commit 6aa127a. Release 1.3's draw also left the elastic buffer's write with
``!full`` held at 1, which ``make lp-lane-overflow`` catches.

.. image:: r36_routed.png
   :width: 400

Release 1.3's routed layout.

Not run in this run: a release run under the release bars, a rebuild from a
fresh clone, the gate-level runs of release 1.3 at clock seeds, and the
protocol models.
