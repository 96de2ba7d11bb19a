source flow/corners.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# M1 holds the cells' pins and rails and is left to pin access, as in the platform
set_routing_layers -signal M2-M7 -clock M5-M6

# global route
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antennas
# the kit has no antenna rules and no diode cell, so the check stands in for a repair and stops the
# stage on any violation.
set antennas [check_antennas -report_file $build/route_antenna.rpt]
if {$antennas > 0} {
    utl::error FLW 50 "$antennas nets break the antenna rules"
}

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# fill
filler_placement $fillers
check_placement -verbose

# supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage route
