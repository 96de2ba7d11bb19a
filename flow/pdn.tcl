source flow/common.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, top straps and the block's supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps every 2.16 um, so that the 4.3 um of rows in each channel between SRAMs reach a pair
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
# the 1.25 GHz grade only (DIR_RAM_STRAPS=1): the template directory SRAM draws some 6.6 mA of
# supply current (its clock pin's 3.36 mW in Liberty, 1.11 mW of static power from the limits and
# 0.13 mW of leakage; 6.58 mA through the vias under its outline in the sign-off's current table,
# run r34) through a 14.6 x 6 um outline, about twenty times the density of the cells around
# it, into thin M4 bars that only the M5 straps every 2.16 um reach. Its supply node read the
# grade's worst static drop (1.989%, run r26), and layers made ideal one at a time showed the M4
# bars, the M5 straps and the M6 and M7 straps above it sharing the loss. Extra straps halve the
# pitch of M5 across the macro, of M6 through it and of M7 beside it, each pair midway between
# two of the grid's own, over the whole core like them.
set dir_ram_straps [expr {[info exists ::env(DIR_RAM_STRAPS)] ? $::env(DIR_RAM_STRAPS) : ""}]
if {$dir_ram_straps ni {"" 0 1}} {
    utl::error FLW 8 "DIR_RAM_STRAPS must be empty, 0 or 1, not '$dir_ram_straps'"
}
if {$dir_ram_straps eq "1"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]
    set dir_ram [[ord::get_db_block] findInst u_msg.u_dir_ram.u_macro]
    if {$dir_ram eq "NULL"} { utl::error FLW 7 "DIR_RAM_STRAPS: no template directory SRAM" }
    set box [$dir_ram getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    # pairs midway between the grid's own: first offset and count of those inside [lo, hi]
    proc midway {base pitch origin lo hi} {
        set first [expr {int(ceil(($lo - $origin - $base - $pitch / 2.0) / $pitch - 1e-6))}]
        set last [expr {int(floor(($hi - $origin - $base - $pitch / 2.0) / $pitch + 1e-6))}]
        return [list [format %.3f [expr {$base + $pitch / 2.0 + $first * $pitch}]] [expr {$last - $first + 1}]]
    }
    lassign [midway 0.3 2.16 $core_x $x0 $x1] offset count
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset $offset -number_of_straps $count
    lassign [midway 0.513 5.4 $core_y [expr {$y0 - 0.2}] $y1] offset count
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $offset -number_of_straps $count
    lassign [midway 2.0 10.8 $core_x [expr {$x0 - 2.7}] [expr {$x1 + 2.7}]] offset count
    add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $offset -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default vias stand 34 nm apart between M6 and M7 and break the 45 nm cut spacing; the
# same holds between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins are M4 bars, which the core's M5 straps cross
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x28} \
    -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# the kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
