EQCHECK_DIR ?= build/eqcheck
EQCHECK_DB ?= $(ORFS_RESULTS)/3_place.odb
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 1800
EQCHECK_MEMORY_GB ?= 16
EQCHECK_CONSTANTS = scan_en=0 test_mode=0

EQCHECK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(EQCHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQCHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(EQCHECK_NLDM)/$(macro).lib)

# eqcheck refuses a path through a symbolic link and inputs in its own folder
EQCHECK_INPUTS = $(EQCHECK_DIR)/in
EQCHECK_REAL_DIR = $$(readlink -f $(EQCHECK_DIR))

.PHONY: equivalence equivalence-bad

# The flow can rewrite its database while the check runs, so the netlist is written from a copy.
$(EQCHECK_DIR)/placed.odb: $(EQCHECK_DB)
	mkdir -p $(EQCHECK_DIR)
	cp $< $@

$(EQCHECK_DIR)/placed.v: $(EQCHECK_DIR)/placed.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQCHECK_DIR)/write_netlist.tcl
	$(LAYPNR) -exit -no_init -no_splash -threads $(EQCHECK_THREADS) $(EQCHECK_DIR)/write_netlist.tcl \
		> $(EQCHECK_DIR)/write_netlist.log 2>&1 || { tail -20 $(EQCHECK_DIR)/write_netlist.log; exit 1; }

# The RTL ties scan_out to 0, so the port is taken off both designs. The netlist loses it from the port list and
# its declaration becomes a wire, which must change exactly three lines.
$(EQCHECK_INPUTS)/net.v: $(EQCHECK_DIR)/placed.v
	mkdir -p $(EQCHECK_INPUTS)
	sed -E -e '/^ +scan_out,$$/d' -e 's/^ output (\[[0-9]+:0\] )?scan_out;$$/ wire \1scan_out;/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 3 || { echo "scan_out was not taken off $<"; rm $@; exit 1; }

$(EQCHECK_INPUTS)/ref.v: $(call stamp,$(EQCHECK_DIR)/stamps/ref.sha256,$(DESIGN_JSON) $(EQCHECK_RTL),GATESYN EQCHECK_LIBS)
	test -n "$(EQCHECK_RTL)"
	mkdir -p $(EQCHECK_INPUTS)
	$(GATESYN) ref --top sbs $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out --threads $(EQCHECK_THREADS) \
		--findings $(EQCHECK_DIR)/ref_findings.txt -o $@ $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }

# the synthesis stages guide the search and are not believed
$(EQCHECK_INPUTS)/stages: $(EQCHECK_DB)
	rm -rf $@
	mkdir -p $(EQCHECK_INPUTS)
	cp -r $(EQCHECK_HINTS) $@

EQCHECK_JOB = python3 tools/eqcheck_job.py --design $(DESIGN_JSON) --reference in/ref.v $(addprefix --lib ,$(EQCHECK_LIBS)) \
	$(addprefix --constant ,$(EQCHECK_CONSTANTS)) --hints in/stages --threads $(EQCHECK_THREADS) \
	--wall $(EQCHECK_WALL_S) --memory-gb $(EQCHECK_MEMORY_GB)

EQCHECK_JOB_STAMP := $(call stamp,$(EQCHECK_DIR)/stamps/job.sha256,tools/eqcheck_job.py tools/equivalence.mk $(DESIGN_JSON),\
	EQCHECK_JOB)

$(EQCHECK_DIR)/job.yaml: $(EQCHECK_JOB_STAMP)
	$(EQCHECK_JOB) --netlist in/net.v --log eqcheck.log --report report.json > $@

# Only exit 0 is a pass. A time-out or a search without an answer ends in 2.
equivalence: $(EQCHECK_INPUTS)/net.v $(EQCHECK_INPUTS)/ref.v $(EQCHECK_INPUTS)/stages $(EQCHECK_DIR)/job.yaml
	rm -f $(EQCHECK_DIR)/eqcheck.log $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/summary.txt
	(cd $(EQCHECK_REAL_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	grep -E "difference|Verdict" $(EQCHECK_DIR)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' \
		> $(EQCHECK_DIR)/summary.txt; \
	python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['resources'])" $(EQCHECK_DIR)/report.json \
		>> $(EQCHECK_DIR)/summary.txt; \
	cat $(EQCHECK_DIR)/summary.txt; \
	test $$status -eq 0 && grep -q "Verdict: EQUIVALENT" $(EQCHECK_DIR)/summary.txt

# one gate of the placed netlist changed, which the check must find
$(EQCHECK_INPUTS)/net_bad.v: $(EQCHECK_INPUTS)/net.v $(call stamp,$(EQCHECK_DIR)/stamps/net_bad.sha256,tools/eqcheck_bad.py)
	python3 tools/eqcheck_bad.py $< $@ > $(EQCHECK_DIR)/bad_change.txt
	cat $(EQCHECK_DIR)/bad_change.txt

$(EQCHECK_DIR)/job_bad.yaml: $(EQCHECK_JOB_STAMP)
	$(EQCHECK_JOB) --netlist in/net_bad.v --log eqcheck_bad.log --report report_bad.json > $@

equivalence-bad: $(EQCHECK_INPUTS)/net_bad.v $(EQCHECK_INPUTS)/ref.v $(EQCHECK_INPUTS)/stages $(EQCHECK_DIR)/job_bad.yaml
	rm -f $(EQCHECK_DIR)/eqcheck_bad.log $(EQCHECK_DIR)/report_bad.json
	(cd $(EQCHECK_REAL_DIR) && $(EQCHECK) --config job_bad.yaml > eqcheck_bad.out 2>&1); \
	status=$$?; \
	grep -E "difference|Verdict" $(EQCHECK_DIR)/eqcheck_bad.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' \
		| cut -c1-300; \
	test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" $(EQCHECK_DIR)/eqcheck_bad.out
	@echo "the equivalence check finds the changed gate"
