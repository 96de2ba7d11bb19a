r04: first whole sign-off
=========================

The whole sign-off ran once on the routed design of r03 (the tree of commit
52b1d56, with the twelve-run testbench later committed as 90ea499), in both
modes at SS, TT and FF, followed by the project's own checks on the same
database. It took about 50 minutes with other work on the machine.

Sign-off report, verdicts (excerpt)::

    PASS  lock, size, design, structure, placement, grid, bench, equiv, coverage
    PASS  lvs, power, parasitics, corners, drc, macros, mutants, ir
    FAIL  crossings    9 of 11 items passed
          fail reset/core_rst_n: core_rst_n to u_hdr_a.hdr_bytes_q[0]: stage 1 of 2 ... and 2191 more
          fail qualified/u_ring.req_*_q*: u_msg.access_sel_q[0] takes u_ring.req_addr_q with no select,
               enable or clock gate that follows from a listed synchroniser out of ring_clk
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst _115270_/B1 0.3522 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.004893 ns, u_merge.staged_first[1] to u_merge.park_head_q[10];
               9 of 39262 endpoints miss, by 0.02316 ns in all
    FAIL  gatesim      0 of 24 items passed
          fail synth/test=skew: fails from seed1, seed2, seed3, ones: a ring frame at the output was cut short
    N/A   antenna      the kit has no antenna rules

Static IR drop read 1.79% on VDD and 1.69% on VSS (limit 2%), fed over the
eight M9 pin shapes of each rail, with the macros at the powers that the
limits give; the SRAMs' power is from the limits alone, so the drop is an
estimate. DRC passed on the 88 windows that the deck drew; 70,190 markers lie
in rules that stock blocks break too. LVS traced metal and vias to the cells'
pins; the kit has no device-level deck, and the SRAMs are black boxes.

Own checks on the same database::

    clock trees: all met   core_clk SS insertion 262.0 ps, skew 52.9 ps (limits 350, 80)
    gray buses: all met    slowest bit 138.1 ps (rxb wptr, SS), widest spread 11.2 ps (limits 800, 100)
    targets: latency 21 core cycles (limit 22), SLVT 0.0%, outline 1.244:1, pins in order
    scan_shift_sim: 17 passed, 0 failed
    xprop_sim: 6 passed, 0 failed

The targets check first failed the starting utilization at 53.6%, because it
took the cell area from the plan's figure for eight fields; it now reads the
floorplan step's own figure and gives 52.0%.

Diagnosis and what followed:

- crossings, reset: each reset synchronizer's scan_mode bypass was built by
  synthesis as an OA222 gate whose consensus term keeps the raw pin in the
  function with scan_mode at 0, so the structural search found the pin at
  2,194 data registers. The pin is now gated by scan_mode on a kept net of its
  own, so the functional mode's case analysis makes that net constant.
- crossings, ring: the message unit loaded ``access_sel_q`` from the ring's
  request fields in every cycle. It now loads them only with the request, as
  the qualified scheme needs.
- slack: the merge's staged-replay select into the park head misses by
  4.9 ps on 9 endpoints; no ECO stage exists yet.
- electrical: two input pins see 352 ps of slew against 320 ps.
- gatesim: the testbench judged the ring and stream ports before the first
  reset had acted, which a netlist's random start shows as cut-short frames
  and unknown records; it now waits for the reset. From random starts the
  skew run also gave 13 window records for a packet that must give none
  (CNT_UNKNOWN_TEMPLATE 0x1F against 0x21), not yet diagnosed.

Not run in this record: a second whole sign-off after these changes.
