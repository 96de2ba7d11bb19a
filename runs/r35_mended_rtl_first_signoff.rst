r35: the mended RTL laid out, release 1.1's equivalence undecided
=================================================================

Command, on commit 2e8aee7 with ``build/`` empty at the start of the
session::

    make signoff SIGNOFF_FLAGS=--record RUN=r35

The run laid out the mended merge unit, message unit, header stage and
register unit (commit e7ce8a2) and the narrowed reset-pin exceptions (commit
f6a26ec) for all four releases, and signed them off one after the other. It
was stopped during release 1.2's sign-off, once release 1.1's had failed, and
its figures were not committed; run r36 replaces it.

Result
------

::

    SIGNOFF PASS mdd: 28 passed
    figures: ... power_mw=85.206 setup_slack_ns=0.028839 hold_slack_ns=0.010386 synth_cells=79226 ...
    ERROR equiv        5 of 6 items passed, 1010 s
        error registers: 5 of 19317 registers' next states are undecided: u_hdr_a.crc_q[18],
        u_hdr_a.crc_q[20], u_hdr_b.crc_q[25], u_hdr_b.crc_q[3], u_hdr_b.crc_q[4]
    SIGNOFF FAIL mdd_eco (not signed off): 28 passed; failed: equiv

Release 1.0 passed, with every own check. Release 1.1's ECO (479 cells
added, 28 swept) passed every check but the equivalence of its netlist with
its own synthesis, and its own checks but the read-back of its views (below).

Cause
-----

Release 1.1's netlist keeps release 1.0's cells, and the check proves it
against release 1.1's own synthesis of the patched RTL. Both syntheses read
the same header stage, but built the 96-input XOR of each frame-check bit in
different trees (for ``u_hdr_a.crc_q[18]``, 110 cells against 111, with five
full adders against four and a different mix of AO and XOR cells). The
checker's SAT run between two unlike parity trees ran out of conflicts on
five bits. Building the ECO's synthesis with the operators of release 1.0's
run (the synthesis tool's choices file) gave the same netlist byte for byte,
so the difference lies below the operators, in the gate mapping.

Fix
---

Commit c5309e2 sums each frame-check bit from twelve kept partial sums, one
for each byte of {data, state}, so every synthesis of the header stage has
the same cut points. On a scratch layout of that commit (release 1.0 and
its ECO), ``signoff run signoff/mdd_eco.toml --only equiv`` passed in 61 s.

=========================================  ===============  ===============
release 1.1, equivalence                   r35 (2e8aee7)    scratch (c5309e2)
=========================================  ===============  ===============
undecided registers                        5 of 19,317      0
check time                                 1,010 s          61 s
release 1.0 cells synthesized              79,226           81,986
=========================================  ===============  ===============

Views read-back of release 1.1
------------------------------

``make read-views`` missed three items on r35's release 1.1 layout, where
r23 had read back within 8.3 ps::

    FAIL  SS model port timing     largest difference from flat timing at SS 12.9 ps, limit 10
    FAIL  TT model port timing     largest difference from flat timing at TT 11.0 ps, limit 10
    FAIL  FF model port timing     largest difference from flat timing at FF 10.9 ps, limit 10

The differences stand at the stream's outputs and ``m_axis_tready``, and at
the scan ports, with the model about 10 ps more pessimistic on inputs and
as much more optimistic on outputs, while the lane and ring ports agree to
within 3.6 ps. The cause was not traced in this run.

.. image:: r35_routed.png
   :width: 400

Release 1.3's routed layout of r35, taken before commit c5309e2 replaced it;
its sign-off was not reached in this run.
