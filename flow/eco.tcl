source flow/corners.tcl

read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M5-M6

# the round starts only below these slacks (ps); the flow reads a few ps below sign-off
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        utl::error FLW 60 "no worst slack in: $text"
    }
    return $slack
}

proc read_mode {mode} {
    read_constraints [expr {$mode eq "func" ? $::func_sdc : "constraints/mdd_$mode.sdc"}]
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
}

# extracted timing of the routed database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_routed.spef
}
set setup [worst_slack max]
set hold [worst_slack min]
read_mode shift
set shift_hold [worst_slack min]
read_mode func
puts [format "routed: setup %.2f ps, hold %.2f ps, shift hold %.2f ps" $setup $hold $shift_hold]

if {$setup >= $setup_margin && $hold >= $hold_margin && $shift_hold >= $hold_margin} {
    puts "no ECO: every slack is over its margin"
    write_stage eco
    exit
}

# ECO round
# cells and places before the repair, so that only the nets of new, resized or moved cells lose
# their wires
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
if {$shift_hold < $hold_margin} {
    read_mode shift
    repair_timing -hold -hold_margin $hold_margin
    read_mode func
}
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rewired 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: [dict size $touched] nets of changed cells, $rewired wires taken off"
global_route -end_incremental

# antennas, detailed route and fill as in the routing stage
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
if {$antennas > 0} {
    utl::error FLW 61 "$antennas nets break the antenna rules"
}
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage eco
