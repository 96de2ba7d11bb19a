include = ["signoff/mdd_lp.limits.toml", "signoff/mdd_block.toml", "signoff/mdd_modes.toml"]
design = "lp/design.json"

# release 1.3: release 1.1's patched RTL with clock gates, and its bench, implemented from synthesis on
[vars]
build = "build/mdd_lp"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/mdd.gds"

# the slot of releases 1.0 and 1.1: the same ports, pin shapes, pin order and outline
[frozen]
start = "build/mdd/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
