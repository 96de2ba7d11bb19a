r00: the equivalence proof of the placed netlist
================================================

The first equivalence job compared the RTL's reference with the synthesis
netlist, guided by the synthesis stages, and then that netlist with the placed
one. The first proof gave no answer (exit 2) after about 16 minutes::

    no relation between the registers was found

The reference held each register as one word under a generated instance name,
so none of the netlist's one-bit flip-flops could pair with it, and the
checker had to search for the relation of about 20,600 registers across five
asynchronous clocks. A run with the five resets named and held 8 cycles was
stopped at 24 minutes.

Synthesis now also writes a word-level reference of the source with every
flip-flop under its netlist name, and a register record. The job pairs
registers by name in strict mode against the placed, scan-stitched netlist::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs
    held at constants: scan_en=0; control_rule: off ...; boxes, compared at their pins alone: 8

===========================  ======================  ==================
figure                       before                  after
===========================  ======================  ==================
verdict                      no answer (exit 2)      EQUIVALENT
proof time                   over 16 min             15 s
whole make equiv             over 16 min             about 2 min
===========================  ======================  ==================

A copy of the placed netlist with one AND2 changed to OR2 gave NOT-EQUIVALENT
(exit 1) in 8 s, naming the changed cell. A register record with one dropped
bit marked constant stopped the check before the proof. Not checked: the
reference is synthesis's own reading of the RTL, so no independent reader
checks that step; glitches on clocks and resets are not looked for.
