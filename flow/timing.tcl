source flow/common.tcl

read_db $build/dplace.odb
read_constraints $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint constrained, or the stage fails
utl::teeStringBegin
check_setup -verbose
set problems [utl::teeStringEnd]
if {[regexp -nocase {unconstrained|missing|no clock|unclocked|multiple clock|loop} $problems]} {
    utl::error FLW 30 "check_setup: $problems"
}

set report $build/timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach clock {core_clk rxa_clk rxb_clk rxr_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -format summary >> $report
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
