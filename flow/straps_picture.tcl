# The supply grid around the template directory SRAM of one routed layout, without signal wires and
# cells, 20 um each side of the macro: the grade's extra straps show as M5 and M6 at half pitch
# over it and M7 beside it (make straps-pictures, run r30).
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $build/final.def

set sram [[ord::get_db_block] findInst u_msg.u_dir_ram.u_macro]
if {$sram eq "NULL"} {
    utl::error FLW 95 "no template directory SRAM in $build/final.def"
}
set box [$sram getBBox]
set area [list [expr {[$box xMin] / 1000.0 - 20}] [expr {[$box yMin] / 1000.0 - 20}] \
    [expr {[$box xMax] / 1000.0 + 20}] [expr {[$box yMax] / 1000.0 + 20}]]
save_image -area $area -resolution 0.08 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(OUT)
