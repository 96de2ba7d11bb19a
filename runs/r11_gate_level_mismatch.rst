r11: the gate-level mismatch of r04 traced
==========================================

In r04 the skew run failed on the synthesized netlist from a random start:
packet 1000 gave 13 window records where the bench expected none, and
CNT_UNKNOWN_TEMPLATE read 0x1F against 0x21. The mismatch did not recur once
the bench judged the ports only after the first core reset had acted (r07,
r09), but its cause had not been traced. A state register without reset, or a
reset that reaches a register late, would show in the same way, so the run
was reproduced and traced.

Reproduction
------------

The RTL and testbench of commit 52b1d56 (the tree of r04) were checked out
and synthesized again, which gave 80,578 logic cells as in r04. The sign-off's
gate-level check (``signoff run --only gatesim``) ran on that netlist with the
r04 testbench. The skew run from the second random start failed exactly as in
r04::

    4183.771 ns ERROR [skew] beat 0 of a packet differs in source, drained, gap or number:
                tdata=0dd4f80d...7fb7f86f2 tuser=b0a73f7bae75 tlast=0
    4183.771 ns ERROR [skew] status-only record of packet 000003e8 after 13 windows is wrong:
                tdata=0000...0000000c000003e8 tuser=03e808000000 tlast=1
    4183.771 ns ERROR [skew] packet 000003e8 gives 13 window records, 0 expected
    9194.307 ns ERROR [skew] register 0028 CNT_RECORDS reads 000001f6, expected 000001f7
    9454.307 ns ERROR [skew] register 0027 CNT_UNKNOWN_TEMPLATE reads 0000001f, expected 00000021

Trace
-----

A copy of the r04 testbench that prints every beat it accepts, with the core
reset pin and the number of core edges seen in reset, was built on the same
netlist and run from the same start::

    TRACE 0.137 ns beat 0 accepted: core_rst_n=0 core_low_edges=1 tuser=b0a73f7bae75 tlast=0
    TRACE 4147.322 ns beat 1 accepted: core_rst_n=1 core_low_edges=0 tuser=03e800000c00 tlast=0
    ...
    TRACE 4182.882 ns beat 12 accepted: core_rst_n=1 core_low_edges=0 tuser=03e800000c00 tlast=0
    TRACE 4183.771 ns beat 13 accepted: core_rst_n=1 core_low_edges=0 tuser=03e808000000 tlast=1

The first beat is taken at the first core edge of the run, while the reset
pin is low but before it has reached the logic. The specification holds
``m_axis_tvalid`` low only from the second edge after the pin falls, and in
the first cycle the output register and the core-side reset synchronizer
still hold their random start values. The r04 testbench stopped collecting
beats only from the fourth edge in reset, so it took this beat, and it never
emptied its queue of collected beats at the reset. Four microseconds later the
junk beat stood first in packet 1000. The design itself sent packet 1000 as
12 window records and a status-only record with a window count of 12
(``0x0000000c`` in the record above), and each of the 12 records carries the
packet's number.

The counter mismatches follow from that reading. The bench expects
CNT_RECORDS to equal the windows it has counted, and it counted 13 for
packet 1000, one more than the design counted. It expects
CNT_UNKNOWN_TEMPLATE to equal the messages that it matched to no record.
With every beat shifted by one, two messages of packet 1000 matched none, so
it expected two more than the design counted. This second explanation was
read from the testbench, not traced.

Conclusion
----------

The mismatch came from the testbench's judgement before reset, not from the
netlist. The same r04 netlist passes with the current testbench, which judges
the stream and the ring only after the first reset has acted: every one of
the twelve runs from the three random starts and from all ones, 48 runs, gave
BENCH PASS. The skew run on the netlists of r09 (synthesized and routed) also
passed from 200 further random starts each (seeds 10 to 209), 400 runs. No
design change follows.

A finding remains for integration: before the core reset has acted (the
first two core edges after power-up), the stream port can show a random
record with ``m_axis_tvalid`` high. The specification already limits the
reset's hold on ``m_axis_tvalid`` to the second edge after the pin falls, and
the integration notes say that the strategy engine must ignore the port until
then.

Not checked
-----------

- The netlist's random start was not dumped as a waveform; the trace above
  is the bench's own view at the port.
- The r04 routed netlist was not rebuilt; only its synthesized netlist was.
- The RTL of r04 was not run from random starts. Its assertions fire on the
  random start state before reset, which the sign-off's RTL runs, started
  from zeros, never see.
