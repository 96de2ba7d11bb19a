set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $build/dplace.def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization; the die is fixed since RTL freeze, 180.144 x 224.100 um
if {[$die xMin] != 0 || [$die yMin] != 0 || abs([um [$die xMax]] - 180.144) > 1e-6 || abs([um [$die yMax]] - 224.100) > 1e-6} {
    fail [format "die %.3f x %.3f um, fixed at 180.144 x 224.100 um" [um [$die dx]] [um [$die dy]]]
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.25) > 0.02} {
    fail [format "core aspect %.3f, planned 1.25" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
if {$utilization < 0.50 || $utilization > 0.62} {
    fail [format "utilization %.1f%%, planned 52%% at the floorplan and at most 62%% placed" [expr {100 * $utilization}]]
}

# macros: fixed, facing west, in their regions, with no cell inside their halo
set halo 1.08
set edge_slack 2.2
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
        fail "[$inst getName] is [$inst getOrient] [$inst getPlacementStatus], not fixed at R0 with its pins to the west"
    }
    if {$master eq "fakeram_256x64" && [um [expr {[$core yMax] - [$box yMax]}]] > $edge_slack} {
        fail "[$inst getName] is not in the row along the north edge"
    }
    if {$master eq "fakeram_256x128" && ([um [expr {[$box yMin] - [$core yMin]}]] > $edge_slack \
            || [$box xMin] < [$core xMax] - [$core dx] / 3)} {
        fail "[$inst getName] is not in the south-east corner"
    }
    set x0 [expr {[$box xMin] - round($halo * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo * $dbu)}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            fail "[$other getName] lies within the halo of [$inst getName]"
        }
    }
}

# keep-out along the west edge
set strip 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] - [$core xMin] < 0.5 * $dbu && [$box getDY] >= 0.99 * [$core dy] && [$blockage getMaxDensity] <= 50} {
        set strip 1
    }
}
if {!$strip} {
    fail "no partial blockage keeps the west edge for port logic"
}

# pins: sides and order as in the pin-order file, on M4 and M6
set expected {west {} east {}}
set file [open $pin_order]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict lappend expected [lindex $line 0] [lindex $line 1]
}
close $file
set found {west {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "[$bterm getName] has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M6}} {
        fail "[$bterm getName] is on $layer"
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        fail "[$bterm getName] is on neither the west nor the east edge"
        continue
    }
    dict lappend found $side [list [$bterm getName] [expr {[$box yMin] + [$box yMax]}]]
}
foreach side {west east} {
    set placed [lmap entry [lsort -integer -decreasing -index 1 [dict get $found $side]] { lindex $entry 0 }]
    set wanted [dict get $expected $side]
    if {$placed ne $wanted} {
        set i 0
        while {[lindex $placed $i] eq [lindex $wanted $i]} { incr i }
        fail "$side pins differ from the pin order at position $i from the north: [lindex $placed $i] placed, [lindex $wanted $i] listed"
    }
}
set middle [expr {([$die yMin] + [$die yMax])}]
foreach entry [dict get $found east] {
    lassign $entry name y
    if {$name eq "core_clk" && abs($y - $middle) > 2 * 2.16 * $dbu} {
        fail "core_clk is not at the middle of the east edge"
    }
}

# scan chains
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
# the scan flop that a net feeds, through the buffers and inverters that repair may have put in
proc next_flop {net {depth 0}} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    if {$depth < 8} {
        foreach buffer $buffers {
            set flop [next_flop [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}
proc reaches_port {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set on_chain {}
foreach {k clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set count 0
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        if {[dict exists $on_chain [$flop getName]]} {
            fail "chain $k comes back to [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $k
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
            fail "chain $k leaves $clock at [$flop getName]"
        }
        set last $flop
        set net [[$flop findITerm QN] getNet]
        incr count
    }
    if {$last eq "" || ![reaches_port $net scan_out\[$k\]]} {
        fail "chain $k does not reach scan_out\[$k\]"
    } elseif {[string match *meta_q* [$last getName]]} {
        fail "chain $k ends on the synchronizer stage [$last getName]"
    }
    puts "chain $k $clock $count flops"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match *async_q* [$inst getName]]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        fail "[$inst getName] is on no chain"
    }
}

# routing layers: signals on M1 to M7, the grid's top straps above
foreach script [glob flow/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $text] {
        if {$top ne "M7"} {
            fail "$script routes signals up to $top"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    fail "[$bterm getName] has a pin above M7"
                }
            }
        }
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
