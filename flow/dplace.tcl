source flow/common.tcl

read_db $build/stitch.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# the scan enable is held at 0 in this mode, which would leave its thousands of loads on the port;
# freeing it lets the repair build its buffer tree.
unset_case_analysis [get_ports scan_en]

# a buffer at every port, which sign-off asks for
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# every new cell on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage dplace
write_verilog $build/dplace.v
