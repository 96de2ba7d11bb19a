source flow/corners.tcl

# release 1.0's routed database, and the fan-in cones of the changed registers in the patched
# netlist, written by flow/eco_cones.py
set start $::env(ECO_START)
read_db $start/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $build/eco_cones.tcl

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M5-M6

# repair margins (ps), as in the timing ECO of the routed stage
set setup_margin 5
set hold_margin 5

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        utl::error FLW 78 "no worst slack in: $text"
    }
    return $slack
}

# cells of the start database, their places and placement status
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    # the database escapes the brackets of register names
    if {[string first {$} $name] > 0} {
        dict set registers [lindex [split [string map {\\ {}} $name] {$}] 0] $inst
    }
}

remove_fillers
global_route -start_incremental

# the net that a cone input reads in the start database. An input port is read behind its input
# buffer, as every other load of the port is.
proc start_net {source} {
    set kind [lindex $source 0]
    switch $kind {
        register {
            lassign $source kind name pin
            if {![dict exists $::registers $name]} {
                utl::error FLW 70 "register $name is not in the start database"
            }
            set iterm [[dict get $::registers $name] findITerm $pin]
        }
        macro {
            lassign $source kind name pin
            set iterm [[$::block findInst $name] findITerm $pin]
        }
        start {
            # a gated register's own next state in the start database
            lassign $source kind name pin
            set iterm [[dict get $::registers $name] findITerm $pin]
        }
        port {
            set net [[$::block findBTerm [lindex $source 1]] getNet]
            set loads [lsearch -all -inline -not [$net getITerms] NULL]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            utl::error FLW 71 "unknown cone input $source"
        }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 72 "cone input $source has no net"
    }
    return $net
}

# new cells and their nets; nets inside a cone are named after their driver
set touched [dict create]
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 73 "no master $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master eco$name]
}
proc cone_net {source} {
    if {[lindex $source 0] ne "cell"} {
        return [start_net $source]
    }
    lassign $source kind name pin
    set net_name eco${name}_$pin
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    return $net
}
foreach pin $eco_pins {
    lassign $pin name pin_name source
    set net [cone_net $source]
    [[$block findInst eco$name] findITerm $pin_name] connect $net
    dict set touched [$net getName] 1
}

# each changed register takes its new D input; the old one is kept to sweep its cone
set old_nets {}
foreach register $eco_registers {
    lassign $register name source
    set d [[dict get $registers $name] findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect [cone_net $source]
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
}

# sweep: a cell of the start database whose outputs drive nothing is removed, then its inputs are
# looked at in turn. Registers, macros and the clock trees are never swept.
proc drives_nothing {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![drives_nothing $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 74 "net [$net getName] has [llength $drivers] drivers"
    }
    set inst [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string first {$} [$inst getName]] > 0 ||
        [regexp {^clk} [$inst getName]]} {
        utl::error FLW 75 "the sweep reached [$inst getName]"
    }
    set inputs {}
    set live 0
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal] && $other ne $net && ![drives_nothing $other]} {
            set live 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$other getName]
        }
    }
    if {$live} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched $input 1
        lappend queue $input
    }
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] cells removed"
set file [open $build/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# first places: each new cell at the mean of the placed cells that it connects to, repeated so
# that cells deep in a cone move towards their inputs and loads
set new_names [dict create]
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
    dict set new_names [$inst getName] 1
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($pass == 0 && [dict exists $new_names [$peer getName]])} continue
                lassign [$peer getLocation] px py
                incr x $px
                incr y $py
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        }
    }
}

# start cells that have moved or changed their cell
proc changed_start {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] master location
        if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            lappend changed "$name $master [[$inst getMaster] getName] $location [$inst getLocation]"
        }
    }
    return $changed
}

# start cells are held where they stand from here on: the legalizer and the repair's own placement
# of its buffers move cells that are merely placed (r15). New cells are legalized with three free
# sites on each side, since packed around the counters they left more nets than tracks there.
proc hold_start {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 2] ne "PLACED"} continue
        $inst setPlacementStatus $status
    }
}

proc legalize_new {} {
    set new {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} {
            lappend new [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $new] -left 3 -right 3
    detailed_placement
    set_placement_padding -instances [get_cells $new] -left 0 -right 0
    check_placement -verbose
    set moved [changed_start]
    if {[llength $moved] > 0} {
        puts [join [lrange $moved 0 19] \n]
        utl::error FLW 77 "[llength $moved] start cells moved or resized"
    }
}

# repair that keeps start cells as they are, so that it can only buffer nets and size new cells
proc repair_new {parasitics} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch true
        }
    }
    if {$parasitics ne "extracted"} {
        estimate_parasitics $parasitics
    }
    repair_design
    # the timer's repair also swaps pins, removes buffers and touches the clock trees unless told
    # not to; its cell moves reach only the new cells, since the start cells are held
    set keep {-skip_placing_again -skip_pin_swap -remap -skip_buffer_removal -skip_last_gasp}
    if {[worst_slack max] < $::setup_margin} {
        repair_timing -setup -setup_margin $::setup_margin {*}$keep
    }
    if {[worst_slack min] < $::hold_margin} {
        repair_timing -hold -hold_margin $::hold_margin {*}$keep
    }
    puts "ECO: [llength [changed_start]] start cells changed by the repair"
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch false
        }
    }
}

# wires off the nets whose pins changed, those of new and repair cells included; the router
# reroutes those alone
proc reroute_changed {} {
    set added 0
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set ::touched [$net getName] 1
            }
        }
    }
    set rewired 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "ECO: $added cells added in all, [dict size $::touched] nets with changed pins, $rewired wires taken off"
    global_route -end_incremental
}

# the clear fans out from the ring's request registers to 320 counter bits, within the 800 ps that
# the crossing allows, so the new cells need buffers. They are repaired on global routes, which the
# routed start nets keep close to their wires: on placement estimates the repair also buffered
# start nets of paths that the change does not touch (r15).
hold_start FIRM
legalize_new
reroute_changed
estimate_parasitics -global_routing
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "ECO: on the global routes setup %.2f ps, hold %.2f ps" $setup $hold]
for {set round 1} {$round <= 2 && ($setup < $setup_margin || $hold < $hold_margin)} {incr round} {
    global_route -start_incremental
    repair_new -global_routing
    legalize_new
    reroute_changed
    estimate_parasitics -global_routing
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts [format "ECO: after repair %d on the global routes setup %.2f ps, hold %.2f ps" $round $setup $hold]
}
hold_start PLACED
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_tns

# antennas and detailed route as in the routing stage
proc route_changed {} {
    set antennas [check_antennas -report_file $::build/eco_antenna.rpt]
    if {$antennas > 0} {
        utl::error FLW 76 "$antennas nets break the antenna rules"
    }
    detailed_route -output_drc $::build/eco_drc.rpt -verbose 1
    if {[file size $::build/eco_drc.rpt] > 0} {
        detailed_route -output_drc $::build/eco_drc.rpt -verbose 1
    }
}
route_changed

# extracted timing of both modes, and a repair round on the extracted wires where a slack is
# under its margin
proc read_mode {mode} {
    read_constraints constraints/mdd_$mode.sdc
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
}
proc extracted_slacks {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/eco_routed.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/eco_routed.spef
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    read_mode shift
    set shift_hold [worst_slack min]
    read_mode func
    return [list $setup $hold $shift_hold]
}
lassign [extracted_slacks] setup hold shift_hold
puts [format "ECO: routed setup %.2f ps, hold %.2f ps, shift hold %.2f ps" $setup $hold $shift_hold]
for {set round 1} {$round <= 2 && ($setup < $setup_margin || $hold < $hold_margin || $shift_hold < $hold_margin)} {incr round} {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    global_route -start_incremental
    hold_start FIRM
    repair_new extracted
    legalize_new
    hold_start PLACED
    reroute_changed
    route_changed
    lassign [extracted_slacks] setup hold shift_hold
    puts [format "ECO: after the repair on the routed database setup %.2f ps, hold %.2f ps, shift hold %.2f ps" \
        $setup $hold $shift_hold]
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage eco
