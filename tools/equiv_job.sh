#!/bin/sh
# Writes the equivalence job of the placed netlist against the word-level reference of the
# source. The arguments are the Liberty files.
libs=$(printf "'%s', " "$@" | sed 's/, $//')
cat <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: 'mdd'
verilog_design2_top: 'mdd'
liberty_files: [$libs]
coarse_cells: words
registers: paired
golden_x: free
clock: ['core_clk', 'rxa_clk', 'rxb_clk', 'rxr_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: 8
budget_wall_s: 600
report_json: 'report.json'
JOB
