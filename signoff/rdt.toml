include = ["signoff/rdt.limits.toml", "signoff/rdt_common.toml"]
design = "design.json"

[files]
synth = "build/rdt/synth/synth.v"
def = "build/rdt/6_2_final.def"
gds = "build/rdt/6_2_final.gds"

# JUMP RUNS
# A bench takes twelve runs at most, so the runs of the prefetch ring form a
# second bench of the same top beside the base runs.
[[extra_bench]]
top = "rdt_tb"
files = ["tb/rdt_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=jump_full",
    "+test=jump_series",
    "+test=jump_lead",
    "+test=jump_phase",
    "+test=jump_400",
    "+test=jump_queue",
    "+test=jump_catchup",
    "+test=jump_short",
    "+test=jump_abort",
    "+test=jump_overrun",
]
