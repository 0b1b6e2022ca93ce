include = ["signoff/rdt.limits.toml", "signoff/rdt_common.toml", "signoff/rdt_eco_frozen.toml"]
name = "rdt-eco"
design = "build/eco/design.json"

# Release 1.2 is the prefetch ECO on release 1.1's routed database. The
# design file is the patched copy's, so that the function checks, equiv and
# rtl all compare against the change.
[files]
synth = "build/rdt_eco/synth/synth.v"
def = "build/rdt_eco/8_final.def"
gds = "build/rdt_eco/8_final.gds"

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

# ECO TARGETS
# Derived in the specification from the patch's size before the run.
[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5600
