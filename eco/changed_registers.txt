# registers whose next state release 1.1 changes, without synthesis's cell-type suffix
# the ten counters keep release 1.0's next-state cones, gated by the clear: the patched netlist's
# incrementers, copied whole, missed the core clock by 7 to 25 ps after routing (r15)
gate u_regs.count_q[*]
gate u_regs.filtered_count_q[*]
gate u_regs.overflow_count_q[*]
# ID 0x4D440001 becomes 0x4D440002, which changes read-data bits 0 and 1 only
u_regs.reg_rdata_q[0]
u_regs.reg_rdata_q[1]
