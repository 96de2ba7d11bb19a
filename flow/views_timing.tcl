set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mdd_func.sdc"}]
set cell_vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "RVT LVT"}]

set_thread_count 8

# kit views of one corner; a view with several corners loaded takes the slow corner's
# clock-to-output into the fast one
set kit_lib $platform/lib/NLDM
foreach vt $cell_vts {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach macro $macros {
    read_liberty $kit_lib/$macro.lib
}

read_db $build/final.odb
read_spef $build/final.spef

# functional constraints with the tree built, without the neighbors' drivers, which the model
# would otherwise count into every arc from an input
rename set_driving_cell set_driving_cell_of_neighbors
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_neighbors set_driving_cell
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -library_name mdd_$corner -cell_name mdd $build/views/mdd_$corner.lib
