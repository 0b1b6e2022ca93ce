# The 100 MHz grade of the ECO: the same layout as signoff/rdt_eco.toml,
# judged with the grade's limits, periods and design file.
include = ["signoff/rdt_100.limits.toml", "signoff/rdt_common.toml"]
name = "rdt_100-eco"
design = "build/eco/design_100.json"

# The ECO on release 1.6's routed database. The design file is the patched
# copy's, so that the function checks, equiv and rtl judge the change.
[files]
synth = "build/rdt_eco/synth/synth.v"
def = "build/rdt_eco/7_final.def"
gds = "build/rdt_eco/7_final.gds"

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

# SECOND BENCH
# A bench takes twelve runs at most, so the runs of the prefetch ring and the
# first read after a fabric reset form a second bench of the same top beside
# the base runs. The full-rate jump run is the first bench's twelfth, so that
# the release's mutation check counts it. Like every run of the grade's
# design file, they run at 9.95 ns (specification, *Speed grades*).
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
    "+test=fabric_first_read +period_ns=9.95",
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

# FROZEN LAYOUT
# Release 1.6's final layout is the start. The change removes the two settle
# flops that the single flop replaces, their hold buffers, the buffer and tie
# cell that fed the first flop its constant, and the fabric tree's leaf
# buffer that reached synchronizer flops alone.
[frozen]
start = "build/rdt/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed by the change: two settle flops, their four hold buffers, the constant's buffer and tie cell, and one leaf buffer of the fabric reset tree"
except = [
    "_64441_",
    "fabric_reset_0_1",
    "hold19864",
    "hold19865",
    "hold19949",
    "hold19950",
    "load_slew24396",
    "u_host_if.count_settle[0]$_DFF_PP0_",
    "u_host_if.count_settle[1]$_DFF_PP0_",
]

# ECO TARGETS
# Derived in the specification from the change, before the layout run.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
