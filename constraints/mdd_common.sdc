# neighbors' pins
# both neighbors drive and receive through their own port buffers at the abutment, so every input,
# clocks included, is driven by an RVT BUFx4 and every output sees 3 fF (one buffer input of about
# 0.6 fF and some 12 um of M4 wire at 0.19 fF/um).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their cells take 10% either way
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# lane inputs, launched by the clock that travels with them
set_input_delay -clock rxa_clk -max 1240 [get_ports {rxa_valid rxa_header[*] rxa_data[*]}]
set_input_delay -clock rxa_clk -min 60 [get_ports {rxa_valid rxa_header[*] rxa_data[*]}]
set_input_delay -clock rxb_clk -max 1240 [get_ports {rxb_valid rxb_header[*] rxb_data[*]}]
set_input_delay -clock rxb_clk -min 60 [get_ports {rxb_valid rxb_header[*] rxb_data[*]}]
set_input_delay -clock rxr_clk -max 3100 [get_ports {rxr_valid rxr_header[*] rxr_data[*]}]
set_input_delay -clock rxr_clk -min 0 [get_ports {rxr_valid rxr_header[*] rxr_data[*]}]

# output stream, against the mean register clock arrival
source /opt/signoff/sdc.tcl
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# synchronizer first stages
# every mdd_sync input comes from another clock or a pin (Gray pointers, toggles, acknowledges), so
# its path to meta_q is bounded to 800 ps from register to register and has no hold check.
set first_stages [get_pins -hierarchical *meta_q*/D]
set_max_delay 800 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# reset pins
# every reset pin is asynchronous to every clock; its input delay, against the mean register clock
# arrival of its domain, only places it on a clock for the timer. A pin reaches registers only at
# the reset pins of the synchronizers' async_q flops: the functional mode's case analysis cuts the
# scan_mode bypass at its kept net, and the shift mode holds every reset pin deasserted. Those
# paths are bounded like a crossing and have no removal check, since the release is
# resynchronized in each domain. Paths from a pin to an output port (the stream's and the ring's
# valid, held low in reset) keep the port's budget and hold check.
set reset_flops [get_pins -hierarchical *async_q*/RESETN]
foreach domain {core rxa rxb rxr ring} {
    set outside [at_mean_arrival ${domain}_clk]
    set_input_delay {*}$outside -max 100 [get_ports ${domain}_rst_n]
    set_input_delay {*}$outside -min 0 [get_ports ${domain}_rst_n]
    set_max_delay 800 -ignore_clock_latency -from [get_ports ${domain}_rst_n] -to $reset_flops
    set_false_path -hold -from [get_ports ${domain}_rst_n] -to $reset_flops
}

# elastic-buffer words
# the core-side read register loads a mem_q word only once the synchronized write pointer shows it
# written, and the word holds until the read pointer passes it, so the lane-to-core path is bounded
# like a crossing.
set words [get_cells -hierarchical u_lane_*.mem_q*]
set_max_delay 800 -ignore_clock_latency -from $words -to [get_clocks core_clk]
set_false_path -hold -from $words -to [get_clocks core_clk]

# ring request and response fields
# req_*_q (ring clock) holds still while its request toggle is pending, and rsp_*_q (core clock)
# while its acknowledge toggle is, so the registers on the other side are bounded like a crossing.
set requests [get_cells -hierarchical u_ring.req_*_q*]
set_max_delay 800 -ignore_clock_latency -from $requests -to [get_clocks core_clk]
set_false_path -hold -from $requests -to [get_clocks core_clk]
set responses [get_cells -hierarchical u_ring.rsp_*_q*]
set_max_delay 800 -ignore_clock_latency -from $responses -to [get_clocks ring_clk]
set_false_path -hold -from $responses -to [get_clocks ring_clk]
