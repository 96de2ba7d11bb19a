# The stream-ready paths of one routed layout: every endpoint that m_axis_tready reaches, at the slow
# corner with the parasitics that PARASITICS names (the sign-off's SS extraction), the five worst with
# their place, and the worst path cell by cell with each cell's kind and place, and its distance from
# the template directory SRAM. A diagnosis, not a check: it judges nothing, and stops where it finds
# no such path.
source flow/common.tcl
read_db $build/final.odb
# parasitics of another layout only warn in the timer, and give slacks that mean nothing: stop on them
utl::teeStringBegin
read_spef $::env(PARASITICS)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[regexp {WARNING} $line] && [regexp {has no (pin|node)|not found} $line]} {
        utl::error FLW 94 "$::env(PARASITICS) does not fit $build/final.odb: $line"
    }
}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set sram [$block findInst u_msg.u_dir_ram.u_macro]
if {$sram eq "NULL"} {
    utl::error FLW 91 "no template directory SRAM in $build/final.odb"
}
set sram_box [$sram getBBox]

proc place_of {cell} {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
        utl::error FLW 92 "no instance $cell"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    # distance from the SRAM's outline, 0 inside it
    set dx [expr {max(0, max([$::sram_box xMin] / 1000.0 - $x, $x - [$::sram_box xMax] / 1000.0))}]
    set dy [expr {max(0, max([$::sram_box yMin] / 1000.0 - $y, $y - [$::sram_box yMax] / 1000.0))}]
    return [format "(%5.1f, %5.1f) um, %5.1f um from the SRAM" $x $y [expr {hypot($dx, $dy)}]]
}

proc cell_of {pin} {
    return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

set ends [find_timing_paths -path_delay max -from [get_ports m_axis_tready] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
set count [llength $ends]
if {$count == 0} {
    utl::error FLW 93 "no path from m_axis_tready in $build"
}
set slacks {}
foreach path_end $ends {
    lappend slacks [get_property $path_end slack]
}

set report [open $::env(REPORT) w]
puts $report "stream-ready paths of $build, slow corner, parasitics $::env(PARASITICS)"
puts $report [format "endpoints %d  worst %.1f ps  tenth %.1f ps  median %.1f ps  best %.1f ps" $count \
    [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]] [lindex $slacks end]]
puts $report "five worst endpoints"
foreach path_end [lrange $ends 0 4] {
    set end [get_full_name [get_property [lindex [get_property $path_end points] end] pin]]
    puts $report [format "  %6.1f ps  %-42s %s" [get_property $path_end slack] $end [place_of [cell_of $end]]]
}
puts $report "worst path"
foreach point [get_property [lindex $ends 0] points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string first / $pin] < 0} {
        puts $report [format "  %7.1f ps  %-44s port" [get_property $point arrival] $pin]
        continue
    }
    set cell [cell_of $pin]
    puts $report [format "  %7.1f ps  %-44s %-24s %s" [get_property $point arrival] $pin \
        [get_property [get_cells $cell] ref_name] [place_of $cell]]
}
close $report
