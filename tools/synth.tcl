lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# slow corner, RVT and LVT; the macros come last, so the cells set the time unit
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the small xp cells crowd the pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

read_rtl -top $top $sources

# registers pair by name with the RTL, never as complements, and equal copies stay
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# word-level reference for the equivalence check
synthesize -words $out_dir/synth_words.v

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt

set all_cells 0
set logic_cells 0
foreach cell [get_cells *] {
    incr all_cells
    if {[get_property $cell is_buffer] || [string match TIE* [get_property $cell ref_name]]} continue
    incr logic_cells
}
set counts [open $out_dir/synth_counts.txt w]
puts $counts "all_cells $all_cells"
puts $counts "logic_cells $logic_cells"
close $counts

write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
