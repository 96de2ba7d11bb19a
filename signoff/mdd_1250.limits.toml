kind = "block"
kit = "asap7"

# the 1.25 GHz speed grade: the core clock at 800 ps, every other clock, budget and target as
# in the 1.125 GHz grade

# ceiling: twice the planned 50,000 cells
cells = 100000

[timing]
# gray pointer bits and every other crossing
max_delay_ns = 0.8

# functional clocks, setup uncertainty 3% of each period (24 ps on core_clk)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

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

# output stream to the strategy engine, whose launch, setup and wire don't shrink with the clock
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

# static power of each macro for the drop: the figures of the 1.125 GHz grade scaled with the
# core clock (x 1.25 / 1.125)
[power]
macro_mw.fakeram_256x128 = 4.444
macro_mw.fakeram_256x64 = 2.778
macro_mw.fakeram7_64x28 = 1.111

# one window a core cycle, from the testbench's workload run
[[goal]]
figure = "bench_window_rate"
min = 1.0

# a drop-in part: the outline of the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
max = 40400

# the grade's own clock
[[goal]]
figure = "period_ns"
max = 0.8
