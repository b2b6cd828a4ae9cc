FLOW_BUILD ?= build/flow
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_SDC = constraints/sbs_func.sdc
RTL_FILES ?= rtl/sbs_pkg.sv $(filter-out rtl/sbs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sbs_synth.v

# content stamps
# $(1) is the stamp, $(2) the source files and $(3) the names of the variables that change the commands. The
# stamps are brought up to date while make reads the rules, so that make -n plans what a run would do.
STAMPS = $(FLOW_BUILD)/stamps
stamp = $(or $(shell python3 flow/stamp.py $(1) $(2) \
	$(foreach name,$(3),--value '$(name)=$(subst ','\'',$($(name)))')),$(error no stamp $(1)))

include tools/tools.mk

.PHONY: synth floorplan place placed-timing layout-picture check-floorplan check-floorplan-cases flow

synth: $(SYNTH_NETLIST)

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

place: $(ORFS_RESULTS)/3_place.odb

placed-timing: $(FLOW_REPORTS)/placed_timing.txt

layout-picture: $(FLOW_BUILD)/sbs_placed.png

PICTURE_STAMP := $(call stamp,$(STAMPS)/picture.sha256,flow/picture.tcl,FLOW_HOME)

$(FLOW_BUILD)/sbs_placed.png: $(ORFS_RESULTS)/3_place.odb $(PICTURE_STAMP)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ORFS_RESULTS)/3_5_place_dp.def IMAGE_FILE=$(FLOW_BUILD)/sbs_placed_full.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
	convert $(FLOW_BUILD)/sbs_placed_full.png -resize 400x -colors 48 PNG8:$@

check-floorplan: $(ORFS_RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --settings flow/config.mk --floorplan $(ORFS_RESULTS)/2_4_floorplan_pdn.def \
		--placed $(ORFS_RESULTS)/3_5_place_dp.def --chains $(FLOW_BUILD)/scan_chains.toml

# the check must reject this floorplan on each target that it breaks
FLOORPLAN_BAD = tests/cases/floorplan_bad
check-floorplan-cases:
	mkdir -p $(FLOW_REPORTS)
	python3 flow/check_floorplan.py --settings $(FLOORPLAN_BAD)/config.mk --floorplan $(FLOORPLAN_BAD)/floorplan_def.txt \
		--placed $(FLOORPLAN_BAD)/placed_def.txt --chains $(FLOORPLAN_BAD)/scan_chains.toml \
		> $(FLOW_REPORTS)/check_floorplan_bad.txt; test $$? -eq 1
	for target in "utilization and outline" "macro keep-outs" "macro orientation" "pin sides per interface" \
			"scan chains" "routing layers"; do \
		grep -q "^FAIL $$target" $(FLOW_REPORTS)/check_floorplan_bad.txt || { echo "the check passed $$target"; exit 1; }; \
	done
	@echo "the floorplan check rejects $(FLOORPLAN_BAD) on every target"

flow: synth floorplan place placed-timing layout-picture check-floorplan check-floorplan-cases

.PHONY: offset-paths cts

offset-paths: $(FLOW_REPORTS)/placed_sram_paths.txt

cts: $(ORFS_RESULTS)/4_cts.odb

.PHONY: cts-report

cts-report: $(FLOW_REPORTS)/cts_clocks_ss.txt

.PHONY: grt grt-report route route-report final routed-picture

grt: $(ORFS_RESULTS)/5_1_grt.odb

grt-report: $(FLOW_REPORTS)/grt_clocks_ss.txt

route: $(ORFS_RESULTS)/5_route.odb

route-report: $(FLOW_REPORTS)/route_clocks_ss.txt

final: $(ORFS_RESULTS)/6_final.def

routed-picture: $(FLOW_BUILD)/sbs_routed.png

$(FLOW_BUILD)/sbs_routed.png: $(ORFS_RESULTS)/6_final.def $(PICTURE_STAMP)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ORFS_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/sbs_routed_full.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/routed_picture.log; exit 1; }
	convert $(FLOW_BUILD)/sbs_routed_full.png -resize 400x -colors 48 PNG8:$@

# A build folder from before the stamps, copied with its dates, takes the sources of this checkout as its own.
# Nothing is checked, so it must have been built from these sources.
.PHONY: adopt-build

adopt-build:
	touch -c -d @0 $(STAMPS)/*.sha256 $(GATE_SIM_DIR)/stamps/*.sha256
