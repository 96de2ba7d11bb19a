r02: first CI pass at NUM_FIELDS 6
==================================

The CI script ran on commit 1105769 from an empty build: the sign-off's
function checks beside the flow through placement, then the floorplan check,
equivalence and the early sign-off. It took 10 minutes on the 15-core machine.

============================  ====================================================
step                          result
============================  ====================================================
lock, design, bench           pass; 11 runs, window_rate 1, latency_max 20
mutants                       fail: 21 of 30 caught (bar 26), control 1 of 2 items
flow through placement        80,960 cells, 19,310 registers; placed WNS +18.3 ps
floorplan check               pass (pins, keep-outs, macros, eight chains, layers)
equivalence                   EQUIVALENT, registers paired, 15 s
early sign-off                PARTIAL: lock, placement taps, sdc, constrained and
                              exceptions pass
============================  ====================================================

The core came out 175.7 x 219.5 um for 13,652 um2 of cells with scan and
6,408 um2 of macros at 52%, and the placed utilization 54.1%. The three worst
placed paths run from ``u_msg.walk_block_q`` into ``u_msg.header_pair_q``, the
header-pair reload of the group chain.

Survivors of the mutant check (from its report)::

    rtl/mdd_field_extract.sv:105: g_field[2].u_field.raw_q[41] inverted in 'raw_q[8*k +: 8] == 8'h00'
    rtl/mdd_merge.sv:1095: the value after 'OUTCOME_STANDBY, OUTCOME_PARK: begin' stuck at 1
    rtl/mdd_regs.sv:225: bit 9 of a constant inverted in 'if (rst) begin'
    rtl/mdd_ring.sv:299: u_ring.busy_q inverted
    rtl/mdd_sram_64x28.sv:10: u_msg.u_dir_ram.addr[3] stuck at 1
    rtl/mdd_msg.sv:1006: u_msg.fence_phase_q[0] inverted in 'fence_phase_q == FENCE_COUNT'
    rtl/mdd_field_extract.sv:62: g_field[0].u_field.dest_mask[24] stuck at 0
    rtl/mdd_field_extract.sv:113: g_field[1].u_field.size_q[1] stuck at 0
    rtl/mdd_merge.sv:1095: bit 0 of a constant inverted in 'OUTCOME_STANDBY, OUTCOME_PARK: begin'
    rtl/mdd_rx_header.sv:598: u_hdr_a.payload_fits stuck at 0 (control)
    rtl/mdd_rx_header.sv:596: u_hdr_b.start_hit stuck at 1 (control)

Each survivor calls for a better test: null checks on signed minimum values of
every size and field, destinations that reach every record byte, the reset
value of the descriptor staging registers, template numbers that differ in
each address bit, short payloads on every lane, and a directory write with
messages in flight. The design is not changed for them.
