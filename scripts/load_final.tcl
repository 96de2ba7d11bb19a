set build $::env(BUILD)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc cannot_run {text} {
    puts "FAIL  $text"
    puts "$::check: cannot run"
    exit 1
}

foreach file [list $build/final.v $build/final.spef] {
    if {![file readable $file]} {
        cannot_run "$file is missing"
    }
}

# kit views at three corners
# the kit holds two fast views of the RVT SIMPLE group; the older one is of the other views' release.
define_corners ss tt ff
foreach corner {ss tt ff} {
    set suffix [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
        read_liberty -corner $corner $kit_lib/$macro.lib
    }
}

# routed netlist and its parasitics
read_verilog $build/final.v
link_design mdd
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mdd_func.sdc"}]
set_propagated_clock [all_clocks]
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/final.spef
}

# a parasitics file of another netlist reads with warnings only, so every net that has a load
# must be annotated. Unannotated drivers of unused outputs (such as a half adder's CON) are fine.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    cannot_run "no parasitic annotation report"
}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        cannot_run "$build/final.spef has no parasitics for net [get_full_name $net]"
    }
}
