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

# port buffers
# setup repair may fold a port's buffer into the logic behind it (seen on one ring input at 800 ps),
# so a port left without one gets it back, held against later repair. scan_mode, held by case
# analysis, has none, as buffer_ports leaves it.
set held {core_clk rxa_clk rxb_clk rxr_clk ring_clk scan_mode}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $held || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        puts "port buffer [get_full_name $buffer] put back on $name"
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# every new cell on the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage dplace
write_verilog $build/dplace.v
