#!/bin/sh
# Writes an equivalence job: the first argument is rtl (the RTL against the synthesis netlist) or
# layout (that netlist against the layout's), the rest are the Liberty files.
proof=$1
shift
libs=$(printf "'%s', " "$@" | sed 's/, $//')
if [ "$proof" = rtl ]; then
    cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
reset: {core_rst_n: 0, rxa_rst_n: 0, rxb_rst_n: 0, rxr_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
JOB
else
    cat <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
registers: paired
JOB
fi
cat <<JOB
verilog_design1_top: 'mdd'
verilog_design2_top: 'mdd'
liberty_files: [$libs]
clock: ['core_clk', 'rxa_clk', 'rxb_clk', 'rxr_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
JOB
