source flow/common.tcl

read_db $build/pdn.odb

# each plain flop becomes the scan flop of the same drive and threshold. SDFH has only QN, as
# DFFHQN has, so the function is kept and every chain inverts at each stage. The synchronizers'
# asynchronous-reset flops have no scan twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

set left [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*" *]]
if {$left} {
    utl::error FLW 10 "$left plain flops were left"
}

global_connect
write_stage scan
