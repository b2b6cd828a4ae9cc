# functional ECO of release 1.1: the changed RTL and testbench are patches of rtl/ and tb/, and the layout
# change is made on the routed database that the frozen flow builds in $(FLOW_BUILD)
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/sbs_synth.v
ECO_WORK = $(ECO_BUILD)/work
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/sbs/base
ECO_LOGS = $(ECO_BUILD)/orfs/logs/asap7/sbs/base
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/sbs_eco.toml
TB_FILES := $(sort $(shell find tb -type f))

# margins of the ECO's repair: new logic as the flow's routed repair, and the base's paths to zero
ECO_NEW_SETUP_MARGIN = 10
ECO_NEW_HOLD_MARGIN = 7
ECO_BASE_SETUP_MARGIN = 0
ECO_SCAN_HOLD_CELL = HB3xp67_ASAP7_75t_R
ECO_REPAIR_ROUNDS = 1 2 3
# the aim for the clk_shift domain's skew, 5 ps inside the limit for the wires of the new buffer, and its cells
ECO_SHIFT_SKEW = 55
ECO_SHIFT_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R

include tools/eco.mk

.PHONY: eco eco-route eco-gate-routed eco-equivalence eco-checks

eco: $(ECO_RESULTS)/6_final.def

$(ECO_SRC)/patched: $(call stamp,$(ECO_BUILD)/stamps/eco_src.sha256,eco/rtl.patch eco/tb.patch $(RTL_FILES) $(TB_FILES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -s -p1 < $(CURDIR)/eco/rtl.patch && patch -s -p1 < $(CURDIR)/eco/tb.patch
	touch $@

# the netlist change against the routed netlist of the base
$(ECO_WORK)/edits.tcl: $(ECO_NETLIST) $(ORFS_RESULTS)/6_final.def $(call stamp,$(ECO_BUILD)/stamps/eco_edits.sha256,\
		eco/derive.py eco/netlist.py eco/patches.txt,FLOW_HOME)
	mkdir -p $(ECO_WORK)
	python3 eco/derive.py --base $(ORFS_RESULTS)/6_final.v --synth $(ECO_NETLIST) --patches eco/patches.txt --out $@

# new cells placed and routed, then repaired on extracted parasitics
ECO_SESSION = $(ECO_ORFS) BOTH_CORNERS=1 ECO_BASE_CELLS=$(abspath $(ECO_WORK))/base_cells.txt

$(ECO_RESULTS)/5_2_repair.odb: $(ECO_WORK)/edits.tcl $(ORFS_RESULTS)/6_final.def $(call stamp,\
		$(ECO_BUILD)/stamps/eco_5_2_route.sha256,$(LAYOUT_INPUTS) eco/eco.tcl eco/repair.tcl eco/reroute.tcl \
		flow/modes.tcl tools/layout_commands.tcl $(FLOW_SDC) constraints/sbs_common.sdc constraints/sbs_shift.sdc,\
		$(LAYOUT_VALUES) FLOW_THREADS ECO_NEW_SETUP_MARGIN ECO_NEW_HOLD_MARGIN ECO_BASE_SETUP_MARGIN ECO_REPAIR_ROUNDS \
		ECO_SCAN_HOLD_CELL)
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(foreach file,1_synth.sdc 4_cts.sdc 5_1_grt.sdc 2_floorplan.odb,$(ORFS_RESULTS)/$(file)) $(ECO_RESULTS)/
	$(ECO_SESSION) ECO_BASE_ODB=$(abspath $(ORFS_RESULTS))/6_final.odb ECO_EDITS=$(abspath $(ECO_WORK))/edits.tcl \
		ECO_SCAN_INSERTED=$(abspath $(ECO_WORK))/scan_inserted.txt ECO_SCAN_HOLD_CELL=$(ECO_SCAN_HOLD_CELL) \
		run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl \
		RUN_LOG_NAME_STEM=eco_1_change > $(ECO_LOGS)/eco_1_change.out 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_1_change.out; exit 1; }
	$(foreach round,$(ECO_REPAIR_ROUNDS),$(ECO_SESSION) ECO_SETUP_MARGIN=$(ECO_NEW_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_NEW_HOLD_MARGIN) ECO_BASE_SETUP_MARGIN=$(ECO_BASE_SETUP_MARGIN) \
		run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_2_repair_$(round) \
		> $(ECO_LOGS)/eco_2_repair_$(round).out 2>&1 || { tail -20 $(ECO_LOGS)/eco_2_repair_$(round).out; exit 1; };)
	mv $(ECO_RESULTS)/5_2_route.odb $@
	{ grep -E "^eco:|DPL-9537" $(ECO_LOGS)/eco_1_change.out; \
		$(foreach round,$(ECO_REPAIR_ROUNDS),grep -E "^worst slack|^eco repair|RSZ-00(32|40|51)" \
			$(ECO_LOGS)/eco_2_repair_$(round).out;) \
		echo "violations in the router's report: $$(grep -c "violation type" $(ECO_BUILD)/orfs/reports/asap7/sbs/base/5_route_drc.rpt)"; } \
		> $(ECO_REPORTS)/eco_steps.txt
	cat $(ECO_REPORTS)/eco_steps.txt
	grep -q "router's report: 0$$" $(ECO_REPORTS)/eco_steps.txt \
		|| { mv $@ $(ECO_RESULTS)/5_2_route_violations.odb; echo "the ECO route has violations"; exit 1; }

# The skew of the clk_shift domain, from clock reports of the repaired layout in mode shift at SS, TT and FF. A
# tree whose flops widen the domain gets a buffer ahead of its mux's clk_shift pins, and hold is mended once more.
ECO_SHIFT_REPORTS = $(ECO_WORK)/shift_clocks
ECO_SHIFT_CORNERS = ss tt ff
ECO_SHIFT_SESSION = $(ECO_ORFS) run NUM_CORES=$(FLOW_THREADS) LOG_DIR=$(abspath $(ECO_SHIFT_REPORTS)) \
	OBJECTS_DIR=$(abspath $(ECO_SHIFT_REPORTS)) REPORTS_DIR=$(abspath $(ECO_SHIFT_REPORTS)) \
	RUN_SCRIPT=$(CURDIR)/checks/clock_report.tcl CHECK_ODB=5_2_repair.odb CHECK_MODE=shift

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_repair.odb $(call stamp,$(ECO_BUILD)/stamps/eco_5_2_shift.sha256,\
		$(LAYOUT_INPUTS) eco/shift_match.tcl eco/reroute.tcl checks/clock_report.tcl checks/parasitics.tcl \
		flow/clock_tree.tcl tools/layout_commands.tcl $(FLOW_SDC) constraints/sbs_common.sdc constraints/sbs_shift.sdc,\
		$(LAYOUT_VALUES) FLOW_THREADS ECO_NEW_SETUP_MARGIN ECO_NEW_HOLD_MARGIN ECO_SHIFT_SKEW ECO_SHIFT_CELLS)
	rm -rf $(ECO_SHIFT_REPORTS)
	mkdir -p $(ECO_SHIFT_REPORTS)
	$(foreach corner,$(ECO_SHIFT_CORNERS),$(ECO_SHIFT_SESSION) CHECK_CORNER=$(corner) \
		CORNERS=$(call library_corner,$(corner)) RUN_LOG_NAME_STEM=clocks_shift_$(corner) \
		CHECK_REPORT=$(abspath $(ECO_SHIFT_REPORTS))/clocks_shift_$(corner).txt \
		CHECK_SPEF=$(abspath $(ECO_SHIFT_REPORTS))/clocks_shift_$(corner).spef \
		> $(ECO_SHIFT_REPORTS)/clocks_shift_$(corner).out 2>&1 \
		|| { tail -20 $(ECO_SHIFT_REPORTS)/clocks_shift_$(corner).out; exit 1; };)
	rm -f $(ECO_SHIFT_REPORTS)/*.spef
	$(ECO_SESSION) ECO_SETUP_MARGIN=$(ECO_NEW_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_NEW_HOLD_MARGIN) \
		ECO_SHIFT_SKEW=$(ECO_SHIFT_SKEW) "ECO_SHIFT_CELLS=$(ECO_SHIFT_CELLS)" \
		"ECO_SHIFT_CLOCK_REPORTS=$(foreach corner,$(ECO_SHIFT_CORNERS),$(corner) \
		$(abspath $(ECO_SHIFT_REPORTS))/clocks_shift_$(corner).txt)" \
		run RUN_SCRIPT=$(CURDIR)/eco/shift_match.tcl RUN_LOG_NAME_STEM=eco_3_shift_match \
		> $(ECO_LOGS)/eco_3_shift_match.out 2>&1 || { tail -20 $(ECO_LOGS)/eco_3_shift_match.out; exit 1; }
	{ grep -E "^shift match|^worst slack|RSZ-00(32|40|51)" $(ECO_LOGS)/eco_3_shift_match.out; \
		echo "violations in the router's report: $$(grep -c "violation type" $(ECO_BUILD)/orfs/reports/asap7/sbs/base/5_route_drc.rpt)"; } \
		> $(ECO_REPORTS)/eco_shift_match.txt
	cat $(ECO_REPORTS)/eco_shift_match.txt
	grep -q "router's report: 0$$" $(ECO_REPORTS)/eco_shift_match.txt \
		|| { mv $@ $(ECO_RESULTS)/5_2_route_violations.odb; echo "the ECO route has violations"; exit 1; }

# fill, final report, DEF and GDS as the frozen flow makes them, and the chains with the new flops
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_2_route.odb $(call stamp,$(ECO_BUILD)/stamps/eco_6_final.sha256,\
		$(LAYOUT_INPUTS) eco/scan_chains.py,$(LAYOUT_VALUES) FLOW_THREADS)
	$(ECO_ORFS) BOTH_CORNERS=1 do-5_3_fillcell do-5_route do-5_route.sdc > $(ECO_LOGS)/eco_3_fill.out 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_3_fill.out; exit 1; }
	$(ECO_ORFS) BOTH_CORNERS=1 do-finish > $(ECO_LOGS)/eco_4_finish.out 2>&1 \
		|| { tail -20 $(ECO_LOGS)/eco_4_finish.out; exit 1; }
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/eco_5_gds.out 2>&1 || { tail -20 $(ECO_LOGS)/eco_5_gds.out; exit 1; }
	python3 eco/scan_chains.py --base $(FLOW_BUILD)/scan_chains.toml --inserted $(ECO_WORK)/scan_inserted.txt \
		--out $(ECO_BUILD)/scan_chains.toml

# the routed gate of the ECO layout, against the open items
$(ECO_REPORTS)/routed_checks.txt: $(ECO_RESULTS)/6_final.def $(call stamp,$(ECO_BUILD)/stamps/eco_routed_checks.sha256,\
		$(LAYOUT_INPUTS) flow/stage_checks.tcl flow/shift_checks.tcl flow/modes.tcl,$(LAYOUT_VALUES))
	mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) BOTH_CORNERS=1 run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl CHECK_STAGE=6_final \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) RUN_LOG_NAME_STEM=routed_checks \
		> $(ECO_REPORTS)/routed_checks.log 2>&1 || { tail -20 $(ECO_REPORTS)/routed_checks.log; exit 1; }
	$(ECO_ORFS) BOTH_CORNERS=1 run RUN_SCRIPT=$(CURDIR)/flow/shift_checks.tcl CHECK_STAGE=6_final \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) RUN_LOG_NAME_STEM=routed_shift_checks \
		> $(ECO_REPORTS)/routed_shift_checks.log 2>&1 || { tail -20 $(ECO_REPORTS)/routed_shift_checks.log; exit 1; }

eco-gate-routed: $(ECO_REPORTS)/routed_checks.txt
	cat $<
	python3 flow/gate_flow.py $< --stage routed

# the ECO netlist against the changed RTL
eco-equivalence: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory equivalence EQCHECK_DIR=$(ECO_BUILD)/eqcheck EQCHECK_DB=$(ECO_RESULTS)/6_final.odb \
		EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages DESIGN_JSON=$(ECO_DESIGN)

# own checks and simulations on the ECO layout
eco-checks: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -k signoff-checks scan-sim reset-xsim FLOW_BUILD=$(ECO_BUILD) \
		GATE_SIM_DIR=$(ECO_BUILD)/gate_sim DESIGN_JSON=$(ECO_DESIGN)
