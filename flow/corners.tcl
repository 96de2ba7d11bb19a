define_corners slow fast

# common.tcl reads the slow views without naming a corner, which the timer refuses once corners
# are defined, so its reads are sent to the slow corner here.
rename read_liberty read_liberty_for_corner
proc read_liberty {file} { read_liberty_for_corner -corner slow $file }
source flow/common.tcl
rename read_liberty {}
rename read_liberty_for_corner read_liberty

# fast corner, for hold; the SRAMs have one view for both
# the kit holds two fast views of the RVT SIMPLE group; the older one is of the slow view's release.
set kit_lib $platform/lib/NLDM
foreach vt $cell_vts {
    read_liberty -corner fast $kit_lib/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner fast [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
}
foreach macro $macros {
    read_liberty -corner fast $kit_lib/$macro.lib
}

set clocks {core_clk rxa_clk rxb_clk rxr_clk ring_clk}

proc report_clock_trees {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        foreach clock $::clocks {
            puts $report "== $clock $corner"
            with_output_to_variable text {
                report_clock_latency -clock $clock -scenes $corner -digits 1
                report_clock_skew -clock $clock -scenes $corner -digits 1
                report_clock_skew -hold -clock $clock -scenes $corner -digits 1
                foreach side {max min} {
                    report_checks -path_delay $side -path_group $clock -scenes $corner -format end \
                        -group_path_count 1 -digits 1
                }
            }
            puts $report $text
        }
    }
    close $report
}
