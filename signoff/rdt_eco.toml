include = ["signoff/rdt.limits.toml", "signoff/rdt_common.toml"]
name = "rdt-eco"
design = "build/eco/design.json"

# The function checks of release 1.2's patched copy (make eco-function-checks).
# The design file is the copy's, so that they judge the change.

# JUMP RUNS
# A bench takes twelve runs at most, so the jump cases run as a second bench
# of the same top beside the base runs.
[[extra_bench]]
top = "rdt_tb"
files = ["build/eco/tb/rdt_tb.sv"]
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
