# scan shift run of the routed netlist and four-state reset runs, in Poppy

GATE_SIM_DIR ?= build/gate_sim
GATE_SIM_THREADS ?= 4
GATE_SIM_LAYOUT ?= $(FLOW_BUILD)
GATE_SIM_NETLIST ?= $(GATE_SIM_LAYOUT)/orfs/results/asap7/sbs/base/6_final.v
GATE_SIM_CHAINS ?= $(GATE_SIM_LAYOUT)/scan_chains.toml
GATE_SIM_MACROS = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64
GATE_SIM_MODELS = tb/cells/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(GATE_SIM_MACROS),tb/macros/$(macro).sv)

POPPY_RUN = $(POPPY) sim --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) \
	+incdir+checks/sim

.PHONY: scan-sim scan-sim-case reset-xsim reset-xsim-case

# cell models from the Liberty files, every threshold at the typical corner
GATE_SIM_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_SIM_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(GATE_SIM_NLDM)/asap7sc7p5t_*_$(vt)_TT_*.lib*))

$(GATE_SIM_DIR)/cells.v: $(GATE_SIM_NETLIST) $(call stamp,$(GATE_SIM_DIR)/stamps/cells.sha256,checks/sim/liberty_cells.py,\
		GATE_SIM_LIBERTY GATE_SIM_MACROS)
	mkdir -p $(@D)
	python3 checks/sim/liberty_cells.py --netlist $< --liberty $(GATE_SIM_LIBERTY) --macros $(GATE_SIM_MACROS) \
		--output $@

# scan shift
# $(1) is the run folder, $(2) the edits of the chain list and $(3) plusargs. The chain map is written even where
# it finds errors, so that the run shows them as well.
define scan_run
	mkdir -p $(1); \
	{ python3 checks/sim/scan_setup.py --netlist $(GATE_SIM_NETLIST) --chains $(GATE_SIM_CHAINS) \
		--models $(GATE_SIM_DIR)/cells.v $(GATE_SIM_MODELS) --output $(1) $(2); echo "chain map exit $$?"; \
	printf '%s\n' rtl/sbs_pkg.sv $(GATE_SIM_DIR)/cells.v $(GATE_SIM_MODELS) $(GATE_SIM_NETLIST) tb/sbs_scan_tb.sv \
		> $(1)/files.f; \
	start=$$(date +%s); \
	$(POPPY_RUN) -f $(1)/files.f +incdir+$(1) --top sbs_scan_tb -nospecify +seed=$(SCAN_SEED) $(3); \
	echo "simulator exit $$?"; \
	echo "simulator wall time $$(( $$(date +%s) - start )) s"; } > $(1)/scan_sim.log 2>&1
endef

SCAN_SEED ?= 1
SCAN_PASS_LINES = "chain map exit 0" "simulator exit 0" "SCAN PASS"

scan-sim: $(GATE_SIM_DIR)/cells.v $(GATE_SIM_CHAINS)
	$(call scan_run,$(GATE_SIM_DIR)/scan)
	grep -E "^(chains|flops|error|capture|load|simulator wall)" $(GATE_SIM_DIR)/scan/scan_sim.log
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/scan/scan_sim.log --name scan-sim --pass-lines $(SCAN_PASS_LINES)

# every chain list under tests/cases/scan must fail, each with its own expected line, and so must a capture
# with one input unknown
SCAN_CASES = $(basename $(notdir $(wildcard tests/cases/scan/*.toml)))

scan-sim-case: $(GATE_SIM_DIR)/cells.v $(GATE_SIM_CHAINS)
	test -n "$(SCAN_CASES)"
	failed=0; summary=$(GATE_SIM_DIR)/scan_sim_case.log; : > $$summary; \
	$(foreach case,$(SCAN_CASES),$(call scan_run,$(GATE_SIM_DIR)/scan_case_$(case),--edit tests/cases/scan/$(case).toml); \
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/scan_case_$(case)/scan_sim.log --name "scan-sim-case $(case)" \
		--pass-lines $(SCAN_PASS_LINES) --fail-pattern-from tests/cases/scan/$(case).toml >> $$summary || failed=1;) \
	$(call scan_run,$(GATE_SIM_DIR)/scan_case_capture_x,,+capture_x); \
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/scan_case_capture_x/scan_sim.log --name "scan-sim-case capture_x" \
		--pass-lines $(SCAN_PASS_LINES) --fail-pattern "ERROR .*captured an unknown value from known inputs" \
		>> $$summary || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS scan-sim-case"; else echo "FAIL scan-sim-case"; fi >> $$summary; \
	cat $$summary; exit $$failed

# four-state reset
# The RTL run checks every control output and scan_out. The netlist run lists the unknown scan outputs without
# failing on them, because the interface gives them no value in function mode.
RESET_XSIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# $(1) is the log, $(2) the sources and $(3) the run's own options
define reset_run
	mkdir -p $(dir $(1)); \
	{ printf '%s\n' $(2) tb/sbs_xcheck_tb.sv > $(basename $(1)).f; \
	start=$$(date +%s); \
	$(POPPY_RUN) -f $(basename $(1)).f --top sbs_xcheck_tb $(3); echo "simulator exit $$?"; \
	echo "simulator wall time $$(( $$(date +%s) - start )) s"; } > $(1) 2>&1
endef

RESET_PASS_LINES = "simulator exit 0" "XCHECK PASS"
RESET_GATE = rtl/sbs_pkg.sv $(GATE_SIM_DIR)/cells.v $(GATE_SIM_MODELS) $(GATE_SIM_NETLIST)

reset-xsim: $(GATE_SIM_DIR)/cells.v
	test -n "$(RESET_XSIM_RTL)"
	$(call reset_run,$(GATE_SIM_DIR)/reset/rtl.log,$(RESET_XSIM_RTL) $(GATE_SIM_MODELS),)
	$(call reset_run,$(GATE_SIM_DIR)/reset/gate.log,$(RESET_GATE),-nospecify +scan_out_free)
	failed=0; summary=$(GATE_SIM_DIR)/reset_xsim.log; : > $$summary; \
	for level in rtl gate; do \
	  grep -E "^(rst_|scan_out unknown|unknown control|simulator wall)" $(GATE_SIM_DIR)/reset/$$level.log >> $$summary; \
	  python3 checks/sim/verdict.py $(GATE_SIM_DIR)/reset/$$level.log --name "reset-xsim $$level" \
		--pass-lines $(RESET_PASS_LINES) >> $$summary || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS reset-xsim"; else echo "FAIL reset-xsim"; fi >> $$summary; \
	cat $$summary; exit $$failed

# each reset fault with the line that must show it, at the RTL and once at the netlist, and a netlist whose
# credit output is inverted
RESET_CASES = link_unasserted:link_tx_valid.0..is link_early:link_tx_valid.0..is \
	core_unasserted:vault_req_valid.0..is reg_unasserted:register.0004.reads

reset-xsim-case: $(GATE_SIM_DIR)/cells.v
	failed=0; summary=$(GATE_SIM_DIR)/reset_xsim_case.log; mkdir -p $(GATE_SIM_DIR); : > $$summary; \
	$(foreach case,$(RESET_CASES),$(call reset_run,$(GATE_SIM_DIR)/reset_case/rtl_$(firstword $(subst :, ,$(case))).log,\
		$(RESET_XSIM_RTL) $(GATE_SIM_MODELS),+reset_fault=$(firstword $(subst :, ,$(case)))); \
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/reset_case/rtl_$(firstword $(subst :, ,$(case))).log \
		--name "reset-xsim-case rtl $(firstword $(subst :, ,$(case)))" --pass-lines $(RESET_PASS_LINES) \
		--fail-pattern "ERROR .*$(lastword $(subst :, ,$(case)))" >> $$summary || failed=1;) \
	$(call reset_run,$(GATE_SIM_DIR)/reset_case/gate_link_unasserted.log,$(RESET_GATE),\
		-nospecify +scan_out_free +reset_fault=link_unasserted); \
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/reset_case/gate_link_unasserted.log \
		--name "reset-xsim-case gate link_unasserted" --pass-lines $(RESET_PASS_LINES) \
		--fail-pattern "ERROR .*link_tx_valid.0..is" >> $$summary || failed=1; \
	python3 checks/sim/invert_output.py $(GATE_SIM_NETLIST) --port link0_rx_credit \
		--output $(GATE_SIM_DIR)/reset_case/inverted_credit.v >> $$summary || failed=1; \
	$(call reset_run,$(GATE_SIM_DIR)/reset_case/gate_inverted_credit.log,\
		$(filter-out $(GATE_SIM_NETLIST),$(RESET_GATE)) $(GATE_SIM_DIR)/reset_case/inverted_credit.v,\
		-nospecify +scan_out_free); \
	python3 checks/sim/verdict.py $(GATE_SIM_DIR)/reset_case/gate_inverted_credit.log \
		--name "reset-xsim-case gate inverted_credit" --pass-lines $(RESET_PASS_LINES) \
		--fail-pattern "ERROR .*link_rx_credit.0. is 1 in its reset state" >> $$summary || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS reset-xsim-case"; else echo "FAIL reset-xsim-case"; fi >> $$summary; \
	cat $$summary; exit $$failed
