source flow/common.tcl

read_db $build/scan.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# the cells fill about a third of the room left by the macros; a target density of 0.6 keeps each
# unit's cluster tight beside its pins and SRAMs.
global_placement -timing_driven -density 0.6

write_stage place
