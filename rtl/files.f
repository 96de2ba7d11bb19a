rtl/mdd_pkg.sv
rtl/mdd_sync.sv
rtl/mdd_reset_sync.sv
rtl/mdd_clock_gate.sv
rtl/mdd_sram_256x64.sv
rtl/mdd_sram_256x128.sv
rtl/mdd_sram_64x28.sv
rtl/mdd_lane_eb.sv
rtl/mdd_rx_header.sv
rtl/mdd_merge.sv
rtl/mdd_msg.sv
rtl/mdd_field_extract.sv
rtl/mdd_record.sv
rtl/mdd_ring.sv
rtl/mdd_regs.sv
rtl/mdd.sv
