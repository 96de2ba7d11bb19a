include = ["signoff/mdd_1250.limits.toml", "signoff/mdd_block.toml"]
design = "grade_1250/design.json"

# the 1.25 GHz grade: release 1.1's patched RTL and bench, implemented from synthesis on
[vars]
build = "build/mdd_1250"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/mdd.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdd_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_shift.sdc"]

# the slot of releases 1.0 and 1.1: the same ports, pin shapes, pin order and outline
[frozen]
start = "build/mdd/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
