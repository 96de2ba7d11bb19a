source flow/common.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock domain of a flop: the port reached back through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni [dict values $chain_clocks]} {
        utl::error FLW 20 "[$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# chains run in 5.4 um bands from the north, east to west and back, so neighbors in a chain are
# neighbors on the die. The core domain is cut into four bands of equal length, one a chain.
set band 5.4
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(-$y / $::band)}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
set core [lsort -real -decreasing -index 2 [dict get $domains core_clk]]
set quarter [expr {int(ceil([llength $core] / 4.0))}]
for {set k 0} {$k < 4} {incr k} {
    dict set chains $k [serpentine [lrange $core [expr {$k * $quarter}] [expr {($k + 1) * $quarter - 1}]]]
}
foreach {k clock} {4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk} {
    dict set chains $k [serpentine [dict get $domains $clock]]
}

# a chain never ends on a synchronizer's first stage, whose output would then reach a port
# through no second flop.
dict for {k flops} $chains {
    set last [lindex $flops end]
    if {![string match *meta_q* [$last getName]]} continue
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match *meta_q* [[lindex $flops $i] getName]]} break
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
    dict set chains $k $flops
}

# stitching
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
set report [open $build/scan_chains.txt w]
set order [open $build/scan_order.txt w]
dict for {k flops} $chains {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
        puts $order "$k [$flop getName]"
    }

    # scan_out is tied low through a buffer in the RTL's netlist; that buffer now takes the chain
    set port_net [[$block findBTerm scan_out\[$k\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 21 "scan_out\[$k\] is not driven by a buffer"
    }
    [$driver findITerm A] connect $net
    $driver setLocation {*}[[lindex $flops end] getLocation]
    $driver setPlacementStatus PLACED

    puts $report "chain $k [dict get $chain_clocks $k] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
close $order

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# each chain, traced from its port, stays in its clock domain
dict for {k flops} $chains {
    set clock [dict get $chain_clocks $k]
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set count 0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        if {[clock_port [[$next findITerm CLK] getNet]] ne $clock} {
            utl::error FLW 22 "chain $k leaves $clock at [$next getName]"
        }
        incr count
        set net [[$next findITerm QN] getNet]
    }
    if {$count != [llength $flops]} {
        utl::error FLW 23 "chain $k traces $count flops of [llength $flops]"
    }
}

write_stage stitch
