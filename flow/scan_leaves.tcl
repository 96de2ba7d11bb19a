# scan chains reordered by clock leaf, once the tree is built
# A chain link between flops on different leaf nets sees the skew between the leaves at hold, with
# no logic in between; stitched by location alone, most links cross leaves. Each chain keeps its
# flops, visits its leaves one after another (nearest first) and walks each leaf's flops by nearness,
# so only one link per leaf crosses, and hold repair pads those.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# next flop of a chain: the scan input on a net, looked for through repair buffers and inverters.
# Timing repair can hang a scan input deep in a flop's functional buffer tree (eight levels seen), so
# the search goes down to trace_depth levels, and the chains must then hold every scan flop.
set trace_depth 32
proc scan_load {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return [list $inst $iterm]
        }
    }
    if {$depth == 0} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set found [scan_load $out [expr {$depth - 1}]]
        if {[llength $found]} { return $found }
    }
    return {}
}

proc position {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# chains as stitched
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 rxa_clk 5 rxb_clk 6 rxr_clk 7 ring_clk}
set chains {}
set first_nets {}
dict for {k clock} $chain_clocks {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set flops {}
    set found [scan_load $net $trace_depth]
    if {![llength $found]} {
        utl::error FLW 42 "scan_in\[$k\] reaches no scan input"
    }
    dict set first_nets $k [[lindex $found 1] getNet]
    while {[llength $found]} {
        set flop [lindex $found 0]
        lappend flops $flop
        set found [scan_load [[$flop findITerm QN] getNet] $trace_depth]
        if {[llength $flops] > 100000} {
            utl::error FLW 43 "chain $k does not end"
        }
    }
    dict set chains $k $flops
}

# every scan flop is on a traced chain, since the stitching put each on one; a chain whose trace
# stops early would be stitched anew without the rest of its flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set traced 0
dict for {k flops} $chains {
    incr traced [llength $flops]
}
if {$traced != $scan_flops} {
    utl::error FLW 45 "the chains trace $traced of $scan_flops scan flops"
}

# leaf order within each chain
set crossings_before 0
set crossings_after 0
set reordered {}
dict for {k flops} $chains {
    set leaves {}
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
        if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
        set previous $leaf
    }

    set order {}
    set here [position [lindex $flops 0]]
    set left $leaves
    while {[dict size $left]} {
        set best ""
        dict for {leaf members} $left {
            foreach flop $members {
                set gap [distance $here [position $flop]]
                if {$best eq "" || $gap < $best_gap} {
                    set best $leaf
                    set best_gap $gap
                }
            }
        }
        set members [dict get $left $best]
        dict unset left $best
        while {[llength $members]} {
            set index 0
            set nearest ""
            set i 0
            foreach flop $members {
                set gap [distance $here [position $flop]]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set index $i
                }
                incr i
            }
            set flop [lindex $members $index]
            lappend order $flop
            set here [position $flop]
            set members [lreplace $members $index $index]
        }
    }

    # no chain ends on a synchronizer's first stage
    if {[string match *meta_q* [[lindex $order end] getName]]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            if {![string match *meta_q* [[lindex $order $i] getName]]} break
        }
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    set previous ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_after }
        set previous $leaf
    }
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 44 "chain $k reordered [llength $order] of [llength $flops] flops"
    }
    dict set reordered $k $order
}

# stitching anew
# the old links are taken off first; buffers and inverters that served only scan inputs are left
# without loads and removed.
dict for {k flops} $chains {
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
}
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
set order_file [open $build/scan_order.txt w]
dict for {k flops} $reordered {
    set net [dict get $first_nets $k]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
        puts $order_file "$k [$flop getName]"
    }

    # scan_out keeps its port buffer, which now takes the new last flop
    set port_net [[$block findBTerm scan_out\[$k\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 45 "scan_out\[$k\] is not driven by a buffer"
    }
    [$driver findITerm A] connect $net
    puts $report "chain $k [dict get $chain_clocks $k] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
close $order_file

set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set changed 1
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan order by leaf: $crossings_before leaf crossings in the chains before, $crossings_after after, $removed unloaded buffers and inverters removed"
