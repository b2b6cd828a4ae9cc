SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/sbs.toml
DESIGN_JSON ?= design.json

.DEFAULT_GOAL := ci

include flow/flow.mk
include eco/eco.mk
include checks/checks.mk
include tools/sim.mk
include tools/gate_sim.mk
-include model/model.mk
include tools/equivalence.mk

.PHONY: bench bench-base eco-bench eco-sim early ci

# lock, design, bench and coverage checks of the sign-off command on the base, and with the mutants on the ECO
# The base's mutant score stays at 25 of 30 (runs/mutants.rst), and its RTL and bench are frozen, so its mutants
# run only in bench-base.
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j 6

bench-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6

eco-bench: $(ECO_SRC)/patched
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(ECO_BUILD)/signoff_bench

# the ECO's bench in the simulator, with the bound checks
eco-sim: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_BUILD)/tb

# constraints and taps on the placed layout, every mode and corner
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_5_place_dp.def

# the test command of the project
# Two steps run at a time. The bench checks and runs share nothing with the layout, and the early sign-off
# run and the placed gate need only the placement, so they run beside the layout stages that follow it.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-steps

.PHONY: ci-steps
ci-steps: flow bench sim gate-placed gate-cases early route final gate-routed equivalence eco-bench eco-sim eco \
	eco-gate-routed eco-equivalence

# structural checks and slack of the placed layout, against the open items
GATE_STAGE = 3_place
$(FLOW_REPORTS)/placed_checks.txt: $(ORFS_RESULTS)/3_place.odb $(call stamp,$(STAMPS)/placed_checks.sha256,\
		$(LAYOUT_INPUTS) flow/stage_checks.tcl flow/shift_checks.tcl flow/modes.tcl,$(LAYOUT_VALUES) GATE_STAGE)
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl CHECK_STAGE=$(GATE_STAGE) \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) RUN_LOG_NAME_STEM=placed_checks \
		> $(FLOW_REPORTS)/placed_checks.log 2>&1 || { tail -20 $(FLOW_REPORTS)/placed_checks.log; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_checks.tcl CHECK_STAGE=$(GATE_STAGE) \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) RUN_LOG_NAME_STEM=placed_shift_checks \
		> $(FLOW_REPORTS)/placed_shift_checks.log 2>&1 || { tail -20 $(FLOW_REPORTS)/placed_shift_checks.log; exit 1; }

# the same on the routed layout with extracted parasitics at both corners, with hold, wires and router violations
$(FLOW_REPORTS)/routed_checks.txt: $(ORFS_RESULTS)/6_final.def $(call stamp,$(STAMPS)/routed_checks.sha256,\
		$(LAYOUT_INPUTS) flow/stage_checks.tcl flow/shift_checks.tcl flow/modes.tcl,$(LAYOUT_VALUES))
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) BOTH_CORNERS=1 run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl CHECK_STAGE=6_final \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) RUN_LOG_NAME_STEM=routed_checks \
		> $(FLOW_REPORTS)/routed_checks.log 2>&1 || { tail -20 $(FLOW_REPORTS)/routed_checks.log; exit 1; }
	$(ORFS) BOTH_CORNERS=1 run RUN_SCRIPT=$(CURDIR)/flow/shift_checks.tcl CHECK_STAGE=6_final \
		CHECK_REPORT=$(abspath $@) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) RUN_LOG_NAME_STEM=routed_shift_checks \
		> $(FLOW_REPORTS)/routed_shift_checks.log 2>&1 || { tail -20 $(FLOW_REPORTS)/routed_shift_checks.log; exit 1; }

.PHONY: gate-placed gate-routed gate-cases
gate-placed: $(FLOW_REPORTS)/placed_checks.txt
	python3 flow/gate_flow.py $< --stage placed

gate-routed: $(FLOW_REPORTS)/routed_checks.txt
	cat $<
	python3 flow/gate_flow.py $< --stage routed

# the gate must reject a report with an unconstrained endpoint and an unlisted miss, and a routed report with
# violations, an unrouted net, a hold miss in either mode and a missing figure, each on its own
gate-cases:
	! python3 flow/gate_flow.py tests/cases/gate_flow/placed_checks.txt --pending tests/cases/gate_flow/pending --stage placed
	for fault in "router_violations 3" "unrouted_nets 1" "hold_slack_ps_clk_link -4.0" "hold_slack_ps_clk_reg" \
			"hold_slack_ps_clk_shift_ss -1.0" "hold_slack_ps_clk_shift_ff -0.5" "setup_slack_ps_clk_shift"; do \
		sed -e "s/^$${fault% *} .*/$$fault/" -e "/^[a-z_]*$$/d" tests/cases/gate_flow/routed_checks.txt \
			> $(FLOW_REPORTS)/routed_checks_bad.txt; \
		if python3 flow/gate_flow.py $(FLOW_REPORTS)/routed_checks_bad.txt --pending tests/cases/gate_flow/pending \
			--stage routed; then echo "the gate passed $$fault"; exit 1; fi; \
	done
	python3 flow/gate_flow.py tests/cases/gate_flow/routed_checks.txt --pending tests/cases/gate_flow/pending --stage routed
