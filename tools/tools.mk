# SYNTHESIS
SYNTH          := gatesyn
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SCRIPT   := tools/synth.tcl

# Runs the synthesis script; the settings travel in the environment.
define run_synth
	mkdir -p $(SYNTH_DIR)
	env TOP=$(DESIGN) THREADS=$(THREADS) SYNTH_OUT=$(SYNTH_DIR) \
	    SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_VIEW_LIB) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    DONT_USE="$(DONT_USE)" RTL_FILES="$(RTL_FILES)" \
	    SDC_FILE=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# LAYOUT
PNR            := laypnr
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null | head -1)
PNR_HOOKS      := tools/hooks

# $(call run_pnr,SCRIPT,LOG)
define run_pnr
	env FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -40 $(2); exit 1; }
endef

# EQUIVALENCE
EQUIV          := eqcheck
EQUIV_JOB      := tools/equiv.yaml

# The equivalence checker refuses inputs reached through a symbolic link or
# lying in its working folder, so the job runs in the real build folder with
# its inputs one folder below. The scan outputs are taken off both designs,
# and scan enable is held low by the job.
# $(call run_equiv,NETLIST)
define run_equiv
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_VIEW_LIB) $(EQUIV_DIR)/in/sram.lib
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_VIEW_LIB) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py $(1) $(EQUIV_DIR)/in/netlist.v --port scan_out
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(EQUIV_DIR)/run.log
endef

# A constraint whose objects match nothing is only a warning of the timer;
# the flow turns it into a failure here.
# $(call check_constraints_log,LOG)
define check_constraints_log
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1) \
	    || { echo "constraints: a name or an exception of the SDC matches nothing"; exit 1; }
endef
