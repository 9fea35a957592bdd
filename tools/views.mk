# Hand-off views for chip assembly, written by laypnr from the final
# database. Logs and run times stand beside the views.

VIEWS_DB  ?= $(BUILD)/final/tseq.odb
VIEWS_DIR ?= $(BUILD)/views
export VIEWS_DB VIEWS_DIR

VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES    := func shift bist
VIEW_SETTINGS := flow/route_settings.tcl flow/settings.tcl
VIEW_SDCS     ?= $(VIEW_MODES:%=constraints/tseq_%.sdc)
# The functional mode's constraints, of which the models' copy is made
VIEW_SDC_FUNC ?= constraints/tseq_func.sdc

VIEW_LAYOUT := $(VIEWS_DIR)/tseq.lef $(VIEWS_DIR)/tseq.v $(VIEWS_DIR)/tseq_pg.v
VIEW_SPEF   := $(VIEW_CORNERS:%=$(VIEWS_DIR)/tseq_%.spef)
VIEW_SDC    := $(VIEW_MODES:%=$(VIEWS_DIR)/tseq_%.sdc)
VIEW_LIB    := $(VIEW_CORNERS:%=$(VIEWS_DIR)/tseq_%.lib)

# $(call view_run,LOG NAME,ENVIRONMENT) runs the first prerequisite in laypnr
define view_run
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(2) $(PNR) -threads $(THREADS) -exit $< > $(VIEWS_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }; \
	echo "time: $(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/$(1).log
endef

$(VIEW_LAYOUT) &: flow/views_lef.tcl $(VIEW_SETTINGS) $(VIEWS_DB)
	$(call view_run,views_lef)
	@grep -h '^views:' $(VIEWS_DIR)/views_lef.log

$(VIEW_SPEF) $(VIEW_SDC) &: flow/views_spef.tcl $(VIEW_SETTINGS) $(VIEW_SDCS) $(VIEWS_DB)
	$(call view_run,views_spef)
	@grep -h '^views:' $(VIEWS_DIR)/views_spef.log

# The models' constraints: functional mode without set_driving_cell, which
# write_timing_model would count into every arc from the clock port
$(VIEWS_DIR)/tseq_func_model.sdc: $(VIEW_SDC_FUNC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{:a' -e '/\\$$/{N;ba' -e '}' -e 'd' -e '}' $< > $@
	@! grep -q set_driving_cell $@

# One session for each corner, with only its own libraries
$(VIEWS_DIR)/tseq_%.lib: flow/views_liberty.tcl $(VIEW_SETTINGS) $(VIEWS_DIR)/tseq_%.spef \
		$(VIEWS_DIR)/tseq_func_model.sdc $(VIEWS_DB)
	$(call view_run,views_liberty_$*,VIEWS_CORNER=$*)
	@grep -h '^views:' $(VIEWS_DIR)/views_liberty_$*.log

.PHONY: views views-layout

# The views of one layout, release 1.0's unless VIEWS_DB names another;
# views builds those of the ECO layout (tools/eco.mk) and of the 156.25 MHz
# grade (tools/grade.mk) as well
views-layout: $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIB)
	@grep -h '^time:' $(VIEWS_DIR)/views_*.log

views: views-layout eco-views grade-views

# Read-back of the views as chip assembly reads them: a top of one tseq
# timed from the Liberty model at each corner, against the block's own
# timing of the same layout in sign-off's timer, and the GDS against the
# LEF. VIEWS_CHECK_FROM is the build folder whose views/ and final/ are
# read, VIEWS_CHECK_SIGNOFF the sign-off run of that layout.
VIEWS_CHECK_FROM    ?= $(BUILD)
VIEWS_CHECK_SIGNOFF ?= build/signoff/tseq
VIEWS_CHECK_DIR     ?= $(BUILD)/views_check
export VIEWS_CHECK_FROM VIEWS_CHECK_SIGNOFF VIEWS_CHECK_DIR

PYTHON ?= python3
CHECK_VIEWS   := $(VIEWS_CHECK_FROM)/views
CHECK_SCRIPTS := flow/views_ports.tcl flow/settings.tcl $(VIEW_SDC_FUNC)

# $(call check_run,LOG NAME,COMMAND) runs one step with its log and run time
define check_run
	@mkdir -p $(VIEWS_CHECK_DIR)
	@start=$$(date +%s); \
	$(2) > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK_DIR)/$(1).log; exit 1; }; \
	echo "time: $(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_CHECK_DIR)/$(1).log
endef

$(VIEWS_CHECK_DIR)/block_%.csv: flow/views_block.tcl $(CHECK_SCRIPTS) \
		$(VIEWS_CHECK_SIGNOFF)/layout/final.odb $(VIEWS_CHECK_SIGNOFF)/parasitics/%.spef
	$(call check_run,block_$*,VIEWS_CORNER=$* $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $<)

$(VIEWS_CHECK_DIR)/top_%.csv: flow/views_top.tcl $(CHECK_SCRIPTS) $(CHECK_VIEWS)/tseq.lef \
		$(CHECK_VIEWS)/tseq_%.lib $(CHECK_VIEWS)/tseq_func_model.sdc $(VIEWS_CHECK_DIR)/block_%.csv
	$(call check_run,top_$*,VIEWS_CORNER=$* $(PNR) -threads $(THREADS) -exit $<)

$(VIEWS_CHECK_DIR)/views_read.csv: flow/views_compare.py $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/top_%.csv) \
		$(VIEWS_CHECK_SIGNOFF)/report.json
	$(call check_run,compare,$(PYTHON) $< $(VIEWS_CHECK_DIR) $(VIEWS_CHECK_SIGNOFF) $(VIEW_CORNERS))
	@grep -v '^time:' $(VIEWS_CHECK_DIR)/compare.log

$(VIEWS_CHECK_DIR)/gds.done: flow/views_gds.py $(CHECK_VIEWS)/tseq.lef $(VIEWS_CHECK_FROM)/final/tseq.gds
	$(call check_run,gds,$(KLAYOUT) -b -r $< -rd gds=$(VIEWS_CHECK_FROM)/final/tseq.gds -rd lef=$(CHECK_VIEWS)/tseq.lef)
	@grep -h -E '^(views|PASS)' $(VIEWS_CHECK_DIR)/gds.log
	@touch $@

# Each bad input is one view edited, named in the edit's second line; the
# check must fail on the item named in its first. LEF edits go to the GDS
# check, the others to the top's timing at the slow corner.
VIEWS_CASES := $(wildcard tests/cases/views_*.sed)

.SECONDARY: $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/block_%.csv) $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/top_%.csv)
CASE_CORNER := slow_1p08V_125C

.PHONY: views-check views-check-cases

views-check-cases: $(VIEWS_CHECK_DIR)/block_$(CASE_CORNER).csv
	@for edit in $(VIEWS_CASES); do \
		name=$$(basename $$edit .sed); \
		item=$$(sed -n '1s/^# fails: //p' $$edit); \
		file=$$(sed -n '2s/^# edits: //p' $$edit); \
		case=$(VIEWS_CHECK_DIR)/cases/$$name; \
		rm -rf $$case; mkdir -p $$case/views; \
		for view in $(abspath $(CHECK_VIEWS))/*; do ln -s $$view $$case/views/; done; \
		rm $$case/views/$$file; \
		sed -f $$edit $(CHECK_VIEWS)/$$file > $$case/views/$$file; \
		if cmp -s $(CHECK_VIEWS)/$$file $$case/views/$$file; then \
			echo "$$name: the edit changed nothing in $$file"; exit 1; \
		fi; \
		if [ $$file = tseq.lef ]; then \
			$(KLAYOUT) -b -r flow/views_gds.py -rd gds=$(VIEWS_CHECK_FROM)/final/tseq.gds \
				-rd lef=$$case/views/tseq.lef > $$case/check.log 2>&1; \
		else \
			cp $(VIEWS_CHECK_DIR)/block_$(CASE_CORNER).csv $$case/; \
			VIEWS_CHECK_FROM=$$case VIEWS_CHECK_DIR=$$case VIEWS_CORNER=$(CASE_CORNER) \
				$(PNR) -threads $(THREADS) -exit flow/views_top.tcl > $$case/check.log 2>&1 \
			&& $(PYTHON) flow/views_compare.py $$case $(VIEWS_CHECK_SIGNOFF) $(CASE_CORNER) >> $$case/check.log 2>&1; \
		fi; \
		if [ $$? -eq 0 ]; then \
			echo "$$name: the check passed a bad input"; exit 1; \
		fi; \
		grep -q "^FAIL $$item " $$case/check.log \
			|| { echo "$$name: $$item did not fail"; tail -20 $$case/check.log; exit 1; }; \
		echo "$$name: $$(grep -m1 "^FAIL $$item " $$case/check.log)"; \
	done

views-check: $(VIEWS_CHECK_DIR)/views_read.csv $(VIEWS_CHECK_DIR)/gds.done views-check-cases
	@grep -h '^time:' $(VIEWS_CHECK_DIR)/*.log
