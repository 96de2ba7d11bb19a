set_units -time ps -capacitance fF

# clocks, all asynchronous to each other
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name rxa_clk -period 2482.44 [get_ports rxa_clk]
create_clock -name rxb_clk -period 2482.44 [get_ports rxb_clk]
create_clock -name rxr_clk -period 6206.17 [get_ports rxr_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# setup uncertainty 3% of each period
set_clock_uncertainty -setup 24.0 [get_clocks core_clk]
set_clock_uncertainty -setup 74.5 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -setup 186.2 [get_clocks rxr_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] mdd_common.sdc]

# scan ports, idle in this mode but still timed to their chain's clock, against the mean register
# clock arrival
set core_chains [at_mean_arrival core_clk]
set_input_delay {*}$core_chains -max 100 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_chains -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_chains -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_chains -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
foreach {bit clock} {4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 100 [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max 100 [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$bit]]
}
