GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
export FLOW_THREADS ?= 8

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/sbs/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	SBS_HOME=$(CURDIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl $(FLOW_SDC) constraints/sbs_common.sdc $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# netlist into the layout database
$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan, scan flops, macros, taps and power grid
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb flow/config.mk flow/core_size.tcl flow/pins.tcl \
		flow/scan_cells.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/parasitics.tcl
	$(ORFS) do-floorplan
	$(foreach stage,$(FLOORPLAN_STAGES),ODB_FILE=$(ORFS_RESULTS)/$(stage).odb DEF_FILE=$(ORFS_RESULTS)/$(stage).def \
		$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null &&) true

# placement, scan chains, repair and legalization
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-place
	$(foreach stage,$(PLACE_STAGES),ODB_FILE=$(ORFS_RESULTS)/$(stage).odb DEF_FILE=$(ORFS_RESULTS)/$(stage).def \
		$(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null &&) true

# placed timing at the slow corner
$(FLOW_REPORTS)/placed_timing.txt: $(ORFS_RESULTS)/3_place.odb flow/report_placed.tcl
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
		RUN_LOG_NAME_STEM=placed_timing > $(FLOW_REPORTS)/placed_timing.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/placed_timing.log; exit 1; }
	cat $@ $(FLOW_REPORTS)/placed_loops.txt $(FLOW_REPORTS)/placed_cells.txt
