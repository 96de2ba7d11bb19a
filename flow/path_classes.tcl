set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "dplace"}]

# placed timing with estimated wires and ideal clocks, or the routed layout with its parasitics
if {$stage eq "final"} {
    source flow/corners.tcl
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final.spef
    }
    set setup_scene {-scenes slow}
    set hold_scene {-scenes fast}
} else {
    source flow/common.tcl
    read_db $build/$stage.odb
    read_constraints $func_sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set setup_scene {}
    set hold_scene {}
}

# path classes
# the two loops that stay at one cycle, the stream's ready, the bounded crossings, and the rest
set loop_cells [get_cells {u_msg.walk_* u_msg.ahead_*}]
set cutover_cells [get_cells {u_merge.*_q*}]
set first_stages [get_pins -hierarchical *meta_q*/D]
set words [get_cells -hierarchical u_lane_*.mem_q*]

proc cell_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc class_of {path_end} {
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    if {$start eq "m_axis_tready"} { return tready }
    if {[string match */SI $end]} { return scan_link }
    if {[string match */ENA $end]} { return gate_enable }
    if {[string match *meta_q* $end] || [string match u_lane_*.mem_q* $start]} { return crossing }
    if {[string match u_msg.walk_* $end] || [string match u_msg.ahead_* $end]} { return group_chain }
    if {[string match u_merge.* $end] && [string match u_merge.* $start]} { return cutover }
    if {[string match m_axis_* $end]} { return stream_output }
    return other
}

# depth, threshold mix and wire share of the data path
proc describe {path_end} {
    set points [get_property $path_end points]
    set flavors {R 0 L 0 SL 0}
    set depth 0
    set wire 0.0
    set first [get_property [lindex $points 0] arrival]
    set previous_arrival $first
    set previous_output 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set is_port [expr {[get_full_name $pin] eq [get_name $pin] && [llength [get_ports -quiet [get_full_name $pin]]]}]
        if {!$is_port && [get_property $pin direction] eq "output"} {
            incr depth
            set master [get_property [get_cells [cell_of $pin]] ref_name]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
                dict incr flavors $flavor
            }
            set previous_output 1
        } else {
            if {$previous_output || $is_port} {
                set wire [expr {$wire + $arrival - $previous_arrival}]
            }
            set previous_output 0
        }
        set previous_arrival $arrival
    }
    set xs {}
    set ys {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            set location [[[ord::get_db_block] findBTerm [get_full_name $pin]] getFirstPinLocation]
        } else {
            set location [[[ord::get_db_block] findInst [cell_of $pin]] getLocation]
        }
        lappend xs [expr {[lindex $location end-1] / 1000.0}]
        lappend ys [expr {[lindex $location end] / 1000.0}]
    }
    set box [format "(%.0f, %.0f)-(%.0f, %.0f) um" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set total [expr {[get_property [lindex $points end] arrival] - $first}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    return [format "%7.1f ps  depth %2d  R %2d L %2d SL %2d  wire %4.1f%%  %s -> %s  in %s" \
        [get_property $path_end slack] [expr {$depth - 1}] [dict get $flavors R] [dict get $flavors L] \
        [dict get $flavors SL] $share [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property [lindex $points end] pin]] $box]
}

set report [open $build/path_classes_$stage.rpt w]
puts $report "worst setup path of each class ($stage, slow corner)"
set classes [list \
    group_chain [list -to $loop_cells] \
    cutover [list -from $cutover_cells -to $cutover_cells] \
    tready [list -from [get_ports m_axis_tready]] \
    stream_output [list -to [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]] \
    crossing_first_stage [list -to $first_stages] \
    crossing_word [list -from $words]]
foreach {class filter} $classes {
    set ends [find_timing_paths -path_delay max {*}$setup_scene {*}$filter -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        utl::error FLW 90 "no path in class $class"
    }
    puts $report [format "%-21s %s" $class [describe [lindex $ends 0]]]
}

# the worst endpoints over all classes
set ends [find_timing_paths -path_delay max {*}$setup_scene -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set other ""
foreach path_end $ends {
    if {[class_of $path_end] eq "other"} {
        set other $path_end
        break
    }
}
if {$other eq ""} {
    utl::error FLW 91 "no path outside the named classes among the 400 worst"
}
puts $report [format "%-21s %s" other [describe $other]]

puts $report "\nfive worst setup endpoints ($stage, slow corner)"
foreach path_end [lrange $ends 0 4] {
    puts $report [format "%-21s %s" [class_of $path_end] [describe $path_end]]
}
if {$stage eq "final"} {
    puts $report "\nfive worst hold endpoints (final, fast corner)"
    set ends [find_timing_paths -path_delay min {*}$hold_scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 4]
    foreach path_end $ends {
        puts $report [format "%-21s %s" [class_of $path_end] [describe $path_end]]
        set points [get_property $path_end points]
        set leaves {}
        foreach point [list [lindex $points 0] [lindex $points end]] {
            set inst [[ord::get_db_block] findInst [cell_of [get_property $point pin]]]
            if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
                lappend leaves [[[$inst findITerm CLK] getNet] getName]
            }
        }
        if {[llength $leaves] == 2} {
            puts $report [format "%-21s launch on %s, capture on %s" "" {*}$leaves]
        }
    }
}

# clock gates, where the layout has them
set gate_enables [get_pins -quiet -hierarchical */ENA]
if {[llength $gate_enables]} {
    puts $report "\nfive worst gate-enable endpoints ($stage, slow corner)"
    set ends [find_timing_paths -path_delay max {*}$setup_scene -to $gate_enables -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        puts $report [format "%-21s %s" [class_of $path_end] [describe $path_end]]
    }
    if {$stage eq "final"} {
        puts $report "\nfive worst gate-enable hold endpoints (final, fast corner)"
        set ends [find_timing_paths -path_delay min {*}$hold_scene -to $gate_enables -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach path_end $ends {
            puts $report [format "%-21s %s" [class_of $path_end] [describe $path_end]]
        }
    }
}
close $report
