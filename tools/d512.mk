# The 512-group capture derivative, included by tools/tools.mk: release
# 1.1's sources (ECO 1's patched copy) with the derivative's own patches
# applied after ECO 1's, synthesized and laid out by the release's stages
# with its own settings, constraints and build folder. Nothing here changes
# a rule of releases 1.0, 1.1 or 2.0; each target runs the release's rules
# in a make of its own.

D512_BUILD   := build/d512
D512_SRC     := $(D512_BUILD)/src
D512_PATCHES := d512/tseq-d512-rtl.patch d512/tseq-d512-bench.patch
D512_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design-d512.json"))["files"]))')

# The derivative's copy: ECO 1's patch, then its own, each without fuzz.
# Files whose content is unchanged keep their dates, so that a change to
# the bench alone does not synthesize the RTL again.
$(D512_SRC)/patched: $(ECO_PATCH) $(D512_PATCHES) $(ECO_BASE_SOURCES)
	rm -rf $(D512_BUILD)/src.new
	mkdir -p $(D512_BUILD)/src.new $(D512_SRC)
	cp -r rtl model tb $(D512_BUILD)/src.new/
	patch -d $(D512_BUILD)/src.new -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	for p in $(D512_PATCHES); do \
		patch -d $(D512_BUILD)/src.new -p1 --fuzz=0 --no-backup-if-mismatch < $$p || exit 1; \
	done
	cd $(D512_BUILD)/src.new && for f in $$(find . -type f); do \
		cmp -s $$f ../src/$$f || { mkdir -p ../src/$$(dirname $$f) && cp $$f ../src/$$f; }; \
	done
	rm -rf $(D512_BUILD)/src.new
	touch $@

$(D512_RTL): $(D512_SRC)/patched ;

.PHONY: d512-source

d512-source: $(D512_SRC)/patched

D512_SETTINGS_FILE := flow/d512.tcl
D512_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
D512_SIGNOFF := build/signoff/tseq-d512
# Scripts and constraints that only the derivative reads, which every stage
# after the macros depends on as it does on the settings
D512_FLOW_FILES := flow/d512_column.tcl flow/d512_clocks.tcl constraints/tseq_d512_place.sdc

# The release's rules, run on the derivative's folder, sources, settings,
# macros and benches. The constraints are release 1.0's at 7.0 ns.
D512_MAKE = $(MAKE) BUILD=$(D512_BUILD) GRADE_SETTINGS=$(D512_SETTINGS_FILE) \
	RTL_FILES="$(D512_RTL)" SRAM_MASTERS="$(D512_MASTERS)" SIM_SRAM_MASTERS="$(D512_MASTERS)" \
	MBIST_BENCH=tests/mbist/tseq_mbist_d512_tb.sv \
	LAYOUT_SETTINGS="flow/settings.tcl $(D512_SETTINGS_FILE) $(D512_FLOW_FILES)" \
	VIEWS_DB=$(D512_BUILD)/final/tseq.odb VIEWS_DIR=$(D512_BUILD)/views \
	VIEWS_CHECK_FROM=$(D512_BUILD) VIEWS_CHECK_DIR=$(D512_BUILD)/views_check \
	VIEWS_CHECK_SIGNOFF=$(D512_SIGNOFF) PATHS_SIGNOFF=$(D512_SIGNOFF) FINAL_FROM=eco_timing

.PHONY: function-d512 d512-synth d512-place d512-place-report d512-floorplan-check d512-eq-place \
	d512-early d512-route d512-gds d512-own-checks d512-sim-placed

# The derivative's bench, and sign-off's planted fault above address 255
function-d512: d512-source
	signoff run signoff/tseq-d512.toml --only lock,design,bench,faults -j 6 --out build/signoff/function-d512

d512-synth: d512-source
	$(D512_MAKE) synth

d512-place: d512-source
	$(D512_MAKE) place

d512-place-report: d512-source
	$(D512_MAKE) place-report place-image

d512-floorplan-check: d512-source
	$(D512_MAKE) floorplan-check

d512-eq-place: d512-source
	$(D512_MAKE) eq NETLIST=$(D512_BUILD)/place/tseq.v EQ_DIR=$(D512_BUILD)/eq_place

d512-sim-placed: d512-source
	$(D512_MAKE) sim-netlist NETLIST=$(D512_BUILD)/place/tseq.v \
		SCAN_CHAINS=$(D512_BUILD)/scan/chains.txt SIM_DIR=$(D512_BUILD)/sim

d512-early: d512-source
	$(D512_MAKE) $(D512_BUILD)/place/tseq.def
	signoff run signoff/tseq-d512.toml --early $(D512_BUILD)/place/tseq.def --out build/signoff/early-d512

d512-route: d512-source
	$(D512_MAKE) detail-route

d512-gds: d512-source
	$(D512_MAKE) gds final-image

d512-own-checks: d512-source
	$(D512_MAKE) own-checks

.PHONY: d512-sram-clocks d512-sram-clocks-routed

# Read and input slack and clock arrival of each SRAM after the tree
d512-sram-clocks: d512-source
	$(D512_MAKE) $(D512_BUILD)/cts/tseq.odb
	@mkdir -p $(D512_BUILD)/cts
	BUILD=$(D512_BUILD) GRADE_SETTINGS=$(D512_SETTINGS_FILE) SRAM_REPORT_STAGE=cts \
		$(PNR) -threads $(THREADS) -exit flow/sram_clocks.tcl > $(D512_BUILD)/cts/sram_clocks.log 2>&1 \
		|| { tail -20 $(D512_BUILD)/cts/sram_clocks.log; exit 1; }
	@grep -h '^sram_clocks:' $(D512_BUILD)/cts/sram_clocks.log

.PHONY: d512-layout signoff-d512 d512-readme-image d512-worst-paths

# Every stage of the derivative to the filled GDS and its pictures
d512-layout: d512-source
	$(D512_MAKE) gds final-image

# The derivative's own checks and its sign-off run. Its misses before
# closure stand in signoff/pending, so the run ends open, not failed.
signoff-d512: d512-layout d512-own-checks
	signoff run signoff/tseq-d512.toml -j 12 --out $(D512_SIGNOFF) $(SIGNOFF_FLAGS)

d512-worst-paths: d512-source
	$(D512_MAKE) worst-paths

# The README's picture of the derivative's layout; IMAGE_RUN names the run
# that made it
d512-readme-image: d512-source
	$(D512_MAKE) readme-image README_IMAGE=doc/tseq_d512.png FINAL_DEF=$(D512_BUILD)/final/tseq.def

.PHONY: d512-checks

# CI's checks of the derivative's flow through placement, one after another
# in one make, since each needs the placement: the floorplan check, the
# equivalence of the placed netlist with the RTL, the early constraint
# check and the scan, four-state and self-test simulations of the placed
# netlist with their bad inputs (tools/d512_tests.mk)
d512-checks: d512-source
	$(D512_MAKE) place
	$(D512_MAKE) floorplan-check
	$(D512_MAKE) eq NETLIST=$(D512_BUILD)/place/tseq.v EQ_DIR=$(D512_BUILD)/eq_place
	signoff run signoff/tseq-d512.toml --early $(D512_BUILD)/place/tseq.def --out build/signoff/early-d512
	$(D512_MAKE) sim-netlist NETLIST=$(D512_BUILD)/place/tseq.v \
		SCAN_CHAINS=$(D512_BUILD)/scan/chains.txt SIM_DIR=$(D512_BUILD)/sim
	$(MAKE) d512-sim-cases

# The same on the routed and extracted layout that the final one is made of
d512-sram-clocks-routed: d512-source
	$(D512_MAKE) $(D512_BUILD)/eco_timing/tseq.odb
	BUILD=$(D512_BUILD) GRADE_SETTINGS=$(D512_SETTINGS_FILE) SRAM_REPORT_STAGE=eco_timing \
		$(PNR) -threads $(THREADS) -exit flow/sram_clocks.tcl > $(D512_BUILD)/eco_timing/sram_clocks.log 2>&1 \
		|| { tail -20 $(D512_BUILD)/eco_timing/sram_clocks.log; exit 1; }
	@grep -h '^sram_clocks:' $(D512_BUILD)/eco_timing/sram_clocks.log

.PHONY: d512-views

# Hand-off views of the derivative's layout in its own folder
d512-views: d512-source
	$(D512_MAKE) views-layout

.PHONY: d512-views-check

# The derivative's views read back against its last sign-off run
d512-views-check: d512-source
	$(D512_MAKE) views-check

.PHONY: d512-power-corners

# Workload power and static drop of the derivative at the slow and fast
# corners, by sign-off's power and drop checks alone, on the layout of its
# last build; the typical corner is its sign-off's own
d512-power-corners:
	for c in $(POWER_CORNERS); do \
		signoff run signoff/tseq-d512-power.toml --only power,ir -j 4 \
			-D power_corner=$$c --out build/signoff/d512-power-$$c || exit 1; \
	done

.PHONY: d512-sram-clocks-corners

# Each SRAM's clock arrival against the registers' mean at every corner, on
# the layout and parasitics of the derivative's last sign-off run, one
# session for each corner. OpenROAD reads the database that sign-off
# wrote, which is of its own schema.
D512_CLOCKS_DIR := $(D512_BUILD)/sram_clocks

d512-sram-clocks-corners:
	@mkdir -p $(D512_CLOCKS_DIR)
	for c in $(VIEW_CORNERS); do \
		CLOCKS_CORNER=$$c CLOCKS_SIGNOFF=$(D512_SIGNOFF) CLOCKS_DIR=$(D512_CLOCKS_DIR) \
			BUILD=$(D512_BUILD) GRADE_SETTINGS=$(D512_SETTINGS_FILE) \
			$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/sram_clocks_corner.tcl \
			> $(D512_CLOCKS_DIR)/$$c.log 2>&1 \
			|| { tail -20 $(D512_CLOCKS_DIR)/$$c.log; exit 1; }; \
		grep -h '^sram_clocks:' $(D512_CLOCKS_DIR)/$$c.log; \
	done
