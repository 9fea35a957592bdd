# The 156.25 MHz grade (6.4 ns core clock), included by tools/tools.mk:
# release 1.1's function, ECO 1's patched copy of the RTL, synthesized and
# laid out anew by the release's stages with the grade's own settings,
# constraints and build folder. Nothing here changes a rule of release 1.0
# or 1.1; each target runs the release's rules in a make of its own.

GRADE_BUILD         := build/tseq156
GRADE_SETTINGS_FILE := flow/grade156.tcl
GRADE_SDC_FUNC      := constraints/tseq156_func.sdc
GRADE_SDCS          := $(GRADE_SDC_FUNC) constraints/tseq_shift.sdc constraints/tseq156_bist.sdc
GRADE_SIGNOFF       := build/signoff/tseq-156

# The release's rules, run on the grade's folder, sources, settings and
# constraints. The views' folders are named here, since the release's make
# exports its own to every make below it.
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
	RTL_FILES="$(ECO_RTL)" SYNTH_SDC=$(GRADE_SDC_FUNC) \
	LAYOUT_SETTINGS="flow/settings.tcl $(GRADE_SETTINGS_FILE)" \
	LAYOUT_SDC="$(GRADE_SDC_FUNC) constraints/tseq_shift.sdc" MODE_SDCS="$(GRADE_SDCS)" \
	VIEW_SDC_FUNC=$(GRADE_SDC_FUNC) VIEW_SDCS="$(GRADE_SDCS)" SIM_PERIOD_NS=6.4 \
	VIEWS_DB=$(GRADE_BUILD)/final/tseq.odb VIEWS_DIR=$(GRADE_BUILD)/views \
	VIEWS_CHECK_FROM=$(GRADE_BUILD) VIEWS_CHECK_DIR=$(GRADE_BUILD)/views_check \
	VIEWS_CHECK_SIGNOFF=$(GRADE_SIGNOFF) PATHS_SIGNOFF=$(GRADE_SIGNOFF) FINAL_FROM=eco_timing

.PHONY: function-156 grade-synth grade-place grade-place-report grade-route grade-gds grade-views \
	grade-own-checks grade-views-check grade-worst-paths grade-eq

# The bench at 6.4 ns on the patched copy of the RTL
function-156: eco-source
	signoff run signoff/tseq-156.toml --only lock,design,bench -j 6 --out build/signoff/function-156

grade-synth: eco-source
	$(GRADE_MAKE) synth

grade-place: eco-source
	$(GRADE_MAKE) place

grade-place-report: eco-source
	$(GRADE_MAKE) place-report

grade-route: eco-source
	$(GRADE_MAKE) detail-route

grade-gds: eco-source
	$(GRADE_MAKE) gds final-image

grade-eq: eco-source
	$(GRADE_MAKE) eq NETLIST=$(GRADE_BUILD)/final/tseq.v EQ_DIR=$(GRADE_BUILD)/eq_final

# Hand-off views of the grade's layout in its own folder. Its LEF is
# compared with release 1.0's, which make signoff builds first: a drop-in
# has the same outline, pins and obstructions. The pins' antenna figures
# (the metal of the wire from each pin to its port buffer, the gate and
# diffusion areas behind it) follow the grade's own routing, so the
# comparison lists them and fails on any other difference.
grade-views: eco-source
	$(GRADE_MAKE) views-layout
	@test -f $(BUILD)/views/tseq.lef || { echo "tseq-156: release 1.0's LEF is not built (make views-layout)"; exit 1; }
	@grep -v '^ *ANTENNA' $(BUILD)/views/tseq.lef > $(GRADE_BUILD)/views/release_lef_no_antenna.txt
	@grep -v '^ *ANTENNA' $(GRADE_BUILD)/views/tseq.lef > $(GRADE_BUILD)/views/grade_lef_no_antenna.txt
	@if cmp -s $(BUILD)/views/tseq.lef $(GRADE_BUILD)/views/tseq.lef; then \
		echo "tseq-156: LEF equal to release 1.0's ($$(md5sum < $(GRADE_BUILD)/views/tseq.lef | cut -c1-32))"; \
	elif cmp -s $(GRADE_BUILD)/views/release_lef_no_antenna.txt $(GRADE_BUILD)/views/grade_lef_no_antenna.txt; then \
		diff $(BUILD)/views/tseq.lef $(GRADE_BUILD)/views/tseq.lef > $(GRADE_BUILD)/views/lef_diff.txt; \
		echo "tseq-156: LEF equal to release 1.0's but for the antenna figures of its pins:" \
			"$$(grep -c '^>' $(GRADE_BUILD)/views/lef_diff.txt) lines differ (build/tseq156/views/lef_diff.txt)"; \
	else \
		diff $(GRADE_BUILD)/views/release_lef_no_antenna.txt $(GRADE_BUILD)/views/grade_lef_no_antenna.txt | head -20; \
		echo "tseq-156: LEF differs from release 1.0's beyond the pins' antenna figures"; exit 1; \
	fi

# The own checks of the grade's final layout and netlist, the self-test at
# 6.4 ns among them
grade-own-checks: eco-source
	$(GRADE_MAKE) own-checks

grade-views-check: eco-source
	$(GRADE_MAKE) views-check

grade-worst-paths: eco-source
	$(GRADE_MAKE) worst-paths

.PHONY: grade-readme-image

# The README's picture of the grade's layout; IMAGE_RUN names the run that
# made it
grade-readme-image: eco-source
	$(GRADE_MAKE) readme-image README_IMAGE=doc/tseq156.png FINAL_DEF=$(GRADE_BUILD)/final/tseq.def

.PHONY: signoff-156

signoff-156: grade-gds grade-views grade-own-checks
	signoff run signoff/tseq-156.toml -j 12 --out $(GRADE_SIGNOFF) $(SIGNOFF_FLAGS)
