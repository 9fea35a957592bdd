# Worst paths of the final layout, timed by laypnr on the parasitics of the
# last sign-off run, one session for each corner; included by tools/tools.mk

PATHS_DB      ?= $(BUILD)/final/tseq.odb
PATHS_SIGNOFF ?= build/signoff/tseq
PATHS_DIR     ?= $(BUILD)/paths
PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# The database is the layout that sign-off last ran on, so the run's
# parasitics are the prerequisite. Naming the database too would have make
# rebuild the layout stages whenever a flow script is newer than they are.
$(PATHS_DIR)/paths_%.tsv $(PATHS_DIR)/stages_%.tsv: flow/worst_paths.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) \
		$(PATHS_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(PATHS_DIR)
	@start=$$(date +%s); \
	PATHS_CORNER=$* PATHS_DB=$(PATHS_DB) PATHS_SIGNOFF=$(PATHS_SIGNOFF) PATHS_DIR=$(PATHS_DIR) \
		$(PNR) -threads $(THREADS) -exit $< > $(PATHS_DIR)/worst_paths_$*.log 2>&1 \
		|| { tail -20 $(PATHS_DIR)/worst_paths_$*.log; exit 1; }; \
	echo "time: worst_paths $* $$(( $$(date +%s) - start )) s" | tee -a $(PATHS_DIR)/worst_paths_$*.log

# The table, and each path's worst slack against sign-off's figure
$(PATHS_DIR)/paths.rst: flow/paths_table.tcl $(PATHS_CORNERS:%=$(PATHS_DIR)/paths_%.tsv) \
		$(PATHS_CORNERS:%=$(PATHS_DIR)/stages_%.tsv) $(PATHS_SIGNOFF)/report.json
	tclsh $< $(PATHS_DIR) $(PATHS_SIGNOFF)/report.json $@

.PHONY: worst-paths worst-paths-cases

worst-paths: $(PATHS_DIR)/paths.rst

# Each bad input is an edit of sign-off's report; the comparison must fail
# on the item named in the edit's first line
PATHS_CASES := $(wildcard tests/cases/paths_*.sed)

worst-paths-cases: $(PATHS_CORNERS:%=$(PATHS_DIR)/paths_%.tsv)
	@mkdir -p $(PATHS_DIR)/cases
	@for edit in $(PATHS_CASES); do \
		name=$$(basename $$edit .sed); \
		item=$$(sed -n '1s/^# fails: //p' $$edit); \
		sed -f $$edit $(PATHS_SIGNOFF)/report.json > $(PATHS_DIR)/cases/$$name.json; \
		if tclsh flow/paths_table.tcl $(PATHS_DIR) $(PATHS_DIR)/cases/$$name.json $(PATHS_DIR)/cases/$$name.rst \
			> $(PATHS_DIR)/cases/$$name.log; then \
			echo "$$name: the comparison passed a bad input"; exit 1; \
		fi; \
		grep -q "^FAIL $$item " $(PATHS_DIR)/cases/$$name.log \
			|| { echo "$$name: $$item did not fail"; cat $(PATHS_DIR)/cases/$$name.log; exit 1; }; \
		echo "$$name: $$(grep "^FAIL $$item " $(PATHS_DIR)/cases/$$name.log)"; \
	done
