source flow/common.tcl

read_verilog $build/synth.v
link_design mdd
read_constraints $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell area of the netlist, with every plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline is fixed since RTL freeze, because both neighbors abut it: 3,256 sites by 814 rows,
# the core that 52% of the frozen netlist's first synthesis gave at 1.25:1. The starting
# utilization is still computed, and a netlist that no longer fits the plan's 52% +- 1% stops here.
set row 0.27
set site 0.054
set core_width [expr {3256 * $site}]
set core_height [expr {814 * $row}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells with scan %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%% of the fixed core" $start_utilization]
if {$start_utilization > 53.0} {
    utl::error FLW 7 [format "the netlist needs %.1f%% of the fixed core, over the plan's 52%% + 1%%" \
        $start_utilization]
}

# the margin is a whole number of rows, sites and M4/M5 tracks, so the grid below stays aligned.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# every SRAM has all its pins on its left edge, so R0 faces them west, toward the logic that uses
# them. Positions are snapped to 2.16 um, a whole number of sites, rows and M4 tracks.
set grid 2.16
set channel 6.48
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
proc snap {value step} { expr {$step * floor($value / $step + 1e-6)} }
proc macro_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 2 "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
proc place_at {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# gap-buffer banks and replay staging in one row along the north edge, east of the lanes
set row_macros {}
foreach pattern {*u_gap_ram0.u_macro *u_gap_ram1.u_macro *u_gap_ram2.u_macro *u_gap_ram3.u_macro *u_stage_ram.u_macro} {
    lappend row_macros [macro_of fakeram_256x64 $pattern]
}
set width_256x64 16.72
set height_256x64 42.0
set row_y [snap [expr {$core_top - $height_256x64}] $grid]
set x [snap [expr {$core_right - [llength $row_macros] * ($width_256x64 + $channel) + $channel}] $grid]
foreach inst $row_macros {
    place_at $inst $x $row_y
    set x [expr {$x + [snap [expr {$width_256x64 + $channel}] $site]}]
}

# descriptor tables in the south-east corner, template directory above the western one
set width_256x128 16.72
set height_256x128 84.0
set desc1_x [snap [expr {$core_right - $width_256x128}] $grid]
set desc0_x [snap [expr {$desc1_x - $channel - $width_256x128}] $grid]
place_at [macro_of fakeram_256x128 *u_desc_ram1.u_macro] $desc1_x $core_bottom
place_at [macro_of fakeram_256x128 *u_desc_ram0.u_macro] $desc0_x $core_bottom
set dir_y [expr {[snap [expr {$core_bottom + $height_256x128}] $grid] + $grid}]
place_at [macro_of fakeram7_64x28 *u_dir_ram.u_macro] $desc0_x $dir_y

# legal macros: inside the core, on the grid, apart, facing west
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
        utl::error FLW 3 "[$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        utl::error FLW 4 "[$inst getName] is [$inst getOrient], [$inst getPlacementStatus]"
    }
    if {abs($x0 / $site - round($x0 / $site)) > 1e-6 || abs($y0 / $grid - round($y0 / $grid)) > 1e-6} {
        utl::error FLW 5 "[$inst getName] at $x0 $y0 is off the grid"
    }
    foreach other $placed {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            utl::error FLW 6 "[$inst getName] overlaps $name"
        }
    }
    lappend placed [list [$inst getName] $x0 $y0 $x1 $y1]
}

# keep-outs
# tapcell cuts the rows within a 1.08 um halo of each macro, so no cell touches a macro's edge. The
# west edge is kept for port logic: a 6.48 um strip inside the row-end caps takes cells up to 40%
# density, so registers at the pins find room and nothing else settles there.
set halo 1.08
set strip [odb::dbBlockage_create $block [expr {round(($core_left + 0.216) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($core_left + 6.48) * $dbu)}] [expr {round($core_top * $dbu)}]]
$strip setMaxDensity 40

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins, in the neighbors' order, on M4 and M6 by turns
set sides {west {} east {}}
set pin_file [open flow/pin_order.txt]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side name
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 7 "pin order names $name, which is no port of mdd"
    }
    dict lappend sides $side $name
}
close $pin_file
set ordered [concat {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
    set count [llength [lsearch -all -exact $ordered [$bterm getName]]]
    if {$count != 1} {
        utl::error FLW 8 "[$bterm getName] stands $count times in the pin order"
    }
}

set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set pin_width {M4 0.024 M6 0.032}
set pin_depth 0.24
proc pin_at {name index x y} {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set offset [dict get $::track_offset $layer]
    set pitch [dict get $::track_pitch $layer]
    set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $::pin_depth [dict get $::pin_width $layer]] -force_to_die_boundary
}

# west edge: even spacing over the core's height, from the north
set west [dict get $sides west]
set west_pitch [expr {$core_height / [llength $west]}]
set index 0
foreach name $west {
    pin_at $name $index 0 [expr {$core_top - ($index + 0.5) * $west_pitch}]
    incr index
}

# east edge: core_clk at mid-height, the ring above and scan below
set east [dict get $sides east]
set east_pitch 2.16
set middle [lsearch -exact $east core_clk]
set index 0
foreach name $east {
    pin_at $name $index $die_width [expr {$die_height / 2 + ($middle - $index) * $east_pitch}]
    incr index
}

write_stage floorplan
