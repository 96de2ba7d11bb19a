set_units -time ps -capacitance fF

# clocks, every tree at 100 MHz, all asynchronous to each other
foreach clock {core_clk rxa_clk rxb_clk rxr_clk ring_clk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift, with the reset synchronizers bypassed by the raw reset pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# the tester holds every reset pin deasserted while it shifts, so the bypass carries no edge
set_case_analysis 1 [get_ports {core_rst_n rxa_rst_n rxb_rst_n rxr_rst_n ring_rst_n}]

source [file join [file dirname [info script]] mdd_common.sdc]

# lane inputs, with their functional budgets counted from the mean register clock arrival, as
# every port budget of this mode is
foreach {lane max min} {rxa 1240 60 rxb 1240 60 rxr 3100 0} {
    set lane_inputs [get_ports "${lane}_valid ${lane}_header[*] ${lane}_data[*]"]
    set outside [at_mean_arrival ${lane}_clk]
    unset_input_delay -clock ${lane}_clk $lane_inputs
    set_input_delay {*}$outside -max $max $lane_inputs
    set_input_delay {*}$outside -min $min $lane_inputs
}

# scan ports, one chain a bit, against the mean register clock arrival of the chain's clock
foreach {bit clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2000 [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$bit]]
}
