include = ["signoff/rdt.limits.toml", "signoff/rdt_common.toml"]
design = "design.json"

[files]
synth = "build/rdt/synth/synth.v"
def = "build/rdt/6_2_final.def"
gds = "build/rdt/6_2_final.gds"
