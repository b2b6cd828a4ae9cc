GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
export FLOW_THREADS ?= 8

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/sbs/base
ORFS_LOGS = $(FLOW_BUILD)/orfs/logs/asap7/sbs/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/sbs/base
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	SBS_HOME=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1 \
	LAYOUT_COMMANDS_TCL=$(CURDIR)/tools/layout_commands.tcl

# inputs and command variables of every layout session
LAYOUT_INPUTS = flow/config.mk flow/parasitics.tcl
LAYOUT_VALUES = LAYPNR FLOW_HOME

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# synthesis
$(SYNTH_NETLIST): $(call stamp,$(STAMPS)/synth.sha256,tools/synth.tcl $(FLOW_SDC) constraints/sbs_common.sdc \
		$(RTL_FILES),GATESYN FLOW_HOME FLOW_THREADS)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# netlist into the layout database
$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,$(STAMPS)/1_synth.sha256,$(LAYOUT_INPUTS) $(FLOW_SDC) \
		constraints/sbs_common.sdc,$(LAYOUT_VALUES) FLOW_THREADS)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, scan flops, macros, taps and power grid
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(call stamp,$(STAMPS)/2_floorplan.sha256,$(LAYOUT_INPUTS) \
		flow/core_size.tcl flow/pins.tcl flow/scan_cells.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl,\
		$(LAYOUT_VALUES) FLOW_THREADS)
	$(ORFS) do-floorplan
	$(foreach stage,$(FLOORPLAN_STAGES),ODB_FILE=$(ORFS_RESULTS)/$(stage).odb DEF_FILE=$(ORFS_RESULTS)/$(stage).def \
		$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null &&) true

# placement, scan chains, repair and legalization
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(call stamp,$(STAMPS)/3_place.sha256,$(LAYOUT_INPUTS) \
		flow/scan_stitch.tcl flow/place_repair.tcl,$(LAYOUT_VALUES) FLOW_THREADS)
	$(ORFS) do-place
	$(foreach stage,$(PLACE_STAGES),ODB_FILE=$(ORFS_RESULTS)/$(stage).odb DEF_FILE=$(ORFS_RESULTS)/$(stage).def \
		$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null &&) true

# placed timing at the slow corner
$(FLOW_REPORTS)/placed_timing.txt: $(ORFS_RESULTS)/3_place.odb $(call stamp,$(STAMPS)/placed_timing.sha256,\
		$(LAYOUT_INPUTS) flow/report_placed.tcl tools/layout_commands.tcl,$(LAYOUT_VALUES))
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
		RUN_LOG_NAME_STEM=placed_timing > $(FLOW_REPORTS)/placed_timing.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/placed_timing.log; exit 1; }
	cat $@ $(FLOW_REPORTS)/placed_loops.txt $(FLOW_REPORTS)/placed_cells.txt

# worst placed slack into and out of each offset group, from which the offsets are chosen
$(FLOW_REPORTS)/placed_sram_paths.txt: $(ORFS_RESULTS)/3_place.odb $(call stamp,$(STAMPS)/placed_sram_paths.sha256,\
		$(LAYOUT_INPUTS) flow/report_sram_paths.tcl flow/offsets.tcl,$(LAYOUT_VALUES))
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_sram_paths.tcl FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
		RUN_LOG_NAME_STEM=placed_sram_paths > $(FLOW_REPORTS)/placed_sram_paths.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/placed_sram_paths.log; exit 1; }
	cat $@

# clock tree, scheduled offsets and timing repair, both corners
$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(call stamp,$(STAMPS)/4_cts.sha256,$(LAYOUT_INPUTS) \
		flow/cts_detach.tcl flow/cts_offsets.tcl flow/clock_tree.tcl flow/offsets.tcl tools/layout_commands.tcl \
		flow/shift_hold.tcl flow/modes.tcl $(FLOW_SDC) constraints/sbs_common.sdc constraints/sbs_shift.sdc,\
		$(LAYOUT_VALUES) FLOW_THREADS)
	$(ORFS) BOTH_CORNERS=1 do-cts
	$(ORFS) BOTH_CORNERS=1 run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
		RUN_LOG_NAME_STEM=4_2_shift_hold > $(ORFS_LOGS)/4_2_shift_hold.out 2>&1 \
		|| { tail -20 $(ORFS_LOGS)/4_2_shift_hold.out; exit 1; }
	grep -E "RSZ-00(32|33|46)|^worst slack" $(ORFS_LOGS)/4_2_shift_hold.out
	ODB_FILE=$@ DEF_FILE=$(ORFS_RESULTS)/4_cts.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null

# clock and timing figures of a stage, one corner loaded in each session
# Every corner is reported before a miss fails the rule. A report that fails is kept as .failed.txt.
clock_report = failed=0; $(foreach corner,$(4),$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) CORNERS=$(lastword $(subst :, ,$(corner))) \
	REPORT_CORNER=$(firstword $(subst :, ,$(corner))) REPORT_ODB=$(1).odb \
	REPORT_PARASITICS=$(2) REPORT_NAME=$(3) RUN_LOG_NAME_STEM=$(3)_$(firstword $(subst :, ,$(corner))) \
	> $(FLOW_REPORTS)/$(3)_$(firstword $(subst :, ,$(corner))).log 2>&1 \
	|| { tail -3 $(FLOW_REPORTS)/$(3)_$(firstword $(subst :, ,$(corner))).log; failed=1; \
	mv -f $(FLOW_REPORTS)/$(3)_$(firstword $(subst :, ,$(corner))).txt \
		$(FLOW_REPORTS)/$(3)_$(firstword $(subst :, ,$(corner))).failed.txt; };) test $$failed -eq 0

CLOCK_REPORT_STAMP := $(call stamp,$(STAMPS)/clock_report.sha256,$(LAYOUT_INPUTS) flow/report_clocks.tcl \
	flow/clock_tree.tcl flow/offsets.tcl $(FLOW_SDC) constraints/sbs_common.sdc,$(LAYOUT_VALUES))

$(FLOW_REPORTS)/cts_clocks_ss.txt: $(ORFS_RESULTS)/4_cts.odb $(CLOCK_REPORT_STAMP)
	mkdir -p $(FLOW_REPORTS)
	grep -E "^clock tree:|RSZ-00(32|40|51|59|62)" $(ORFS_LOGS)/4_1_cts.log > $(FLOW_REPORTS)/cts_steps.txt
	$(call clock_report,4_cts,placement,cts_clocks,ss:slow tt:typ ff:fast)
	cat $(FLOW_REPORTS)/cts_clocks_*.txt

# global route, which fails on an edge short of tracks or on more than 10 edges over the adjusted capacity
# The adjustment keeps a reserve of tracks for detailed routing. A few edges into that reserve with tracks
# still free are left to the router, which closed a layout with 2 such edges without a violation.
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(call stamp,$(STAMPS)/5_1_grt.sha256,$(LAYOUT_INPUTS) \
		flow/route_prepare.tcl,$(LAYOUT_VALUES) FLOW_THREADS)
	$(ORFS) BOTH_CORNERS=1 do-grt
	ODB_FILE=$@ DEF_FILE=$(ORFS_RESULTS)/5_1_grt.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	mkdir -p $(FLOW_REPORTS)
	grep -E "GRT-90(10|11|38)|GRT-0018" $(ORFS_LOGS)/5_1_grt.log | tail -8 > $(FLOW_REPORTS)/grt_overflow.txt
	cat $(FLOW_REPORTS)/grt_overflow.txt
	grep "GRT-9038" $(FLOW_REPORTS)/grt_overflow.txt | tail -1 \
		| grep -qE "Overflow: [0-9]+ tracks on ([0-9]|10) gcell edges, 0 edges short of tracks" \
		|| { mv $@ $(ORFS_RESULTS)/5_1_grt_overflow.odb; echo "global route overflows"; exit 1; }

$(FLOW_REPORTS)/grt_clocks_ss.txt: $(ORFS_RESULTS)/5_1_grt.odb $(CLOCK_REPORT_STAMP)
	$(call clock_report,5_1_grt,global_routing,grt_clocks,ss:slow ff:fast)
	cat $(FLOW_REPORTS)/grt_clocks_*.txt

# detailed route and filler cells
# The violation count is written whether or not the route closes, and a route with violations is moved aside.
# Between detailed route and fill, timing is repaired on extracted parasitics, then the SRAM clock taps are set
# again and timing repaired once more, and each pass routes its changes.
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb $(call stamp,$(STAMPS)/5_route.sha256,$(LAYOUT_INPUTS) \
		flow/route_keep.tcl flow/route_eco.tcl flow/route_taps.tcl flow/clock_tree.tcl tools/layout_commands.tcl \
		flow/modes.tcl flow/offsets.tcl $(FLOW_SDC) constraints/sbs_common.sdc constraints/sbs_shift.sdc,\
		$(LAYOUT_VALUES) FLOW_THREADS)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) BOTH_CORNERS=1 do-5_2_route && \
	$(ORFS) BOTH_CORNERS=1 ROUTE_TAPS=0 run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
		> $(ORFS_LOGS)/5_2_route_eco.out 2>&1 && \
	$(ORFS) BOTH_CORNERS=1 ROUTE_TAPS=1 run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_taps \
		> $(ORFS_LOGS)/5_2_route_taps.out 2>&1 && \
	$(ORFS) BOTH_CORNERS=1 do-5_3_fillcell do-5_route do-5_route.sdc; status=$$?; \
	{ grep -E "DRT-0199|DRT-9910" $(ORFS_LOGS)/5_2_route.log | tail -3; \
		grep -E "^worst slack|RSZ-00(32|46)|^route eco|DRT-0199" $(ORFS_LOGS)/5_2_route_eco.out | tail -8; \
		grep -E "^worst slack|RSZ-00(32|46)|^route (eco|taps)|DRT-0199" $(ORFS_LOGS)/5_2_route_taps.out | tail -40; \
		grep -A11 "^Viol/Layer" $(ORFS_LOGS)/5_2_route_taps.out | tail -12; \
		echo "violations in the router's report: $$(grep -c "violation type" $(ORFS_REPORTS)/5_route_drc.rpt)"; } \
		> $(FLOW_REPORTS)/route_drc.txt; \
	cat $(FLOW_REPORTS)/route_drc.txt; test $$status -eq 0
	ODB_FILE=$@ DEF_FILE=$(ORFS_RESULTS)/5_route.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	grep -q "router's report: 0$$" $(FLOW_REPORTS)/route_drc.txt \
		|| { mv $@ $(ORFS_RESULTS)/5_route_violations.odb; echo "the route has violations"; exit 1; }

$(FLOW_REPORTS)/route_clocks_ss.txt: $(ORFS_RESULTS)/5_route.odb $(CLOCK_REPORT_STAMP)
	$(call clock_report,5_route,extract,route_clocks,ss:slow ff:fast)
	cat $(FLOW_REPORTS)/route_clocks_*.txt

# final report, final DEF and the GDS merge
$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/5_route.odb $(call stamp,$(STAMPS)/6_final.sha256,$(LAYOUT_INPUTS),\
		$(LAYOUT_VALUES) FLOW_THREADS)
	$(ORFS) BOTH_CORNERS=1 do-finish
	$(ORFS) do-gds
