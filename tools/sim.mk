# SIMULATION
BENCH_TOP      := rdt_tb
# Runs that only a patched copy's RTL passes are added by the make that
# runs it (EXTRA_RUNS).
EXTRA_RUNS     ?=
BENCH_RUNS     := workload rate160 loads behind core_reset fabric_reset \
                  reset_sweep ahb clamp restart test_mode \
                  jump_full jump_series jump_lead jump_phase jump_400 jump_queue \
                  jump_catchup jump_short jump_abort jump_overrun $(EXTRA_RUNS)
BENCH_DIR      := build/bench
BENCH_PERIOD   ?= 11.764
# The 100 MHz grade's runs, 0.5% under its period so that the phase between
# the clocks walks as it does at 85 MHz.
GRADE_PERIOD   := 9.95
BENCH_SEED     := 1
BENCH_JOBS     ?= 4
# Plusargs added to every run, such as a wrong expected count that a run
# must fail on.
BENCH_PLUSARGS ?=

KIT_VERILOG    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_MODELS   := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG)
BENCH_RTL      = $(sort $(wildcard rtl/*.sv))
# The SRAM select and prefetch checks reach inside the design, which the
# sign-off's bench may not, so only these runs bind them.
BENCH_CHECKS   := tb/rdt_sram_select_check.sv tb/rdt_prefetch_check.sv
BENCH_SOURCES  = $(BENCH_MODELS) $(BENCH_RTL) tb/rdt_tb.sv $(BENCH_CHECKS)
BENCH_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY=

POPPY          := poppy
VERILATOR      := verilator
PYTHON         ?= python3

.PHONY: bench bench-poppy bench-verilator bench-grade bench-burst bench-host cases model-test

bench: bench-verilator bench-poppy

# Each run must exit 0 and end in BENCH PASS. Lines that start with a dash
# are the simulator's own closing report. The simulator keeps running after
# an $error and prints its message to the log, so only the exit code shows it.
# $(call bench_verdict,DIR,RUNS)
define bench_verdict
	@fail=0; for run in $(2); do \
	    log=$(1)/$$run.log; \
	    if [ "$$(cat $(1)/$$run.rc 2>/dev/null)" = 0 ] && \
	       grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$run  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL  $$run  ($$log)"; fail=1; \
	    fi; \
	done; exit $$fail
endef

# $(call poppy_bench,DIR,SOURCES,RUNS[,PERIOD])
define poppy_bench
	@mkdir -p $(1)
	@printf '%s\n' $(BENCH_DEFINES) $(2) > $(1)/files.f
	@for run in $(3); do \
	    rm -f $(1)/$$run.rc; \
	    $(POPPY) sim -f $(1)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	        +test=$$run +period_ns=$(or $(4),$(BENCH_PERIOD)) $(BENCH_PLUSARGS) > $(1)/$$run.log \
	        2> $(1)/$$run.err && status=0 || status=$$?; \
	    echo $$status > $(1)/$$run.rc; \
	done
	$(call bench_verdict,$(1),$(3))
endef

# $(call verilator_bench,DIR,SOURCES,RUNS[,PERIOD])
define verilator_bench
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(abspath $(1))/obj \
	    $(2) > $(1)/build.log 2>&1 \
	    || { tail -30 $(1)/build.log; exit 1; }
	@for run in $(3); do \
	    rm -f $(1)/$$run.rc; \
	    $(1)/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(or $(4),$(BENCH_PERIOD)) $(BENCH_PLUSARGS) \
	        > $(1)/$$run.log 2>&1 && status=0 || status=$$?; \
	    echo $$status > $(1)/$$run.rc; \
	done
	$(call bench_verdict,$(1),$(3))
endef

# Both simulators, in the order of make bench. The period must be passed on,
# because an argument that a nested call does not give is empty inside it.
# Without it the grade's runs ran at BENCH_PERIOD.
# $(call bench_runs,DIR,SOURCES,RUNS[,PERIOD])
define bench_runs
	$(call verilator_bench,$(1)/verilator,$(2),$(3),$(4))
	$(call poppy_bench,$(1)/poppy,$(2),$(3),$(4))
endef

bench-poppy:
	$(call poppy_bench,$(BENCH_DIR)/poppy,$(BENCH_SOURCES),$(BENCH_RUNS))

bench-verilator:
	$(call verilator_bench,$(BENCH_DIR)/verilator,$(BENCH_SOURCES),$(BENCH_RUNS))

# Every run in both simulators at the 100 MHz grade's period.
bench-grade:
	$(call bench_runs,$(BENCH_DIR)/grade,$(BENCH_SOURCES),$(BENCH_RUNS),$(GRADE_PERIOD))

# The burst bench, a top of its own, in both simulators at both periods.
BURST_SOURCES  = $(BENCH_MODELS) $(BENCH_RTL) tb/rdt_burst_tb.sv

bench-burst: BENCH_TOP := rdt_burst_tb
bench-burst:
	$(call bench_runs,$(BENCH_DIR)/burst,$(BURST_SOURCES),burst)
	$(call bench_runs,$(BENCH_DIR)/burst_grade,$(BURST_SOURCES),burst,$(GRADE_PERIOD))

# The host bench, a top of its own, in both simulators at both periods. Each
# coefficient access must take the interface's count of hclk cycles, which
# the bench holds for these two periods. At any other period the counts are
# given as +expect_write=N +expect_read=N in BENCH_PLUSARGS.
HOST_SOURCES   = $(BENCH_MODELS) $(BENCH_RTL) tb/rdt_host_access_tb.sv

bench-host: BENCH_TOP := rdt_host_access_tb
bench-host:
	$(call bench_runs,$(BENCH_DIR)/host,$(HOST_SOURCES),access)
	$(call bench_runs,$(BENCH_DIR)/host_grade,$(HOST_SOURCES),access,$(GRADE_PERIOD))

cases:
	$(PYTHON) model/gen_cases.py --summary

# The committed cases must be what the generator writes now.
model-test:
	$(PYTHON) model/test_model.py
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases
	diff -r -q tests/cases $(BENCH_DIR)/cases
