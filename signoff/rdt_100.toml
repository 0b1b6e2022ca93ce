# The 100 MHz grade: the same layout as signoff/rdt.toml, judged with the
# grade's limits, periods and design file.
include = ["signoff/rdt_100.limits.toml", "signoff/rdt_common.toml"]
design = "design_100.json"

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
vars = { CLK_PERIOD_NS = "10.0", FUNC_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "10.0", FUNC_PERIOD_NS = "10.0" }

# POWER
# The grade's workload runs at its own period.
[power]
workload = "+test=workload"

# JUMP RUNS
# A bench takes twelve runs at most, so the runs of the prefetch ring form a
# second bench of the same top beside the base runs. The full-rate jump run
# is the first bench's twelfth, so that the release's mutation check counts it. Like every run of the
# grade's design file, they run at 9.95 ns (specification, *Speed grades*).
[[extra_bench]]
top = "rdt_tb"
files = ["tb/rdt_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=jump_series +period_ns=9.95",
    "+test=jump_lead +period_ns=9.95",
    "+test=jump_phase +period_ns=9.95",
    "+test=jump_400 +period_ns=9.95",
    "+test=jump_queue +period_ns=9.95",
    "+test=jump_catchup +period_ns=9.95",
    "+test=jump_short +period_ns=9.95",
    "+test=jump_abort +period_ns=9.95",
    "+test=jump_overrun +period_ns=9.95",
]

# BURST BENCH
# Input beats in bursts on consecutive cycles after a jump decided with more
# than the least lead, where the running ring leaves the prefetch one read
# in eight pairs and a lost read delays the jump's first pair.
[[extra_bench]]
top = "rdt_burst_tb"
files = ["tb/rdt_burst_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=burst +period_ns=9.95"]
