source flow/corners.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# extraction drops the router's patches, so the layout is written first
write_stage final
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/final.v

# extraction
# the kit has one set of rules, read for each corner apart so that the fast corner's hold is
# timed on its own parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

# timing over both corners, then setup at the slow corner and hold at the fast one
set report $build/final_timing.rpt
with_output_to_variable text {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
    foreach clock $clocks {
        report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 3 -format summary
        report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 3 -format summary
    }
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $report w]
puts $file $text
close $file
report_clock_trees $build/final_clocks.rpt

# shift mode, for hold
read_constraints constraints/mdd_shift.sdc
set_propagated_clock [all_clocks]
with_output_to_variable text {
    puts "shift mode"
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
}
set file [open $report a]
puts $file $text
close $file
