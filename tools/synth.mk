# Synthesis and equivalence rules, included by tools/tools.mk

N_STATES ?= 10
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/tseq_func.sdc
# Release 1.0's sources; a speed grade's build names its own patched copy
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(DESIGN_RTL)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAM masters of the design (the derivative names its own)
SRAM_MASTERS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_MASTERS:%=$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

.PHONY: synth eq synth-parameters

synth: $(SYNTH_DIR)/tseq.v

# The netlist is built again when N_STATES changes
$(SYNTH_DIR)/parameters: synth-parameters
	@mkdir -p $(@D)
	@echo "N_STATES $(N_STATES)" | cmp -s - $@ || echo "N_STATES $(N_STATES)" > $@

$(SYNTH_DIR)/tseq.v: tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES) $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_MACROS="$(SRAM_MASTERS)" $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(N_STATES) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/report.txt

# Equivalence of a netlist with the RTL. NETLIST may also be a layout's
# netlist; the stages of synthesis only guide the search. The checker
# refuses links and inputs in its own folder, so it runs in the resolved
# folder with its inputs in in/.
# The netlist must match whatever value an x of the RTL takes, unless the
# reference finds an x that the RTL leaves open (a read past the end of a
# table, an undriven net, full_case or parallel_case), which may then take
# any value that serves. With N_STATES below 16 the prefix tables are read
# past their end, for map values that the interface forbids.
NETLIST ?= $(SYNTH_DIR)/tseq.v
EQ_DIR ?= $(BUILD)/eq
EQ_BUDGET ?= 3600

eq: $(NETLIST) $(SYNTH_DIR)/tseq.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top tseq -G N_STATES=$(N_STATES) $(addprefix --lib ,$(SLOW_LIBERTY)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py $(NETLIST) $(EQ_DIR)/in/net.v tseq scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	if grep -qE "^(x Index|undriven|full_case|parallel_case)" $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
		tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log || tail -5 run.log; exit $$status
