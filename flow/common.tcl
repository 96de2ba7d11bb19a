set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x28}

# the speed grade: its functional constraints and the threshold flavors that repair may use
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mdd_func.sdc"}]
set cell_vts [expr {[info exists ::env(CELL_VTS)] ? $::env(CELL_VTS) : "RVT LVT"}]
set fillers {}
foreach vt $cell_vts {
    lappend fillers FILLER_ASAP7_75t_[string range $vt 0 end-2] FILLERxp5_ASAP7_75t_[string range $vt 0 end-2]
}

set_thread_count 8

# kit views, slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt $cell_vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# a constraint whose query matches nothing only warns in the timer, so the stage stops on it here.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^\[?WARNING|^Warning} $line] && [regexp -nocase {not found|matches nothing|no objects} $line]} {
            utl::error FLW 1 "$sdc: $line"
        }
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
