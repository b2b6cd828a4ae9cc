# synthesis of the changed RTL, and layout sessions in the ECO's own build folder
$(ECO_NETLIST): $(ECO_BUILD)/src/patched $(call stamp,$(ECO_BUILD)/stamps/eco_synth.sha256,tools/synth.tcl $(FLOW_SDC) \
		constraints/sbs_common.sdc,GATESYN FLOW_HOME FLOW_THREADS)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(FLOW_SDC) $(ECO_RTL_FILES) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

ECO_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_BUILD))/orfs \
	SBS_HOME=$(CURDIR) FLOW_BUILD=$(abspath $(ECO_BUILD)) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
	LAYOUT_COMMANDS_TCL=$(CURDIR)/tools/layout_commands.tcl
