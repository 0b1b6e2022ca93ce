include = ["signoff/rdt.limits.toml", "signoff/rdt_common.toml"]
design = "design.json"

[files]
synth = "build/rdt/synth/synth.v"
def = "build/rdt/6_2_final.def"
gds = "build/rdt/6_2_final.gds"

# MODES
# CLK_PERIOD_NS is the period of clk in func, and FUNC_PERIOD_NS the
# functional period that bounds the crossings and the reset inputs; both are
# set in both modes (specification, *Constraints*).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "11.764", FUNC_PERIOD_NS = "11.764" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "11.764", FUNC_PERIOD_NS = "11.764" }

# JUMP RUNS
# A bench takes twelve runs at most, so the runs of the prefetch ring form a
# second bench of the same top beside the base runs. The full-rate jump run
# is the first bench's twelfth, so that the release's mutation check counts it.
[[extra_bench]]
top = "rdt_tb"
files = ["tb/rdt_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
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

# BURST BENCH
# Input beats in bursts on consecutive cycles after a jump decided with more
# than the least lead, where the running ring leaves the prefetch one read
# in eight pairs and a lost read delays the jump's first pair.
[[extra_bench]]
top = "rdt_burst_tb"
files = ["tb/rdt_burst_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=burst"]
