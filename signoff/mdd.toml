include = ["signoff/mdd.limits.toml", "signoff/mdd_block.toml", "signoff/mdd_modes.toml"]
design = "design.json"

# the build folder; a trial layout is judged with -D build=build/NAME
[vars]
build = "build/mdd"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/mdd.gds"
