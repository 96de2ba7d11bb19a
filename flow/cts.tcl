source flow/corners.tcl

read_db $build/dplace.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# nets above the leaves keep to M5 and M6
set_routing_layers -signal M2-M7 -clock M5-M6

# scan enable left free, so that its buffer tree stays and shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# the platform estimates clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer M5

# clock network below a net, through the buffers and inverters of the tree, and with cells the
# pattern also through the clock gates
proc tree_nets {net {cells {^(BUF|INV|CKINV)}}} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $cells [[$inst getMaster] getName]]} continue
        if {[regexp {^ICG} [[$inst getMaster] getName]] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$out getNet] $cells]
            }
        }
    }
    return $found
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# SRAMs
# the tree builder would give the macros a tree of their own, clocked well ahead of the registers
# around them. Their clock pins are taken off before the tree is built; after it, each gets a buffer
# of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer of the
# register tree, so that it sits at the leaves' level. Hung on a leaf net itself (r06), three SRAM
# pins and 90 um of wire on one leaf made the replay staging SRAM the latest core sink, 304 ps at SS
# against 197 to 245 ps at the registers.
# A macro behind a clock gate of its own is handled the same way through the gate: the gate's
# clock input comes off the tree, and the gate takes the buffer's place beside the macro's pin.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne ""} {
        set gate_clock [$gate findITerm CLK]
        if {[[$gate_clock getNet] getName] ne "core_clk"} {
            utl::error FLW 42 "[$gate getName] before [$inst getName] is clocked by [[$gate_clock getNet] getName]"
        }
        $gate_clock disconnect
    } elseif {[[$clock_pin getNet] getName] ne "core_clk"} {
        utl::error FLW 40 "[$inst getName] is clocked by [[$clock_pin getNet] getName]"
    } else {
        $clock_pin disconnect
    }
    lappend srams [list $inst $gate]
}

# 40 ps for the tree leaves room in the 80 ps budget for the SRAMs and for routing
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40 -apply_ndr none

# SRAM clock pins onto the register tree
set leaf_buffers {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
    if {![drives_registers $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
        }
        if {$input eq ""} continue
        set box [$iterm getBBox]
        lappend leaf_buffers [list $driver $input [$box xCenter] [$box yCenter]]
    }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach entry $srams {
    lassign $entry inst gate
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set best ""
    foreach leaf $leaf_buffers {
        lassign $leaf driver input x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 41 "no leaf of the core_clk tree for [$inst getName]"
    }
    lassign $best driver input
    if {$gate ne ""} {
        # the macro's pin and wire need the drive of the buffer that the gate replaces: an ICGx1
        # gave 385 ps of slew at SS
        $gate swapMaster $sram_gate
        set buffer $gate
        set name [$gate getName]
        [$gate findITerm CLK] connect $input
    } else {
        set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
        set buffer [odb::dbInst_create $block $sram_buffer $name]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
    }
    # outside the macro's edge that holds the pin; the detailed placement below legalizes it
    set outline [$inst getBBox]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set buffer_x [expr {[$outline xMin] - 3 * $units}]
    } else {
        set buffer_x [expr {[$outline xMax] + 2 * $units}]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - $units / 4}]
    $buffer setPlacementStatus PLACED
    puts [format "clock of %s from %s by %s, whose net's nearest leaf buffer %s is %.1f um away" \
        [$inst getName] [$input getName] $name [$driver getName] [expr {$best_distance / double($units)}]]
}

# trunk rule
# nets that drive no register are the trunk, on M5 and M6 by the clock layers above. The rule
# doubles spacing alone: the router writes a doubled width on these layers as a taper of the
# least width, because the cuts under a wire must be as wide as the metal.
create_ndr -name clock_trunk -width *1 -spacing *2
set trunk 0
foreach clock $clocks {
    foreach net [tree_nets [[$block findBTerm $clock] getNet] {^(BUF|INV|CKINV|ICG)}] {
        if {[drives_registers $net]} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "trunk nets with the double rule: $trunk"

# scan order by leaf, where the grade asks for it
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "leaves"} {
    source flow/scan_leaves.tcl
}

estimate_parasitics -placement
report_clock_trees $build/cts_tree.rpt

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_trees $build/cts_timing.rpt
report_worst_slack -max
report_worst_slack -min

write_stage cts
