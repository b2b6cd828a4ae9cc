# bench runs in Poppy, one per plusargs entry of design.json

SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.678
SIM_ONLY ?=
SIM_FILES := $(SIM_DIR)/files.f
SIM_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv)

# Checks bound into RTL modules stay out of design.json, because its bench also runs on flat netlists.
SIM_CHECKS := tb/sbs_next_tail_check.sv tb/sbs_drain_check.sv

SIM_LIST = python3 -c "import functools, json, sys; print('\\n'.join(functools.reduce(lambda value, key: value[key], sys.argv[1:], json.load(open('$(DESIGN_JSON)')))))"

$(SIM_FILES): $(call stamp,$(SIM_DIR)/stamps/files.sha256,$(DESIGN_JSON) $(SIM_CHECKS),SIM_MODELS)
	mkdir -p $(SIM_DIR)
	$(SIM_LIST) files > $@
	printf '%s\n' $(SIM_MODELS) >> $@
	$(SIM_LIST) bench files >> $@
	printf '%s\n' $(SIM_CHECKS) >> $@

# A run passes only when Poppy exits 0 and the log ends in BENCH PASS.
# Verilator's random start (+verilator+seed+N) becomes Poppy's own random two-state start of the block.
.PHONY: sim
sim: $(SIM_FILES)
	@failed=0; \
	$(SIM_LIST) bench plusargs > $(SIM_DIR)/runs.txt; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/+verilator+[^ ]*//g' | tr -s ' ' | sed 's/^ *+//; s/ *$$//; s/ +/,/g'); \
	  case "$$name" in *$(SIM_ONLY)*) ;; *) continue ;; esac; \
	  seed=$$(echo "$$arguments" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
	  start=""; \
	  if [ -n "$$seed" ]; then start="--two-state=random:$$seed --two-state-module sbs"; fi; \
	  poppy sim -f $(SIM_FILES) --top sbs_tb --timescale 1ns/1ps --threads $(SIM_THREADS) $$start \
	    $$arguments +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  echo "$$name: exit $$status, $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed
