source flow/common.tcl

set mode $::env(VIEW_MODE)
read_db $build/final.odb

# the budgets' reference registers are picked at the mean clock arrival, which the routed
# parasitics move by some 80 ps on core_clk
read_spef $build/final.spef

# constraints of one mode as the timer reads them with the tree built, port budgets resolved
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $func_sdc : "constraints/mdd_$mode.sdc"}]
set_propagated_clock [all_clocks]
file mkdir $build/views
write_sdc -digits 3 $build/views/mdd_$mode.sdc

# abstract, written once
if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/views/mdd.lef
}
