# SIMULATION
BENCH_TOP      := rdt_tb
BENCH_RUNS     := workload rate160 loads behind core_reset fabric_reset \
                  reset_sweep ahb clamp restart test_mode
BENCH_DIR      := build/bench
BENCH_PERIOD   := 11.764
BENCH_SEED     := 1
BENCH_JOBS     ?= 4

KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_MODELS   := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG)
BENCH_RTL      = $(sort $(wildcard rtl/*.sv))
# The SRAM select check reaches inside the design, which the sign-off's bench
# may not, so only these runs bind it.
BENCH_CHECKS   := tb/rdt_sram_select_check.sv
BENCH_SOURCES  = $(BENCH_MODELS) $(BENCH_RTL) tb/rdt_tb.sv $(BENCH_CHECKS)
BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=

POPPY          := poppy
VERILATOR      := verilator
PYTHON         ?= python3

.PHONY: bench bench-poppy bench-verilator cases model-test

bench: bench-verilator bench-poppy

# Each run must exit 0 and end in BENCH PASS. Lines that start with a dash
# are the simulator's own closing report. The simulator keeps running after
# an $error and prints its message to the log, so only the exit code shows it.
define bench_verdict
	@fail=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$(1)/$$run.log; \
	    if [ "$$(cat $(BENCH_DIR)/$(1)/$$run.rc 2>/dev/null)" = 0 ] && \
	       grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$run  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; fail=1; \
	    fi; \
	done; exit $$fail
endef

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_DEFINES) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@for run in $(BENCH_RUNS); do \
	    rm -f $(BENCH_DIR)/poppy/$$run.rc; \
	    $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	        +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log \
	        2> $(BENCH_DIR)/poppy/$$run.err && status=0 || status=$$?; \
	    echo $$status > $(BENCH_DIR)/poppy/$$run.rc; \
	done
	$(call bench_verdict,poppy)

bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(abspath $(BENCH_DIR))/verilator/obj \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/verilator/build.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	    rm -f $(BENCH_DIR)/verilator/$$run.rc; \
	    $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/verilator/$$run.log 2>&1 && status=0 || status=$$?; \
	    echo $$status > $(BENCH_DIR)/verilator/$$run.rc; \
	done
	$(call bench_verdict,verilator)

cases:
	$(PYTHON) model/gen_cases.py --summary

# The committed cases must be what the generator writes now.
model-test:
	$(PYTHON) model/test_model.py
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases
	diff -r -q tests/cases $(BENCH_DIR)/cases
