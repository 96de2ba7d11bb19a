kind = "block"
kit = "asap7"

# release 1.3, the power-recovered part: the 1.125 GHz grade's clocks, budgets and targets, with a
# goal on the workload's power

# ceiling: twice the planned 50,000 cells
cells = 100000

[timing]
# gray pointer bits and every other crossing
max_delay_ns = 0.8

# functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 2.48244
uncertainty_ns = [0.008, 0.0745]

[[timing.clock]]
name = ["rxr_clk"]
modes = ["func"]
period_ns = 6.20617
uncertainty_ns = [0.008, 0.1862]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift, every tree at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# lanes, launched with the clock that travels with them
[[timing.port]]
name = ["rxa_valid", "rxa_header*", "rxa_data*", "rxb_valid", "rxb_header*", "rxb_data*"]
modes = ["func"]
input_ns = [0.06, 1.24]
against = "pin"

[[timing.port]]
name = ["rxr_valid", "rxr_header*", "rxr_data*"]
modes = ["func"]
input_ns = [0.0, 3.1]
against = "pin"

# output stream to the strategy engine
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tuser*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.4]

# register ring
[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# static power of each macro for the drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x28 = 1.0

# one window a core cycle, from the testbench's workload run
[[goal]]
figure = "bench_window_rate"
min = 1.0

# outline at RTL freeze: 52% starting utilization of cells (scan versions) and macros, near 1.25:1
[[goal]]
figure = "die_area_um2"
max = 40400

# the 1.125 GHz grade's own clock
[[goal]]
figure = "period_ns"
max = 0.88889

# workload power at TT: release 1.1's 85.18 mW less 18%, the SRAMs' 21.5 mW included
[[goal]]
figure = "power_mw"
max = 70.0
