# RELEASE 1.1 ABSTRACT
# Read after the Makefile of a clone at release 1.1's commit, once make finish
# has built the final layout there. The recipe is the first part of that
# commit's handoff target, which needs no sign-off run.
reference-abstract:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=design HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	    $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/design.log)
	$(PYTHON) flow/check_abstract.py --abstract $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL).def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --settings flow/settings.tcl | tee $(HANDOFF_WORK)/abstract.txt
	sed -i '1{/^# generated-by:/d}' $(HANDOFF_DIR)/$(DESIGN).lef
	md5sum $(FINAL).def $(HANDOFF_DIR)/$(DESIGN).lef
