DESIGN        := rdt
BUILD         := build/$(DESIGN)
THREADS       := 8
PYTHON        ?= python3
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c

RTL_DIR       ?= rtl
RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))

# KIT
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_FILE       := $(PLATFORM_DIR)/setRC.tcl
# The kit's maximum RC rules, as sign-off uses at the slow corner. With the
# platform's pattern rules the routed scan enable nets read within the slew
# limit where sign-off found 1.1 ns.
RCX_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Each timing corner with the kit's RC rules that sign-off pairs with it.
TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
SRAM          := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LIB  := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF  := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds
CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds

# CONSTRAINTS
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
SDC_FILES     := $(FUNC_SDC) $(SHIFT_SDC) constraints/block.sdc
# The layout is built for the 100 MHz grade, and both grades' sign-off
# configurations read it, each with its own periods in both modes.
CLK_PERIOD_NS  ?= 10.0
FUNC_PERIOD_NS ?= 10.0
export CLK_PERIOD_NS FUNC_PERIOD_NS
SIGNOFF_SDC_DIR := /opt/signoff

# FINAL LAYOUT
# Release 1.6's final layout, which the ECO below starts from.
FINAL         := $(BUILD)/6_2_final
# The layout that the project's checks read (make eco-own-checks names the
# ECO's).
CHECK_LAYOUT  ?= $(FINAL)
AUDIT_DEF     := $(CHECK_LAYOUT).def

include tools/tools.mk
include tools/checks.mk

# RUN-TIME VIEWS
VIEWS_DIR     := $(BUILD)/views
SRAM_VIEW_LIB := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF      := $(VIEWS_DIR)/$(SRAM).lef
PADDING_TCL   := $(VIEWS_DIR)/padding.tcl

# SYNTHESIS
SYNTH_DIR     := $(BUILD)/synth
# Flops with a scan input or an enable pin are kept out of synthesis, so that
# every flop is a plain one whose scan twin the layout can swap in. The full
# adders are kept out too: their sum output takes 1.0 to 1.2 ns at ss, and
# eight levels of them in each carry-save tree left 0.311 ns at placement at
# 10.0 ns, where XOR and majority gates left 0.749 ns (runs R53, R54).
DONT_USE      := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
                 sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                 sky130_fd_sc_hd__fa_*

# LAYOUT
FLOW_TCL      := flow/settings.tcl flow/setup.tcl flow/reset_tree.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
# The route and antenna stages time every corner in sessions of the open
# extractor and timer.
CORNER_TIMING := flow/corner_timing.tcl flow/check_clocks.py flow/check_clocks.tcl flow/extract.tcl
STAMP          = $(PYTHON) flow/stamp.py
STAGE_ENV      = DESIGN=$(DESIGN) BUILD=$(BUILD) THREADS=$(THREADS) \
                 TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
                 SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) SRAM_LIB=$(SRAM_VIEW_LIB) RC_FILE=$(RC_FILE) \
                 FUNC_SDC=$(FUNC_SDC) CLK_PERIOD_NS=$(CLK_PERIOD_NS) FUNC_PERIOD_NS=$(FUNC_PERIOD_NS) PADDING_TCL=$(PADDING_TCL) SRAM=$(SRAM) RCX_RULES=$(RCX_RULES) PYTHON=$(PYTHON) \
                 $(foreach corner,$(TIMING_CORNERS),CORNER_LIB_$(corner)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib \
                     RC_RULES_$(corner)=$(RC_RULES_$(corner)))

.PHONY: ci tree-budget tree-budget-placed clock final signoff function-checks all views synth floorplan global reset place cts route antenna eco finish ci-flow check-floorplan check-place equiv early \
        power-sources handoff handoff-abstract notes clean FORCE
.DELETE_ON_ERROR:

all: finish eco-finish

$(BUILD)/keys:
	mkdir -p $@

# VIEWS
views: $(SRAM_VIEW_LIB)

$(BUILD)/keys/views: FORCE | $(BUILD)/keys
	$(STAMP) $@ --set "pin_slew=0.04 gate_area=0.06" flow/sram_views.py flow/padding.py flow/liberty.py \
	    $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(SLOW_LIB)

$(SRAM_VIEW_LIB): $(BUILD)/keys/views
	$(PYTHON) flow/sram_views.py --lib $(SRAM_KIT_LIB) --lef $(SRAM_KIT_LEF) --out $(VIEWS_DIR)
	$(PYTHON) flow/padding.py --liberty $(SLOW_LIB) --also sky130_fd_sc_hd__conb_1 --tcl $(PADDING_TCL)
	touch $@

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

$(BUILD)/keys/synth: FORCE $(SRAM_VIEW_LIB) | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE)" \
	    --set "periods=$(CLK_PERIOD_NS) $(FUNC_PERIOD_NS)" \
	    $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SRAM_VIEW_LIB) $(SLOW_LIB)

$(SYNTH_DIR)/synth.v: $(BUILD)/keys/synth $(SRAM_VIEW_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(run_synth)

# FLOORPLAN
# The outline is release 1.1's, frozen in the settings, and so are its ports
# (PIN_TABLE). The netlist's utilization of that core is reported first, and
# the floorplan stops if it leaves the tolerance round 48%.
PIN_TABLE       := flow/release_1_1_pins.csv

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/keys/floorplan: FORCE $(SYNTH_DIR)/synth.v | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(SYNTH_DIR)/synth.v $(FLOW_TCL) flow/floorplan.tcl flow/pdn.tcl \
	    flow/scan_swap.tcl flow/die_size.py $(PIN_TABLE) $(SDC_FILES) $(SRAM_VIEW_LIB)

$(BUILD)/2_floorplan.odb: $(BUILD)/keys/floorplan $(SYNTH_DIR)/synth.v
	$(PYTHON) flow/die_size.py --netlist $(SYNTH_DIR)/synth.v --liberty $(SLOW_LIB) --lef $(SRAM_LEF) \
	    --settings flow/settings.tcl | tee $(BUILD)/utilization.txt
	$(STAGE_ENV) $(call run_pnr,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

# The pin table is written from the floorplan of release 1.1's own commit,
# built in a folder of its own.
RELEASE_1_1     := 21f650d
RELEASE_1_1_DIR := build/release_1_1

.PHONY: pin-table

pin-table:
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) -C $(RELEASE_1_1_DIR) floorplan
	$(PYTHON) flow/pin_table.py --def $(RELEASE_1_1_DIR)/build/rdt/2_floorplan.def \
	    --source "the floorplan of release 1.1 (commit $(RELEASE_1_1), make floorplan)" --out $(PIN_TABLE)

# GLOBAL PLACEMENT AND SCAN CHAINS
global: $(BUILD)/3_global.odb

$(BUILD)/keys/global: FORCE $(BUILD)/2_floorplan.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/2_floorplan.odb $(FLOW_TCL) flow/global_place.tcl \
	    flow/scan_stitch.tcl flow/checks.tcl $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/3_global.odb: $(BUILD)/keys/global $(BUILD)/2_floorplan.odb
	$(STAGE_ENV) $(call run_pnr,flow/global_place.tcl,$(BUILD)/3_global.log)
	$(call check_constraints_log,$(BUILD)/3_global.log)

# RESET TREES
# The core and fabric resets are built as held buffer trees before any
# repair.
reset: $(BUILD)/3_reset.odb

$(BUILD)/keys/reset: FORCE $(BUILD)/3_global.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/3_global.odb $(FLOW_TCL) flow/reset_stage.tcl \
	    flow/common.tcl $(SDC_FILES)

$(BUILD)/3_reset.odb: $(BUILD)/keys/reset $(BUILD)/3_global.odb
	$(STAGE_ENV) $(call run_pnr,flow/reset_stage.tcl,$(BUILD)/3_reset.log)

# PLACEMENT
place: $(BUILD)/4_place.odb

$(BUILD)/keys/place: FORCE $(BUILD)/3_reset.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/3_reset.odb $(FLOW_TCL) flow/place.tcl flow/common.tcl $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/4_place.odb: $(BUILD)/keys/place $(BUILD)/3_reset.odb
	$(STAGE_ENV) $(call run_pnr,flow/place.tcl,$(BUILD)/4_place.log)

# CLOCK TREE
cts: $(BUILD)/5_cts.odb

$(BUILD)/keys/cts: FORCE $(BUILD)/4_place.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/4_place.odb $(FLOW_TCL) flow/cts.tcl flow/clock_tree.tcl flow/common.tcl $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/5_cts.odb: $(BUILD)/keys/cts $(BUILD)/4_place.odb
	$(STAGE_ENV) $(call run_pnr,flow/cts.tcl,$(BUILD)/5_cts.log)

# CLOCK ROUTE
# The clock nets are routed, balanced and fixed before any signal.
clock: $(BUILD)/6_0_clock.odb

$(BUILD)/keys/clock: FORCE $(BUILD)/5_cts.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/5_cts.odb $(FLOW_TCL) flow/clock_route.tcl flow/clock_tree.tcl \
	    flow/common.tcl flow/trunk_guards.py flow/audit.py $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/6_0_clock.odb: $(BUILD)/keys/clock $(BUILD)/5_cts.odb
	$(STAGE_ENV) $(call run_pnr,flow/clock_route.tcl,$(BUILD)/6_0_clock.log)

# ROUTING
route: $(BUILD)/6_route.odb

$(BUILD)/keys/route: FORCE $(BUILD)/6_0_clock.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/6_0_clock.odb $(FLOW_TCL) flow/route.tcl flow/clock_tree.tcl flow/common.tcl \
	    flow/trunk_guards.py flow/audit.py $(CORNER_TIMING) $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/6_route.odb: $(BUILD)/keys/route $(BUILD)/6_0_clock.odb
	$(STAGE_ENV) $(call run_pnr,flow/route.tcl,$(BUILD)/6_route.log)

# ECO
# A timing round on the routed database. Sign-off's parasitics are used where
# they are given (make eco ECO_SPEF_SLOW=... ECO_SPEF_FAST=...).
eco: $(BUILD)/7_eco.odb

$(BUILD)/keys/eco: FORCE $(BUILD)/6_route.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" --set "spef=$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)" \
	    $(BUILD)/6_route.odb $(FLOW_TCL) flow/eco.tcl flow/common.tcl $(SDC_FILES) $(PADDING_TCL) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)

$(BUILD)/7_eco.odb: $(BUILD)/keys/eco
	$(STAGE_ENV) $(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	    $(call run_pnr,flow/eco.tcl,$(BUILD)/7_eco.log)

# ANTENNA ECO
# SRAM inputs on long nets get a buffer beside the pin, and only the changed
# nets are routed again.
antenna: $(BUILD)/6_1_antenna.odb

$(BUILD)/keys/antenna: FORCE $(BUILD)/6_route.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/6_route.odb $(FLOW_TCL) \
	    flow/antenna_scan.tcl flow/antenna_eco.tcl flow/common.tcl $(CORNER_TIMING) $(SDC_FILES) $(PADDING_TCL)

$(BUILD)/6_1_antenna.odb: $(BUILD)/keys/antenna $(BUILD)/6_route.odb
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SCAN_DEF=$(BUILD)/6_final.def \
	    SCAN_REPORT=$(BUILD)/6_route.antenna_scan.rpt SCAN_PINS=$(BUILD)/6_route.antenna_pins.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/antenna_scan.tcl > $(BUILD)/6_route.antenna_scan.log 2>&1 \
	    || { tail -20 $(BUILD)/6_route.antenna_scan.log; exit 1; }
	$(STAGE_ENV) SCAN_PINS=$(BUILD)/6_route.antenna_pins.txt $(call run_pnr,flow/antenna_eco.tcl,$(BUILD)/6_1_antenna.log)

# TRUNK ANTENNAS
# Trunks that still break an antenna rule get a diode, freed from their hold
# for the repair.
final: $(FINAL).odb

$(BUILD)/keys/final: FORCE $(BUILD)/6_1_antenna.odb | $(BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(STAGE_ENV)" $(BUILD)/6_1_antenna.odb $(FLOW_TCL) \
	    flow/trunk_antenna.tcl flow/common.tcl $(SDC_FILES) $(PADDING_TCL)

$(FINAL).odb: $(BUILD)/keys/final $(BUILD)/6_1_antenna.odb
	$(STAGE_ENV) $(call run_pnr,flow/trunk_antenna.tcl,$(FINAL).log)

# TREE GUARD
# The final stage runs on a copy of the antenna stage's layout in which one
# leaf of the core reset tree has the smallest buffer, and it must stop with
# an error that names that leaf's net.
TREE_GUARD_DIR := $(BUILD)/tree_guard

.PHONY: tree-guard

tree-guard: $(BUILD)/6_1_antenna.odb
	rm -rf $(TREE_GUARD_DIR) && mkdir -p $(TREE_GUARD_DIR)
	$(STAGE_ENV) GUARD_DIR=$(TREE_GUARD_DIR) $(call run_pnr,flow/tree_guard.tcl,$(TREE_GUARD_DIR)/input.log)
	grep "tree guard:" $(TREE_GUARD_DIR)/input.log
	! ( $(STAGE_ENV) BUILD=$(TREE_GUARD_DIR) $(call run_pnr,flow/trunk_antenna.tcl,$(TREE_GUARD_DIR)/final.log) ) > /dev/null
	grep -E "reset tree: net core_reset_net_0_0 of the core tree would need a slew buffer" $(TREE_GUARD_DIR)/final.log
	@echo "tree guard: the final stage stopped on the bad leaf"

# GDS AND PICTURE
finish: $(FINAL).gds $(FINAL).png

$(BUILD)/keys/finish: FORCE $(FINAL).odb | $(BUILD)/keys
	$(STAMP) $@ $(FINAL).def flow/gds_merge.py flow/image.tcl $(SRAM_GDS) $(CELL_GDS)

$(FINAL).gds: $(BUILD)/keys/finish
	$(PYTHON) flow/gds_merge.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --out $@

$(FINAL).png: $(BUILD)/keys/finish
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    IMAGE_DEF=$(FINAL).def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl > $(FINAL).image.log 2>&1

# ECO OF THE COUNT SYNCHRONIZER
# The layout above is release 1.6's, and rtl/ holds its RTL. Release 1.8
# takes the counts' synchronizer out of the fabric reset as an ECO: make
# applies the patches in eco/ to a copy of the RTL in build/eco,
# synthesizes the copy for the proofs, and edits the routed database by
# script in a build folder of its own (flow/eco_count_sync.tcl).
ECO_NAME        := $(DESIGN)-eco
ECO_DIR         := build/eco
ECO_BUILD       := build/$(DESIGN)_eco
ECO_FINAL       := $(ECO_BUILD)/7_final
ECO_PATCHES      = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES    = $(sort $(wildcard $(ECO_DIR)/rtl/*.sv))
ECO_SYNTH_DIR   := $(ECO_BUILD)/synth
ECO_ENV          = $(STAGE_ENV) BUILD=$(ECO_BUILD) ECO_START=$(FINAL).odb ECO_CHAINS=$(BUILD)/scan_chains.txt

.PHONY: eco-copy eco-synth eco-layout eco-finish eco-equiv

$(ECO_DIR)/keys $(ECO_BUILD)/keys:
	mkdir -p $@

eco-copy: $(ECO_DIR)/copied

$(ECO_DIR)/keys/copy: FORCE | $(ECO_DIR)/keys
	@test -n "$(ECO_PATCHES)" || { echo "eco-copy: no patch in eco/"; exit 1; }
	$(STAMP) $@ $(ECO_PATCHES) $(RTL_FILES) design.json design_100.json

$(ECO_DIR)/copied: $(ECO_DIR)/keys/copy
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	for file in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) -i $(abspath $$file); done
	for file in design.json design_100.json; do sed 's#"rtl/#"$(ECO_DIR)/rtl/#' $$file > $(ECO_DIR)/$$file; done
	touch $@

eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_BUILD)/keys/synth: FORCE $(ECO_DIR)/copied $(SRAM_VIEW_LIB) | $(ECO_BUILD)/keys
	$(STAMP) $@ --set "tools=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE)" \
	    --set "periods=$(CLK_PERIOD_NS) $(FUNC_PERIOD_NS)" \
	    $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SRAM_VIEW_LIB) $(SLOW_LIB)

$(ECO_SYNTH_DIR)/synth.v: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/synth.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/synth.v: $(ECO_BUILD)/keys/synth $(SRAM_VIEW_LIB)
	rm -rf $(SYNTH_DIR)/stages
	$(run_synth)

eco-layout: $(ECO_FINAL).odb

$(ECO_BUILD)/keys/layout: FORCE $(FINAL).odb | $(ECO_BUILD)/keys
	$(STAMP) $@ --set "tools=$(PNR_VERSION)" --set "env=$(ECO_ENV)" $(FINAL).odb $(BUILD)/scan_chains.txt \
	    $(FLOW_TCL) flow/eco_count_sync.tcl flow/common.tcl flow/trunk_guards.py $(SDC_FILES) $(PADDING_TCL)

$(ECO_FINAL).odb: $(ECO_BUILD)/keys/layout $(FINAL).odb
	$(ECO_ENV) $(call run_pnr,flow/eco_count_sync.tcl,$(ECO_FINAL).log)

eco-finish: $(ECO_FINAL).gds $(ECO_FINAL).png

$(ECO_BUILD)/keys/finish: FORCE $(ECO_FINAL).odb | $(ECO_BUILD)/keys
	$(STAMP) $@ $(ECO_FINAL).def flow/gds_merge.py flow/image.tcl $(SRAM_GDS) $(CELL_GDS)

$(ECO_FINAL).gds: $(ECO_BUILD)/keys/finish
	$(PYTHON) flow/gds_merge.py --def $(ECO_FINAL).def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --out $@

$(ECO_FINAL).png: $(ECO_BUILD)/keys/finish
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    IMAGE_DEF=$(ECO_FINAL).def IMAGE_FILE=$@ IMAGE_RESOLUTION=4 \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl > $(ECO_FINAL).image.log 2>&1

# ECO SIGN-OFF
# The ECO's own configurations judge its layout against the patched copy,
# with the same limits, a [frozen] table and their own targets. The
# project's checks run on its layout, the copy's RTL and the sign-off's
# reports of the ECO, with the first read after a fabric reset among the
# runs.
ECO_CONFIG        := signoff/$(DESIGN)_eco.toml
ECO_GRADE_CONFIG  := signoff/$(DESIGN)_100_eco.toml
ECO_SIGNOFF       := build/signoff/$(ECO_NAME)
ECO_GRADE_SIGNOFF := build/signoff/$(DESIGN)_100-eco
ECO_CHECKS_DIR    := build/checks_eco
ECO_RUNS          := fabric_first_read

.PHONY: eco-function-checks eco-own-checks

eco-function-checks: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function
	signoff run $(ECO_GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eco_function_100

ECO_CHECK_ARGS = CHECK_LAYOUT=$(ECO_FINAL) AUDIT_REPORT=$(ECO_BUILD)/audit.txt \
                 CHECKS_DIR=$(ECO_CHECKS_DIR) BENCH_DIR=$(ECO_DIR)/bench EXTRA_RUNS="$(ECO_RUNS)" BENCH_RTL="$(ECO_RTL_FILES)" \
                 XCHECK_SOURCES="$(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_VERILOG) $(ECO_RTL_FILES) tb/xcheck_tb.sv" \
                 SIGNOFF_BENCH=$(ECO_SIGNOFF)/bench GRADE_BENCH=$(ECO_GRADE_SIGNOFF)/bench \
                 CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
                 SUPPLY_SIGNOFF=$(ECO_GRADE_SIGNOFF) SUPPLY_SIGNOFF_85=$(ECO_SIGNOFF) \
                 CURRENT_SPEF_DIR=$(ECO_GRADE_SIGNOFF)/parasitics \
                 SRAM_MARGIN_GRADES="$(ECO_NAME)=11.764 $(DESIGN)_100-eco=10.0"

eco-own-checks: eco-copy
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_ARGS)

# One of the checks on the ECO, as make eco-check-scan.
eco-check-%: eco-copy
	$(MAKE) --no-print-directory $* $(ECO_CHECK_ARGS)

# The edited netlist against the patched RTL.
eco-equiv: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: private EQUIV_DIR = $(realpath $(ECO_BUILD))/equiv
eco-equiv: $(ECO_FINAL).odb $(ECO_SYNTH_DIR)/synth.v
	$(call run_equiv,$(ECO_FINAL).v)

# HANDOFF
# The hand-off is the ECO's layout (release 1.8). The chip gets the GDS, an
# abstract, the final netlist, both modes' constraints, and a timing view
# and the sign-off's parasitics for each corner. Each session of the router
# loads one corner only. The views are written from the functional
# constraints without the driving cells of the ports, which name a cell of
# the slow library and would be counted into every arc.
# Every hand-off keeps release 1.1's outline, pins and open reserved tracks,
# so its abstract is compared with release 1.1's. That reference is committed
# with the commands that wrote it from release 1.1's commit.
HANDOFF_REFERENCE := handoff/release_1.1
REFERENCE_FILES   := $(HANDOFF_REFERENCE)/$(DESIGN).lef $(HANDOFF_REFERENCE)/abstract.txt
HANDOFF_LAYOUT   ?= $(ECO_FINAL)
HANDOFF_SIGNOFF  ?= $(ECO_SIGNOFF)
HANDOFF_CHAINS   ?= $(ECO_BUILD)/scan_chains.txt
HANDOFF_CLOCKS   ?= $(ECO_CHECKS_DIR)/clocks
HANDOFF_CONFIG   ?= $(ECO_CONFIG)
HANDOFF_DIR      := build/handoff
HANDOFF_WORK     := $(BUILD)/handoff
HANDOFF_CORNERS  := $(TIMING_CORNERS)
SIGNOFF_SPEF_DIR := $(HANDOFF_SIGNOFF)/parasitics
SLOW_CORNER      := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
HANDOFF_ENV       = $(STAGE_ENV) HANDOFF_ODB=$(HANDOFF_LAYOUT).odb

# $(call handoff_view,CORNER,SDC,VIEW,PERIOD)
define handoff_view
	$(HANDOFF_ENV) CLK_PERIOD_NS=$(4) FUNC_PERIOD_NS=$(4) HANDOFF_STEP=model HANDOFF_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	    HANDOFF_SPEF=$(SIGNOFF_SPEF_DIR)/$(1).spef HANDOFF_SDC=$(2) HANDOFF_OUT=$(3) HANDOFF_LIBRARY=$(patsubst %_func,%,$(patsubst %_shift,%,$(basename $(notdir $(3))))) \
	    $(call run_pnr,flow/handoff.tcl,$(basename $(3)).log)
	$(call check_constraints_log,$(basename $(3)).log)
endef

# The model writer leaves the clocks' uncertainty out of the port arcs, so
# the chip would check the interface with its own uncertainty alone. The
# handed-off view carries the block's uncertainty in those arcs, and is
# checked against the views of both modes as written.
# $(call handoff_corner,CORNER,GRADE,PERIOD)
define handoff_corner
	$(call handoff_view,$(1),$(HANDOFF_WORK)/$(2)_func.sdc,$(HANDOFF_WORK)/$(2)_$(1)_func.lib,$(3))
	$(call handoff_view,$(1),$(HANDOFF_WORK)/$(2)_shift.sdc,$(HANDOFF_WORK)/$(2)_$(1)_shift.lib,$(3))
	$(PYTHON) flow/add_uncertainty.py --sdc $(HANDOFF_DIR)/$(2)_func.sdc \
	    --view $(HANDOFF_WORK)/$(2)_$(1)_func.lib --out $(HANDOFF_DIR)/$(2)_$(1).lib
	$(PYTHON) flow/check_views.py --view $(HANDOFF_DIR)/$(2)_$(1).lib \
	    --mode func=$(HANDOFF_WORK)/$(2)_$(1)_func.lib shift=$(HANDOFF_WORK)/$(2)_$(1)_shift.lib
endef

# $(call handoff_mode,MODE,SDC,GRADE,PERIOD)
define handoff_mode
	$(HANDOFF_ENV) CLK_PERIOD_NS=$(4) FUNC_PERIOD_NS=$(4) HANDOFF_STEP=mode HANDOFF_SPEF=$(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef \
	    HANDOFF_SDC=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(3)_$(1).sdc \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/$(3)_$(1).log)
	$(call check_constraints_log,$(HANDOFF_WORK)/$(3)_$(1).log)
	sed '/^set_driving_cell/d' $(HANDOFF_DIR)/$(3)_$(1).sdc > $(HANDOFF_WORK)/$(3)_$(1).sdc
	! grep -n set_driving_cell $(HANDOFF_WORK)/$(3)_$(1).sdc
endef

# Both modes' constraints and a timing view for each corner, for one grade:
# rdt at 85 MHz, rdt_100 at 100 MHz, from the one layout.
# $(call handoff_grade,GRADE,PERIOD)
define handoff_grade
	$(call handoff_mode,func,$(FUNC_SDC),$(1),$(2))
	$(call handoff_mode,shift,$(SHIFT_SDC),$(1),$(2))
	$(PYTHON) flow/check_sdc.py --sdc $(HANDOFF_DIR)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)_shift.sdc \
	    --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN) --sram-lib $(SRAM_VIEW_LIB) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
	    --script flow/check_sdc.tcl --out $(HANDOFF_WORK)/sdc_$(1)
	$(call handoff_corner,ss_100C_1v60,$(1),$(2))
	$(call handoff_corner,tt_025C_1v80,$(1),$(2))
	$(call handoff_corner,ff_n40C_1v95,$(1),$(2))
endef

HANDOFF_GRADES := $(DESIGN) $(DESIGN)_100
HANDOFF_FILES   = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v audit.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) \
                  $(foreach grade,$(HANDOFF_GRADES),$(grade)_func.sdc $(grade)_shift.sdc \
                      $(foreach corner,$(HANDOFF_CORNERS),$(grade)_$(corner).lib))

$(REFERENCE_FILES):
	@echo "handoff: $@ is missing, so the abstract cannot be compared with release 1.1's ($(HANDOFF_REFERENCE)/README.rst)"; exit 1

# The abstract and netlist alone, with both checks of the abstract.
handoff-abstract: $(REFERENCE_FILES) $(SRAM_VIEW_LIB) $(HANDOFF_LAYOUT).odb
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=design HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/design.log)
	$(PYTHON) flow/check_abstract.py --abstract $(HANDOFF_DIR)/$(DESIGN).lef --def $(HANDOFF_LAYOUT).def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --settings flow/settings.tcl | tee $(HANDOFF_WORK)/abstract.txt
	$(PYTHON) flow/compare_abstracts.py --reference $(HANDOFF_REFERENCE)/$(DESIGN).lef --abstract $(HANDOFF_DIR)/$(DESIGN).lef \
	    --reference-check $(HANDOFF_REFERENCE)/abstract.txt --check $(HANDOFF_WORK)/abstract.txt | tee $(HANDOFF_WORK)/compare.txt

handoff: handoff-abstract $(HANDOFF_LAYOUT).gds
	@# The parasitics are the sign-off's own, from its whole run on this layout.
	$(PYTHON) flow/check_parasitics.py --report $(dir $(SIGNOFF_SPEF_DIR))report.json --def $(HANDOFF_LAYOUT).def \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_SPEF_DIR)/$(corner).spef)
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	$(call handoff_grade,$(DESIGN),11.764)
	$(call handoff_grade,$(DESIGN)_100,10.0)
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/$(DESIGN).gds
	@# The audit report goes with the views whether or not it passes; its verdict is in the report.
	-$(MAKE) --no-print-directory audit AUDIT_DEF=$(HANDOFF_LAYOUT).def AUDIT_REPORT=$(HANDOFF_WORK)/audit.txt
	cp $(HANDOFF_WORK)/audit.txt $(HANDOFF_DIR)/audit.txt
	cd $(HANDOFF_DIR) && ls -l $(HANDOFF_FILES)

# TIMING READ
# A saved stage timed again without changes, with the 200 worst ends in
# READ_STAGE.read.worst.tsv (make timing-read READ_STAGE=4_place), and those
# ends sorted by pipeline stage and unit.
READ_STAGE ?= 4_place

.PHONY: timing-read

timing-read: $(BUILD)/$(READ_STAGE).odb
	$(STAGE_ENV) READ_STAGE=$(READ_STAGE) $(call run_pnr,flow/timing_read.tcl,$(BUILD)/$(READ_STAGE).read.log)
	$(PYTHON) flow/endpoint_stages.py --ends $(BUILD)/$(READ_STAGE).read.worst.tsv --period $(CLK_PERIOD_NS)

# DELAY CELL GROWTH
# Growth of each clk register's arrival from the clock stage's extracted
# clock wires to the final layout on the sign-off's slow-corner parasitics,
# fitted per ns of clock path and per ns of delay cell, for tree_pad_growth.
# PAD_FIT_SPEF=extract extracts the final layout with the slow-corner rules.
PAD_FIT_SPEF ?= $(SIGNOFF_SPEF_DIR)/$(SLOW_CORNER).spef

.PHONY: pad-fit

pad-fit: $(BUILD)/6_0_clock.def $(FINAL).def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) flow/pad_fit.py --clock-def $(BUILD)/6_0_clock.def --final-def $(FINAL).def \
	    --final-spef $(PAD_FIT_SPEF) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEF) \
	    --cell-lib $(SLOW_LIB) --sram-lib $(SRAM_VIEW_LIB) --sdc $(FUNC_SDC) --rcx-rules $(RCX_RULES) \
	    --out $(CHECKS_DIR)/pad_fit --threads 4 | tee $(CHECKS_DIR)/pad_fit.txt

# CLOCK TREE BUDGET
# The stages to the latest and the earliest register of clk at ss, on the
# sign-off's parasitics, for the budget table of the specification.
tree-budget: $(FINAL).def
	@mkdir -p $(CHECKS_DIR)
	env DEF_FILE=$(FINAL).def CELL_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_VIEW_LIB) SDC_FILE=$(FUNC_SDC) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	    SPEF_FILE=$(CLOCK_SPEF_DIR)/ss_100C_1v60.spef OUT_FILE=$(CHECKS_DIR)/tree_budget.txt \
	    openroad -no_init -no_splash -exit flow/tree_budget.tcl > $(CHECKS_DIR)/tree_budget.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/tree_budget.log; exit 1; }
	cat $(CHECKS_DIR)/tree_budget.txt

# The same at placement, on the placed tree and estimated wires, to judge a
# floorplan before routing.
tree-budget-placed: $(BUILD)/5_cts.odb
	@mkdir -p $(CHECKS_DIR)
	env DEF_FILE=$(BUILD)/5_cts.def CELL_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_VIEW_LIB) SDC_FILE=$(FUNC_SDC) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) RC_FILE=$(RC_FILE) \
	    SPEF_FILE=placement OUT_FILE=$(CHECKS_DIR)/tree_budget_placed.txt \
	    openroad -no_init -no_splash -exit flow/tree_budget.tcl > $(CHECKS_DIR)/tree_budget_placed.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/tree_budget_placed.log; exit 1; }
	cat $(CHECKS_DIR)/tree_budget_placed.txt

# CLOCK CURRENT DENSITY
# Each wire and via of the clk and hclk trees against the kit's current
# limits, derated from the kit's 90 C to the block's 100 C by Black's
# equation, at both grades' periods. The charges come from the 100 MHz
# sign-off's ff parasitics and the edges from a timer session of each grade.
CURRENT_DIR      := $(CHECKS_DIR)/clock_current
CURRENT_DEF      ?= $(CHECK_LAYOUT).def
CURRENT_SPEF_DIR ?= build/signoff/$(DESIGN)_100/parasitics
CURRENT_SPEF     ?= $(CURRENT_SPEF_DIR)/ff_n40C_1v95.spef
CURRENT_LIB      ?= $(FAST_LIB)
CURRENT_SUPPLY   ?= 1.95
CURRENT_GRADES   ?= $(DESIGN)=11.764 $(DESIGN)_100=10.0
CURRENT_CHECK     = $(PYTHON) flow/clock_current.py --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
                    --sram-lef $(SRAM_LEF) --cell-lib $(CURRENT_LIB) --sram-lib $(SRAM_VIEW_LIB) --sdc $(FUNC_SDC) \
                    --grade $(CURRENT_GRADES) --supply $(CURRENT_SUPPLY) --temperature 100 --kit-temperature 90 \
                    --activation-energy 0.9 --exponent 2 --unjudged li1 --script flow/clock_current.tcl \
                    --jobs 2 --timeout 600

.PHONY: clock-current clock-current-fail

clock-current:
	$(CURRENT_CHECK) --def $(CURRENT_DEF) --spef $(CURRENT_SPEF) --out $(CURRENT_DIR)

# The check runs on two bad copies of its inputs and must fail on each, on
# two leaf nets that pass on the real inputs: the parasitics with every
# capacitance of one net taken 50 times, and the layout without the first
# met4 wire of the other, which cuts some of its loads off. The verdicts are
# read from the reports, because the check line names the first few
# failures only.
CURRENT_FAIL_DIR := $(CHECKS_DIR)/clock_current_fail
CURRENT_BIG_NET  ?= clk_L0_100_net
CURRENT_CUT_NET  ?= clk_L0_101_net

clock-current-fail:
	rm -rf $(CURRENT_FAIL_DIR) && mkdir -p $(CURRENT_FAIL_DIR)
	awk -v net='$(CURRENT_BIG_NET)' -v scale=50 ' \
	    /^\*[0-9]+ / && $$2 == net { id = $$1 } \
	    /^\*D_NET / { inside = ($$2 == id || $$2 == net); if (inside) { $$3 *= scale; found = 1 } } \
	    /^\*(RES|END)/ { caps = 0 } \
	    inside && caps && NF >= 3 { $$NF *= scale } \
	    /^\*CAP/ { caps = inside } \
	    { print } END { exit !found }' $(CURRENT_SPEF) > $(CURRENT_FAIL_DIR)/scaled.spef
	! $(CURRENT_CHECK) --def $(CURRENT_DEF) --spef $(CURRENT_FAIL_DIR)/scaled.spef --out $(CURRENT_FAIL_DIR)/scaled
	grep -E "^$(DESIGN)(_100)?: $(CURRENT_BIG_NET) on " $(CURRENT_FAIL_DIR)/scaled/report.txt
	awk -v net='$(CURRENT_CUT_NET)' ' \
	    /^    - / { inside = ($$2 == net) } \
	    inside && !cut && /^ *NEW met4 \(.*\) \(/ { cut = 1; next } \
	    { print } END { exit !cut }' $(CURRENT_DEF) > $(CURRENT_FAIL_DIR)/cut.def
	! $(CURRENT_CHECK) --def $(CURRENT_FAIL_DIR)/cut.def --spef $(CURRENT_SPEF) --out $(CURRENT_FAIL_DIR)/cut
	grep -E "^clock net $(CURRENT_CUT_NET): [0-9]+ pins are cut off" $(CURRENT_FAIL_DIR)/cut/report.txt
	@echo "clock current: the check failed on both bad inputs"

# SRAM MARGIN AT THE CORNERS
# The SRAM has a typical view only. Each grade is timed again on the
# sign-off's layout and parasitics, setup at ss and hold at ff, once with the
# sign-off's view and derate and once with views scaled by the ratios of the
# netlist's flip-flops between the kit's corners. Negative figures are
# reported as risks, and the check fails only when it cannot run.
SRAM_MARGIN_DIR     ?= $(CHECKS_DIR)/sram_margin
SRAM_MARGIN_GRADES  ?= $(DESIGN)=11.764 $(DESIGN)_100=10.0
SRAM_MARGIN_SIGNOFF ?= build/signoff
SRAM_MARGIN_VIEW    ?= $(SRAM_VIEW_LIB)
SRAM_MARGIN_NETLIST ?= $(CHECK_LAYOUT).v
SRAM_MARGIN_SLOW    ?= ss_100C_1v60
SRAM_MARGIN_FAST    ?= ff_n40C_1v95
SRAM_MARGIN_TYPICAL ?= tt_025C_1v80
SRAM_MARGIN_PATHS   ?= 5
SRAM_MARGIN_JOBS    ?= 4
SRAM_MARGIN_TIMEOUT ?= 600
SRAM_MARGIN_FLOOR   ?= 0.1
SRAM_MARGIN_BAD_DIR := $(CHECKS_DIR)/sram_margin_fail

.PHONY: sram-margin sram-margin-fail

sram-margin:
	$(PYTHON) flow/sram_margin.py --grade $(SRAM_MARGIN_GRADES) --signoff-dir $(SRAM_MARGIN_SIGNOFF) \
	    --slow $(SRAM_MARGIN_SLOW)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SRAM_MARGIN_SLOW).lib \
	    --fast $(SRAM_MARGIN_FAST)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SRAM_MARGIN_FAST).lib \
	    --typical $(SRAM_MARGIN_TYPICAL)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SRAM_MARGIN_TYPICAL).lib \
	    --sram $(SRAM) --sram-lib $(SRAM_MARGIN_VIEW) --netlist $(SRAM_MARGIN_NETLIST) --sdc $(FUNC_SDC) \
	    --script flow/sram_margin.tcl --views-script flow/sram_scaled_views.py --python $(PYTHON) \
	    --setup-floor $(SRAM_MARGIN_FLOOR) --hold-floor $(SRAM_MARGIN_FLOOR) --paths $(SRAM_MARGIN_PATHS) \
	    --jobs $(SRAM_MARGIN_JOBS) --timeout $(SRAM_MARGIN_TIMEOUT) --out $(SRAM_MARGIN_DIR)

# The same check on a copy of the SRAM view without the first cell_rise
# table, which must stop it.
sram-margin-fail:
	rm -rf $(SRAM_MARGIN_BAD_DIR) && mkdir -p $(SRAM_MARGIN_BAD_DIR)
	awk '!done && /cell_rise *\(/ { skip = 1 } skip { if ($$0 ~ /^ *} *$$/) { skip = 0; done = 1 } next } { print }' \
	    $(SRAM_MARGIN_VIEW) > $(SRAM_MARGIN_BAD_DIR)/$(notdir $(SRAM_MARGIN_VIEW))
	test $$(grep -c 'cell_rise *(' $(SRAM_MARGIN_BAD_DIR)/$(notdir $(SRAM_MARGIN_VIEW))) -lt $$(grep -c 'cell_rise *(' $(SRAM_MARGIN_VIEW))
	! $(MAKE) --no-print-directory sram-margin SRAM_MARGIN_VIEW=$(SRAM_MARGIN_BAD_DIR)/$(notdir $(SRAM_MARGIN_VIEW)) \
	    SRAM_MARGIN_DIR=$(SRAM_MARGIN_BAD_DIR)/run > $(SRAM_MARGIN_BAD_DIR)/run.log 2>&1
	grep -E "^CHECK FAIL sram-margin: .*cell_rise" $(SRAM_MARGIN_BAD_DIR)/run.log
	@echo "sram margin: the check stopped on the view without a cell_rise table"

# INTEGRATION NOTES
# The tables of the integration notes that follow the layout are rewritten
# from the hand-off views, the clock-tree check and the sign-off's report.
# RUN names the run that they come from.
notes:
	@test -n "$(RUN)" || { echo "notes: name the run, as make notes RUN=R10"; exit 1; }
	$(PYTHON) flow/integration_tables.py --run $(RUN) --doc doc/integration.rst \
	    --abstract $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v --def $(HANDOFF_LAYOUT).def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --chains $(HANDOFF_CHAINS) --clocks $(HANDOFF_CLOCKS) --corners $(HANDOFF_CORNERS) \
	    --config $(HANDOFF_CONFIG) --report $(dir $(SIGNOFF_SPEF_DIR))report.json

# CHECKS
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --tech-lef $(TECH_LEF) \
                  --lef $(CELL_LEF) $(SRAM_LEF) --chains $(BUILD)/scan_chains.txt

check-floorplan: $(BUILD)/3_global.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_global.def

check-place: $(BUILD)/4_place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/4_place.def --padding $(PADDING_TCL)

EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/3_global.odb
	$(call run_equiv,$(BUILD)/3_global.v)

early: $(BUILD)/3_global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_global.def --out build/signoff/early
	signoff run signoff/$(DESIGN)_100.toml --early $(BUILD)/3_global.def --out build/signoff/early_100

power-sources: $(BUILD)/2_floorplan.odb
	$(PYTHON) flow/power_sources.py --def $(BUILD)/2_floorplan.def

# SUPPLY CURRENT DENSITY
# The supply grid's segment currents from the 100 MHz grade's sign-off,
# scaled from the typical to the fast corner's power, against the kit's
# average limits derated to the block's temperature (Punata-RDT
# specification, section Current density). The 85 MHz grade's feed points
# are reported beside them. It reads what both sign-off runs leave and runs
# two power sessions of its own.
SUPPLY_SIGNOFF     ?= build/signoff/$(DESIGN)_100
SUPPLY_SIGNOFF_85  ?= build/signoff/$(DESIGN)
SUPPLY_DEF         ?= $(CHECK_LAYOUT).def
SUPPLY_CURRENTS    ?= VDD=$(SUPPLY_SIGNOFF)/ir/VDD.current.csv VSS=$(SUPPLY_SIGNOFF)/ir/VSS.current.csv
SUPPLY_SOURCES     ?= signoff/$(DESIGN)_common.toml
SUPPLY_LIMITS      ?= signoff/$(DESIGN)_100.limits.toml
SUPPLY_CORNERS     ?= tt_025C_1v80 ff_n40C_1v95
SUPPLY_TEMP_C      ?= 100
SUPPLY_KIT_TEMP_C  ?= 90
SUPPLY_EA_EV       ?= 0.9
SUPPLY_EXPONENT    ?= 2
SUPPLY_DIR         ?= $(CHECKS_DIR)/supply_current

# $(call supply_check,OUT,CURRENTS)
define supply_check
	$(PYTHON) flow/check_supply_current.py --def $(SUPPLY_DEF) --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(SRAM_LEF) \
	    --currents $(2) --grade $(notdir $(SUPPLY_SIGNOFF)) \
	    --other-grade $(notdir $(SUPPLY_SIGNOFF_85))=$(SUPPLY_SIGNOFF_85)/ir \
	    --sources $(SUPPLY_SOURCES) --limits $(SUPPLY_LIMITS) --report-json $(SUPPLY_SIGNOFF)/report.json \
	    --corner $(foreach corner,$(SUPPLY_CORNERS),$(corner)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
	    --sram-power-lib $(SUPPLY_SIGNOFF)/power/macro0.lib --odb $(SUPPLY_SIGNOFF)/layout/final.odb \
	    --spef-dir $(SUPPLY_SIGNOFF)/parasitics --ports-sdc $(SUPPLY_SIGNOFF)/power/ports.sdc \
	    --activity $(SUPPLY_SIGNOFF)/activity/activity.tcl --power-script flow/supply_power.tcl \
	    --temperature $(SUPPLY_TEMP_C) --kit-temperature $(SUPPLY_KIT_TEMP_C) \
	    --activation-energy $(SUPPLY_EA_EV) --current-exponent $(SUPPLY_EXPONENT) --out $(1)
endef

.PHONY: supply-current supply-current-fail

supply-current:
	$(call supply_check,$(SUPPLY_DIR),$(SUPPLY_CURRENTS))

# The check runs on bad copies of the VDD currents and must fail on each: a
# line that cannot be read, the first met1 segment raised to 20 mA, and a
# met1 segment moved 1 um off its rail.
SUPPLY_FAIL_DIR := $(CHECKS_DIR)/supply_current_fail
SUPPLY_VDD      := $(SUPPLY_SIGNOFF)/ir/VDD.current.csv
SUPPLY_VSS      := $(SUPPLY_SIGNOFF)/ir/VSS.current.csv

supply-current-fail:
	rm -rf $(SUPPLY_FAIL_DIR) && mkdir -p $(SUPPLY_FAIL_DIR)
	sed '100s/,[^,]*$$/,unread/' $(SUPPLY_VDD) > $(SUPPLY_FAIL_DIR)/unread.csv
	! ( $(call supply_check,$(SUPPLY_FAIL_DIR)/unread,VDD=$(SUPPLY_FAIL_DIR)/unread.csv VSS=$(SUPPLY_VSS)) ) \
	    > $(SUPPLY_FAIL_DIR)/unread.log 2>&1
	grep "^CHECK FAIL supply-current: $(SUPPLY_FAIL_DIR)/unread.csv:100: cannot read" $(SUPPLY_FAIL_DIR)/unread.log
	awk -F, -v OFS=, -v place=$(SUPPLY_FAIL_DIR)/raised.txt '!done && $$1 == "met1" && $$4 == "met1" { $$7 = "2.0e-02"; done = 1; \
	    printf "worst VDD met1 at %.2f, %.2f to %.2f, %.2f", $$2, $$3, $$5, $$6 > place } 1' $(SUPPLY_VDD) > $(SUPPLY_FAIL_DIR)/raised.csv
	! ( $(call supply_check,$(SUPPLY_FAIL_DIR)/raised,VDD=$(SUPPLY_FAIL_DIR)/raised.csv VSS=$(SUPPLY_VSS)) ) \
	    > $(SUPPLY_FAIL_DIR)/raised.log 2>&1
	grep "^CHECK FAIL supply-current: " $(SUPPLY_FAIL_DIR)/raised.log | grep -F -f $(SUPPLY_FAIL_DIR)/raised.txt
	awk -F, -v OFS=, -v place=$(SUPPLY_FAIL_DIR)/moved.txt '!done && $$1 == "met1" && $$4 == "met1" && $$3 == $$6 { \
	    $$3 = sprintf("%.4f", $$3 + 1); $$6 = $$3; done = 1; printf "first VDD met1 at %.2f, %.2f", $$2, $$3 > place } 1' \
	    $(SUPPLY_VDD) > $(SUPPLY_FAIL_DIR)/moved.csv
	! ( $(call supply_check,$(SUPPLY_FAIL_DIR)/moved,VDD=$(SUPPLY_FAIL_DIR)/moved.csv VSS=$(SUPPLY_VSS)) ) \
	    > $(SUPPLY_FAIL_DIR)/moved.log 2>&1
	grep "^CHECK FAIL supply-current: .*segments on no shape of their net: 1," $(SUPPLY_FAIL_DIR)/moved.log \
	    | grep -F -f $(SUPPLY_FAIL_DIR)/moved.txt
	@echo "supply current: the check failed on each bad copy of the currents"

ci-flow: check-floorplan equiv early

# PROJECT TARGETS
# The 85 MHz grade's configuration, and the 100 MHz grade's beside it.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
GRADE_CONFIG   := signoff/$(DESIGN)_100.toml
# Extra options of the sign-off run, such as --record for a run whose figures
# become the new reference (make signoff SIGNOFF_ARGS=--record).
SIGNOFF_ARGS   ?=

# The host bench runs first. It measures each coefficient access in hclk
# cycles at both periods, which the sign-off's benches only bound, and takes
# under a minute.
function-checks: bench-host
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_100

# The full-rate jump run on release 1.1's RTL, where it must fail with pairs
# off the steady schedule. The RTL is taken from the release's commit, and
# the bench and cases from the head.
RELEASE_1_1        ?= 21f650d
RELEASE_1_1_DIR    := build/release_1.1
RELEASE_1_1_BENCH  := $(RELEASE_1_1_DIR)/bench

.PHONY: jump-on-release-1.1

jump-on-release-1.1:
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_BENCH)
	git archive $(RELEASE_1_1) rtl | tar -x -C $(RELEASE_1_1_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(abspath $(RELEASE_1_1_BENCH))/obj \
	    $(BENCH_MODELS) $(RELEASE_1_1_DIR)/rtl/*.sv tb/rdt_tb.sv tb/rdt_sram_select_check.sv \
	    > $(RELEASE_1_1_BENCH)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_1_1_BENCH)/build.log; exit 1; }
	$(RELEASE_1_1_BENCH)/obj/V$(BENCH_TOP) +test=jump_full +period_ns=$(BENCH_PERIOD) \
	    > $(RELEASE_1_1_BENCH)/jump_full.log 2>&1 || true
	@grep -e 'off the steady schedule' -e '^BENCH' $(RELEASE_1_1_BENCH)/jump_full.log || true
	@if grep -qx 'BENCH FAIL' $(RELEASE_1_1_BENCH)/jump_full.log && \
	    grep -q 'pairs off the steady schedule' $(RELEASE_1_1_BENCH)/jump_full.log; then \
	    echo "CHECK PASS jump-on-release-1.1: jump_full fails on the RTL of $(RELEASE_1_1)"; \
	 else echo "CHECK FAIL jump-on-release-1.1: jump_full did not fail on the RTL of $(RELEASE_1_1)"; exit 1; fi

# The first read after a fabric reset on release 1.6's RTL, which rtl/
# holds, where it must fail: OVERRUN_COUNT read 0 in the first transfer
# taken after the reset.
RELEASE_1_6_BENCH  := build/release_1.6/bench

.PHONY: first-read-on-release-1.6

first-read-on-release-1.6:
	rm -rf $(RELEASE_1_6_BENCH) && mkdir -p $(RELEASE_1_6_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	    $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(abspath $(RELEASE_1_6_BENCH))/obj \
	    $(BENCH_MODELS) $(RTL_FILES) tb/rdt_tb.sv tb/rdt_sram_select_check.sv \
	    > $(RELEASE_1_6_BENCH)/build.log 2>&1 \
	    || { tail -30 $(RELEASE_1_6_BENCH)/build.log; exit 1; }
	$(RELEASE_1_6_BENCH)/obj/V$(BENCH_TOP) +test=fabric_first_read +period_ns=$(BENCH_PERIOD) \
	    > $(RELEASE_1_6_BENCH)/fabric_first_read.log 2>&1 || true
	@grep -e 'read of 0008' -e '^BENCH' $(RELEASE_1_6_BENCH)/fabric_first_read.log || true
	@if grep -qx 'BENCH FAIL' $(RELEASE_1_6_BENCH)/fabric_first_read.log && \
	    grep -q 'read of 0008 gives 00000000' $(RELEASE_1_6_BENCH)/fabric_first_read.log; then \
	    echo "CHECK PASS first-read-on-release-1.6: fabric_first_read fails on release 1.6's RTL"; \
	 else echo "CHECK FAIL first-read-on-release-1.6: fabric_first_read did not fail on release 1.6's RTL"; exit 1; fi

# The landing check: the function group of both releases (release 1.6's
# without coverage and mutants), the model's own test, the flow through
# global placement with its checks, and the first read on release 1.6's RTL.
# The jump run on release 1.1's RTL needs the repository's history and is
# left to a full clone.
ci:
	$(MAKE) bench-host
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/function
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff/function_100
	$(MAKE) eco-function-checks
	$(MAKE) model-test
	$(MAKE) ci-flow
	$(MAKE) first-read-on-release-1.6
	@echo "ci: 5 passed, 0 failed"

# The whole sign-off of release 1.6's layout, then of the ECO, each followed
# by the project's checks. The two never overlap, since each may rewrite
# runs/signoff.csv.
.PHONY: signoff-base signoff-eco

signoff: signoff-base signoff-eco

signoff-base: finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

# The ECO's checks run whatever the sign-off's verdicts, and the target
# fails if any fails.
signoff-eco: eco-finish eco-synth | signoff-base
	status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	    signoff run $(ECO_GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) eco-own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO_DIR) $(RELEASE_1_1_DIR) build/release_1.6

FORCE:

