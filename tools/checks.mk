# OWN CHECKS
# Checks of the specification's targets that sign-off does not measure. They
# read what the flow and the bench have built and rebuild nothing.
DESIGN         ?= rdt
BUILD          ?= build/$(DESIGN)
PYTHON         ?= python3
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF       ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF       ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
RC_RULES_DIR   ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 ?= $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
CELL_LIB_DIR   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM           ?= sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_DIR      ?= $(BUILD)/views
SRAM_LEF       ?= $(VIEWS_DIR)/$(SRAM).lef
SRAM_VIEW_LIB  ?= $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
PADDING_TCL    ?= $(VIEWS_DIR)/padding.tcl
FUNC_SDC       ?= constraints/func.sdc
SHIFT_SDC      ?= constraints/shift.sdc

# The include must not change the goal of the makefile that reads it.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ifndef BENCH_RUNS
include tools/sim.mk
endif

CHECKS_DIR     := build/checks
CHECK_TIMEOUT  := 1800
CHECK_LEFS      = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

.PHONY: own-checks audit utilization clocks latency xcheck scan

own-checks:
	@fail=0; for check in audit utilization clocks latency xcheck scan supply-current clock-current sram-margin; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || fail=1; \
	done; exit $$fail

# MANUFACTURABILITY AUDIT
FINAL          ?= $(BUILD)/6_final
CHECK_LAYOUT   ?= $(FINAL)
AUDIT_DEF      ?= $(CHECK_LAYOUT).def
AUDIT_REPORT   ?= $(BUILD)/audit.txt

audit:
	$(PYTHON) flow/audit.py --def $(AUDIT_DEF) --lef $(CHECK_LEFS) --settings flow/settings.tcl \
	    --padding $(PADDING_TCL) --report $(AUDIT_REPORT)

# UTILIZATION
# The specification sizes the die at 48% from the first synthesized netlist.
utilization:
	$(PYTHON) flow/check_utilization.py --netlist $(BUILD)/synth/synth.v --floorplan $(BUILD)/2_floorplan.def \
	    --placed $(BUILD)/3_global.def --final $(CHECK_LAYOUT).def --lef $(CHECK_LEFS) \
	    --target 0.48 --tolerance 0.02

# CLOCK TREES
# One timer session for each corner and mode. Sign-off's extracted
# parasitics are read where they exist, else each corner is extracted with
# its own rules; CLOCK_SPEF_DIR= forces the extraction.
CLOCK_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics

clocks:
	$(PYTHON) flow/check_clocks.py --def $(CHECK_LAYOUT).def \
	    --corner $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
	    --mode func=$(FUNC_SDC) shift=$(SHIFT_SDC) \
	    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEF) --sram-lib $(SRAM_VIEW_LIB) \
	    --rcx-rules $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(RC_RULES_$(corner))) --spef-dir "$(CLOCK_SPEF_DIR)" \
	    --script flow/check_clocks.tcl --extract-script flow/extract.tcl --out $(CHECKS_DIR)/clocks \
	    --clock clk --max-latency 3.5 --max-skew 0.6 --jobs 3 --timeout 600

# LATENCY
# Sign-off's own bench logs of the first bench's runs are read where they
# exist, else the simulator's. The sign-off runs the second bench only inside
# its coverage and mutants checks, so its runs are run here for their logs.
# Both grades are checked, the 100 MHz one at its bench period.
SIGNOFF_BENCH  := build/signoff/$(DESIGN)/bench
GRADE_BENCH    := build/signoff/$(DESIGN)_100/bench
RESET_RUNS     := fabric_first_read
BASE_RUNS       = $(filter-out jump_% $(RESET_RUNS),$(BENCH_RUNS)) jump_full
SECOND_RUNS     = $(filter-out jump_full,$(filter jump_% $(RESET_RUNS),$(BENCH_RUNS)))
LATENCY_LOGS    = $(if $(wildcard $(SIGNOFF_BENCH)/run.test=*.log), \
                    $(BASE_RUNS:%=$(SIGNOFF_BENCH)/run.test=%.log), \
                    $(BASE_RUNS:%=$(BENCH_DIR)/verilator/%.log)) \
                  $(SECOND_RUNS:%=$(BENCH_DIR)/latency/%.log)
GRADE_LOGS      = $(if $(wildcard $(GRADE_BENCH)/run.test=*.log), \
                    $(BASE_RUNS:%=$(GRADE_BENCH)/run.test=%,period_ns=$(GRADE_PERIOD).log), \
                    $(BASE_RUNS:%=$(BENCH_DIR)/grade/verilator/%.log)) \
                  $(SECOND_RUNS:%=$(BENCH_DIR)/latency_grade/%.log)

latency:
	$(call verilator_bench,$(BENCH_DIR)/latency,$(BENCH_SOURCES),$(SECOND_RUNS))
	$(call verilator_bench,$(BENCH_DIR)/latency_grade,$(BENCH_SOURCES),$(SECOND_RUNS),$(GRADE_PERIOD))
	$(PYTHON) flow/check_latency.py --logs $(LATENCY_LOGS) --max-cycles 13
	$(PYTHON) flow/check_latency.py --logs $(GRADE_LOGS) --max-cycles 13

# FOUR-STATE RESET CHECK
XCHECK_DIR     := $(CHECKS_DIR)/xcheck
XCHECK_SOURCES  = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) \
                  $(sort $(wildcard rtl/*.sv)) tb/xcheck_tb.sv

# $(call sim_verdict,NAME,LOG,PASS LINE)
define sim_verdict
	@grep -v -e 'warning' -e '^- ' $(2) | tail -n 25
	@if grep -qx '$(3)' $(2); then echo "CHECK PASS $(1)"; \
	 else echo "CHECK FAIL $(1): no '$(3)' in $(2)"; exit 1; fi
endef

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(XCHECK_SOURCES) > $(XCHECK_DIR)/files.f
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 \
	    > $(XCHECK_DIR)/run.log 2>&1 || true
	$(call sim_verdict,xcheck,$(XCHECK_DIR)/run.log,XCHECK PASS)

# SCAN SHIFT
# The routed netlist is used where it exists. Filler, decap and tap cells are
# taken out of a copy, since they have no logic. Flops get a unit delay so
# that the zero-delay clock buffers cannot race the shifted data. The SRAM
# model's read-against-write check is off, since the SRAM selects shift too.
SCAN_DIR       := $(CHECKS_DIR)/scan
SCAN_NETLIST   ?= $(firstword $(wildcard $(CHECK_LAYOUT).v) $(BUILD)/3_global.v)
SCAN_CHAINS    ?= $(BUILD)/scan_chains.txt

scan:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "CHECK FAIL scan: $(SCAN_NETLIST) is missing"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "CHECK FAIL scan: $(SCAN_CHAINS) is missing"; exit 1; }
	sed -E '/^ sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_[0-9]+ [^ ]+ \(\);$$/d' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	@printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(SRAM_VERILOG) $(SCAN_DIR)/netlist.v tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@awk 'NF != 2 || $$1 !~ /^[0-7]$$/ { print "bad line " NR ": " $$0; bad = 1 } { count[$$1]++ } \
	    END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d\n", chain, count[chain]; exit bad }' \
	    $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt \
	    || { cat $(SCAN_DIR)/lengths.txt; echo "CHECK FAIL scan: $(SCAN_CHAINS) cannot be read"; exit 1; }
	/usr/bin/time -f 'simulation %e s' timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(SCAN_DIR)/files.f \
	    -nospecify --top scan_shift_tb --seed 1 +sram_shift $$(cat $(SCAN_DIR)/lengths.txt) > $(SCAN_DIR)/run.log 2>&1 || true
	$(call sim_verdict,scan,$(SCAN_DIR)/run.log,SCAN PASS)

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
