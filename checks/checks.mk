include tools/checks.mk

CHECKS_REPORTS = $(FLOW_REPORTS)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
# a whole sign-off run held 11 to 21 GB at four groups at a time
SIGNOFF_JOBS ?= 4
# --record for a run whose figures the later runs' record group compares with (runs/signoff.csv), --release
# for the release bars
SIGNOFF_FLAGS ?=
CHECK_MODES = func shift
CHECK_CORNERS = ss tt ff
library_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typ,fast))
FLOORPLAN_ODB ?= 2_floorplan.odb
CLOCK_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_REPORTS)/clocks_$(mode)_$(corner).txt))
FUNC_CLOCK_REPORTS = $(filter %/clocks_func_ss.txt %/clocks_func_tt.txt %/clocks_func_ff.txt,$(CLOCK_REPORTS))
CELL_REPORTS = $(CHECKS_REPORTS)/cells_floorplan.txt $(CHECKS_REPORTS)/cells_routed.txt

# targets
UTILIZATION_START = 61.8 62
UTILIZATION_GROWTH = 24
CLOCK_INSERTION = 380
CLOCK_SKEW = 60
CLOCK_MATCH = 60
OFFSET_TOLERANCE = 15
HOLD_BUFFER_SHARE = 7
SLVT_SHARE = 28

check_utilization = python3 checks/check_utilization.py --floorplan $(1) --routed $(2) \
	--start $(UTILIZATION_START) --growth $(UTILIZATION_GROWTH)
check_clocks = python3 checks/check_clocks.py $(1) --insertion $(CLOCK_INSERTION) \
	--insertion-trees clk_core clk_link --skew $(CLOCK_SKEW) --trees clk_core clk_link clk_reg \
	--match $(CLOCK_MATCH)
check_offsets = python3 checks/check_offsets.py --plan $(1) --tolerance $(OFFSET_TOLERANCE) --reference clk_core $(2)
check_hold_buffers = python3 checks/check_hold_buffers.py --limit $(HOLD_BUFFER_SHARE) $(1)
check_vt_share = python3 checks/check_vt_share.py --limit $(SLVT_SHARE) $(1)
check_clock_slew = python3 checks/check_clock_slew.py $(foreach sdc,$(1),--sdc $(sdc)) $(2)

# A session of the layout tool on one database, with its log beside the reports. The flow's run rule writes its
# log into the flow's own folders unless they are moved. A session that fails leaves no report, which fails
# the check that reads it.
check_session = rm -f $(4); mkdir -p $(dir $(4))logs; \
	timeout $(CHECK_TIMEOUT) $(ORFS) run NUM_CORES=$(CHECK_THREADS) \
	LOG_DIR=$(abspath $(dir $(4)))/logs OBJECTS_DIR=$(abspath $(dir $(4)))/objects \
	REPORTS_DIR=$(abspath $(dir $(4)))/objects RUN_SCRIPT=$(CURDIR)/checks/$(1) RUN_LOG_NAME_STEM=$(2) \
	$(3) > $(dir $(4))logs/$(2).out 2>&1 || { echo "$(2): the session failed"; tail -5 $(dir $(4))logs/$(2).out; }

# The reports are made afresh on every run and name no stage of the flow as a prerequisite, because a stale
# stage would otherwise start the flow.
.PHONY: check-reports-force
check-reports-force:

# cells of the floorplan and of the routed layout
$(CHECKS_REPORTS)/cells_floorplan.txt: check-reports-force
	$(call check_session,cell_report.tcl,cells_floorplan,CHECK_ODB=$(FLOORPLAN_ODB) CHECK_REPORT=$(abspath $@),$@)

$(CHECKS_REPORTS)/cells_routed.txt: check-reports-force
	$(call check_session,cell_report.tcl,cells_routed,CHECK_ODB=6_final.odb CHECK_REPORT=$(abspath $@),$@)

# clock arrivals, one session a mode and corner
$(CHECKS_REPORTS)/clocks_%.txt: check-reports-force
	$(call check_session,clock_report.tcl,clocks_$*,CHECK_ODB=6_final.odb CHECK_REPORT=$(abspath $@) \
		CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
		CORNERS=$(call library_corner,$(word 2,$(subst _, ,$*))) \
		CHECK_SPEF=$(abspath $(CHECKS_REPORTS))/objects/clocks_$*.spef,$@)
	rm -f $(CHECKS_REPORTS)/objects/clocks_$*.spef

# Every check runs and writes its report before a failure fails the rule.
judge = $(2) > $(CHECKS_REPORTS)/$(1).txt 2>&1; status=$$?; cat $(CHECKS_REPORTS)/$(1).txt; \
	test $$status -eq 0 || { echo "the $(1) check fails"; failed=1; };

.PHONY: signoff-checks signoff-checks-cases signoff signoff-base handoff

signoff-checks: $(CELL_REPORTS) $(CLOCK_REPORTS)
	failed=0; \
	$(call judge,utilization,$(call check_utilization,$(CHECKS_REPORTS)/cells_floorplan.txt,$(CHECKS_REPORTS)/cells_routed.txt)) \
	$(call judge,clocks,$(call check_clocks,$(CLOCK_REPORTS))) \
	$(call judge,offsets,$(call check_offsets,doc/offsets.rst,$(FUNC_CLOCK_REPORTS))) \
	$(call judge,hold_buffers,$(call check_hold_buffers,$(CHECKS_REPORTS)/cells_routed.txt)) \
	$(call judge,vt_share,$(call check_vt_share,$(CHECKS_REPORTS)/cells_routed.txt)) \
	$(call judge,clock_slew,$(call check_clock_slew,constraints/sbs_func.sdc constraints/sbs_shift.sdc,$(CLOCK_REPORTS))) \
	test $$failed -eq 0

# Each check must fail on its bad case with the item named, and the offset check on a plan row it can't read.
CHECK_CASES = tests/cases/checks
CASES_REPORTS = $(CHECKS_REPORTS)/cases
expect_failure = $(2) > $(CASES_REPORTS)/$(1).txt 2>&1; status=$$?; cat $(CASES_REPORTS)/$(1).txt; \
	test $$status -eq $(3) || { echo "$(1): exit status $$status, not $(3)"; exit 1; }; \
	for item in $(4); do grep -q "^FAIL $$item" $(CASES_REPORTS)/$(1).txt \
		|| { echo "$(1): no failure of $$item"; exit 1; }; done;

signoff-checks-cases:
	mkdir -p $(CASES_REPORTS)
	$(call expect_failure,utilization,$(call check_utilization,$(CHECK_CASES)/cells_floorplan_report.txt,\
		$(CHECK_CASES)/cells_routed_report.txt),1,"starting utilization" "routed utilization")
	$(call expect_failure,clocks,$(call check_clocks,$(CHECK_CASES)/clocks_func_ss_report.txt \
		$(CHECK_CASES)/clocks_shift_ss_report.txt),1,"insertion clk_core func ss" \
		"skew clk_core func ss" "parasitics shift ss" "insertion clk_core shift ss" \
		"match clk_reg shift ss" "skew clk_shift domain shift ss")
	$(call expect_failure,offsets,$(call check_offsets,doc/offsets.rst,$(CHECK_CASES)/clocks_func_ss_report.txt),1,\
		"offset pointer ss")
	$(call expect_failure,offsets_plan,$(call check_offsets,$(CHECK_CASES)/offsets_plan_bad_row_report.txt,\
		$(CHECK_CASES)/clocks_func_ss_report.txt),2,"input")
	$(call expect_failure,hold_buffers,$(call check_hold_buffers,$(CHECK_CASES)/cells_routed_report.txt),1,\
		"hold buffer area")
	$(call expect_failure,vt_share,$(call check_vt_share,$(CHECK_CASES)/cells_routed_report.txt),1,"SLVT share")
	$(call expect_failure,clock_slew,$(call check_clock_slew,$(CHECK_CASES)/slew_limit_sdc.txt,\
		$(CHECK_CASES)/clocks_func_ss_report.txt),1,"clock-pin slew clk_core func ss")
	@echo "every check fails on its bad case"

# layout from the flow and the ECO, then the sign-off command on the ECO's configuration and the own checks on
# the ECO layout
# The sign-off command's verdict is taken from its exit status alone, and the own checks run either way. Its
# status is kept in a file so that the command stands on a line of its own, which make -n only prints.
signoff: $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_BUILD)/signoff_status.txt
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(ECO_BUILD)/signoff; \
		echo $$? > $(ECO_BUILD)/signoff_status.txt
	$(MAKE) --no-print-directory -k eco-checks; checks=$$?; \
	test "$$(cat $(ECO_BUILD)/signoff_status.txt)" = 0 || echo "the sign-off command fails"; \
	test "$$(cat $(ECO_BUILD)/signoff_status.txt)" = 0 && test $$checks -eq 0

# the same on release 1.1's layout and configuration
signoff-base: $(ORFS_RESULTS)/6_final.def
	rm -f $(FLOW_BUILD)/signoff_status.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(FLOW_BUILD)/signoff; \
		echo $$? > $(FLOW_BUILD)/signoff_status.txt
	$(MAKE) --no-print-directory -k signoff-checks scan-sim reset-xsim; checks=$$?; \
	test "$$(cat $(FLOW_BUILD)/signoff_status.txt)" = 0 || echo "the sign-off command fails"; \
	test "$$(cat $(FLOW_BUILD)/signoff_status.txt)" = 0 && test $$checks -eq 0

# achieved offsets and the paths they serve, written into Scheduled clock offsets
# The run and the flow commit of the layout can't be read from its database, so both must be given.
OFFSET_REPORTS ?= $(FLOW_REPORTS)/offsets
OFFSET_CLOCK_REPORTS = $(foreach corner,$(CHECK_CORNERS),$(OFFSET_REPORTS)/clocks_func_$(corner).txt)
OFFSET_PATH_REPORTS = $(foreach corner,ss ff,$(OFFSET_REPORTS)/offset_paths_$(corner).txt)
offset_table = python3 doc/offset_table.py --plan $(1) --clocks $(2) --paths $(3) --run $(4) --commit $(5)

.PHONY: offset-table offset-table-cases

offset-table:
	test -n "$(OFFSET_RUN)" && test -n "$(OFFSET_COMMIT)" || { echo "give OFFSET_RUN and OFFSET_COMMIT"; exit 1; }
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,clock_report.tcl,clocks_func_$(corner),\
		CHECK_ODB=6_final.odb CHECK_REPORT=$(abspath $(OFFSET_REPORTS))/clocks_func_$(corner).txt \
		CHECK_MODE=func CHECK_CORNER=$(corner) CORNERS=$(call library_corner,$(corner)) \
		CHECK_SPEF=$(abspath $(OFFSET_REPORTS))/objects/clocks_func_$(corner).spef,\
		$(OFFSET_REPORTS)/clocks_func_$(corner).txt); rm -f $(OFFSET_REPORTS)/objects/clocks_func_$(corner).spef;)
	$(foreach corner,ss ff,$(call check_session,offset_paths.tcl,offset_paths_$(corner),\
		CHECK_ODB=6_final.odb CHECK_REPORT=$(abspath $(OFFSET_REPORTS))/offset_paths_$(corner).txt \
		CHECK_CORNER=$(corner) CORNERS=$(call library_corner,$(corner)) \
		CHECK_SPEF=$(abspath $(OFFSET_REPORTS))/objects/offset_paths_$(corner).spef,\
		$(OFFSET_REPORTS)/offset_paths_$(corner).txt); rm -f $(OFFSET_REPORTS)/objects/offset_paths_$(corner).spef;)
	$(call offset_table,doc/offsets.rst,$(OFFSET_CLOCK_REPORTS),$(OFFSET_PATH_REPORTS),$(OFFSET_RUN),\
		$(OFFSET_COMMIT)) --write doc/offsets.rst
	sed -n '/^Achieved offsets$$/,$$p' doc/offsets.rst

# The table must stop on a path report without the flit group and on a clock report short of a pointer SRAM.
OFFSET_CASES = tests/cases/offset_table
offset-table-cases:
	mkdir -p $(CASES_REPORTS)
	$(call expect_failure,offset_table_paths,$(call offset_table,doc/offsets.rst,\
		$(foreach corner,ss tt ff,$(OFFSET_CASES)/clocks_func_$(corner)_report.txt),\
		$(OFFSET_CASES)/offset_paths_ss_no_flit_report.txt $(OFFSET_CASES)/offset_paths_ff_report.txt,case,case),2,\
		"paths flit ss")
	$(call expect_failure,offset_table_clocks,$(call offset_table,doc/offsets.rst,\
		$(OFFSET_CASES)/clocks_func_ss_no_pointer_report.txt \
		$(foreach corner,tt ff,$(OFFSET_CASES)/clocks_func_$(corner)_report.txt),\
		$(foreach corner,ss ff,$(OFFSET_CASES)/offset_paths_$(corner)_report.txt),case,case),2,"offset pointer ss")
	$(call offset_table,doc/offsets.rst,$(foreach corner,ss tt ff,$(OFFSET_CASES)/clocks_func_$(corner)_report.txt),\
		$(foreach corner,ss ff,$(OFFSET_CASES)/offset_paths_$(corner)_report.txt),case,case) > /dev/null
	@echo "the offset table stops on each bad case and passes the whole reports"

# hand-off views of the routed layout
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_SDC_DIR = $(HANDOFF)/objects/timing_model_sdc

handoff:
	mkdir -p $(HANDOFF) $(HANDOFF_SDC_DIR)/constraints
	rm -f $(HANDOFF)/parasitics_*.txt
	cp $(ORFS_RESULTS)/6_final.gds $(HANDOFF)/sbs.gds
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF)/sbs.v
	cp constraints/sbs_func.sdc $(HANDOFF_SDC_DIR)/constraints/
	sed '/^set_driving_cell/d' constraints/sbs_common.sdc > $(HANDOFF_SDC_DIR)/constraints/sbs_common.sdc
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,handoff.tcl,handoff_$(corner),HANDOFF_CORNER=$(corner) \
		CORNERS=$(call library_corner,$(corner)) HANDOFF_DIR=$(abspath $(HANDOFF)) \
		HANDOFF_SDC_DIR=$(abspath $(HANDOFF_SDC_DIR)),$(HANDOFF)/parasitics_$(corner).txt);)
	$(foreach mode,$(CHECK_MODES),$(call check_session,handoff_sdc.tcl,handoff_sdc_$(mode),HANDOFF_MODE=$(mode) \
		CORNERS=slow HANDOFF_DIR=$(abspath $(HANDOFF)),$(HANDOFF)/sbs_$(mode).sdc);)
	missing=0; for view in sbs.gds sbs.v sbs.lef $(foreach corner,$(CHECK_CORNERS),sbs_$(corner).lib sbs_$(corner).spef \
			parasitics_$(corner).txt) $(foreach mode,$(CHECK_MODES),sbs_$(mode).sdc); do \
		test -s $(HANDOFF)/$$view || { echo "$$view was not written"; missing=1; }; done; test $$missing -eq 0
	@for corner in $(CHECK_CORNERS); do echo "parasitics at $$corner: $$(cat $(HANDOFF)/parasitics_$$corner.txt)"; done
	@! grep -q refused $(HANDOFF)/parasitics_*.txt || { echo "the views are written, but the extraction refused the layout"; exit 1; }

# hand-off views read back as a parent's team reads them
# The abstract and each timing model are read in a session of their own, and the netlist, SPEF and SDC are
# timed flat at every mode and corner. A session that writes no report fails the read-back.
PYTHON_EXE ?= python3
SRAM_MASTERS = $(shell sed -n 's/^export SRAM_MASTERS = //p' flow/config.mk)
GDS_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' flow/config.mk)
READBACK_VIEWS ?= $(HANDOFF)
READBACK_REPORTS ?= $(READBACK_VIEWS)/readback
READBACK_SESSIONS = $(foreach corner,$(CHECK_CORNERS),abstract_$(corner)) \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),timing_$(mode)_$(corner)))

readback_abstract = $(call check_session,handoff_abstract.tcl,abstract_$(1),HANDOFF_CORNER=$(1) \
	HANDOFF_DIR=$(abspath $(2)) FINAL_DEF=$(abspath $(ORFS_RESULTS))/6_final.def \
	CHECK_REPORT=$(abspath $(3))/abstract_$(1).txt,$(3)/abstract_$(1).txt)
readback_timing = $(call check_session,handoff_timing.tcl,timing_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	CORNERS=$(call library_corner,$(2)) HANDOFF_DIR=$(abspath $(3)) \
	CHECK_REPORT=$(abspath $(4))/timing_$(1)_$(2).txt,$(4)/timing_$(1)_$(2).txt)
readback_gds = $(PYTHON_EXE) checks/handoff_gds.py $(1)/sbs.gds --def $(ORFS_RESULTS)/6_final.def --top sbs \
	--masters $(SRAM_MASTERS) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(2)/gds.txt 2>&1 \
	|| grep -q "^FAIL" $(2)/gds.txt || echo "FAIL gds sbs.gds: the read-back stopped" >> $(2)/gds.txt
readback_verdict = failed=0; for session in $(2) gds; do \
	test -s $(1)/$$session.txt || echo "FAIL $$session: no report" > $(1)/$$session.txt; \
	cat $(1)/$$session.txt; grep -q "^FAIL" $(1)/$$session.txt && failed=1; done; test $$failed -eq 0

.PHONY: handoff-readback handoff-readback-cases

handoff-readback:
	mkdir -p $(READBACK_REPORTS)
	$(foreach corner,$(CHECK_CORNERS),$(call readback_abstract,$(corner),$(READBACK_VIEWS),$(READBACK_REPORTS));)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call readback_timing,$(mode),$(corner),$(READBACK_VIEWS),$(READBACK_REPORTS));))
	rm -f $(READBACK_REPORTS)/gds.txt; $(call readback_gds,$(READBACK_VIEWS),$(READBACK_REPORTS))
	@$(call readback_verdict,$(READBACK_REPORTS),$(READBACK_SESSIONS))

# A LEF and a GDS cut short and a missing SPEF, beside the other views of the hand-off, must each fail the
# read-back with the view named.
READBACK_CASES = $(READBACK_REPORTS)/cases
handoff-readback-cases:
	rm -rf $(READBACK_CASES); mkdir -p $(READBACK_CASES)/views
	for view in $(HANDOFF)/sbs.v $(HANDOFF)/*.lib $(HANDOFF)/*.sdc; do ln -s $$(realpath $$view) $(READBACK_CASES)/views/; done
	head -n 2000 $(HANDOFF)/sbs.lef > $(READBACK_CASES)/views/sbs.lef
	head -c 1000000 $(HANDOFF)/sbs.gds > $(READBACK_CASES)/views/sbs.gds
	$(call readback_abstract,ss,$(READBACK_CASES)/views,$(READBACK_CASES))
	$(call readback_timing,func,ss,$(READBACK_CASES)/views,$(READBACK_CASES))
	$(call readback_gds,$(READBACK_CASES)/views,$(READBACK_CASES))
	cat $(READBACK_CASES)/abstract_ss.txt $(READBACK_CASES)/timing_func_ss.txt $(READBACK_CASES)/gds.txt
	grep -q "^FAIL lef sbs.lef" $(READBACK_CASES)/abstract_ss.txt || { echo "the read-back passed a LEF cut short"; exit 1; }
	grep -q "^FAIL spef sbs_ss.spef" $(READBACK_CASES)/timing_func_ss.txt \
		|| { echo "the read-back passed a missing SPEF"; exit 1; }
	grep -q "^FAIL gds sbs.gds" $(READBACK_CASES)/gds.txt || { echo "the read-back passed a GDS cut short"; exit 1; }
	if ( $(call readback_verdict,$(READBACK_CASES),abstract_ss timing_func_ss) ) > /dev/null; then \
		echo "the verdict passed the cases"; exit 1; fi
	@echo "the read-back fails on the LEF cut short, the missing SPEF and the GDS cut short, each named"
