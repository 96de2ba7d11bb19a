include = ["signoff/mdd.limits.toml", "signoff/mdd_block.toml", "signoff/mdd_modes.toml", "eco/removed_cells.toml"]
design = "eco/design.json"

# release 1.1: the patched RTL and bench, and the ECO's layout on release 1.0's routed database
[vars]
build = "build/mdd_eco"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/mdd.gds"

# release 1.0's routed layout is the start. Only the cells of the change and its buffers are new; the
# swept cells of the old read-data cones are listed in eco/removed_cells.toml.
[frozen]
start = "build/mdd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the patched netlist gives 458 new cells: 320 gates of the clear in front of the counters, the clear's
# cone of 72 cells with its inverter, and the cones of read-data bits 0 and 1. With about 40 buffers
# for the clear's 320 loads the estimate is 500, and the bound twice that.
[[goal]]
figure = "cells_added"
max = 1000

# every start cell is held where it stands while the new cells are placed and repaired
[[goal]]
figure = "cells_moved"
max = 0

# the new cells' nets, the 320 counter next-state nets that the gates now read, and the start nets
# that gain or lose a pin: an estimate of 900 nets, and the bound twice that
[[goal]]
figure = "nets_rerouted"
max = 1800
