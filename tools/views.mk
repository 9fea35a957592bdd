# Hand-off views for chip assembly, written by laypnr from the final
# database. Logs and run times stand beside the views.

VIEWS_DB  ?= $(BUILD)/final/tseq.odb
VIEWS_DIR ?= $(BUILD)/views
export VIEWS_DB VIEWS_DIR

VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES    := func shift bist
VIEW_SETTINGS := flow/route_settings.tcl flow/settings.tcl
VIEW_SDCS     := $(VIEW_MODES:%=constraints/tseq_%.sdc)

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
$(VIEWS_DIR)/tseq_func_model.sdc: constraints/tseq_func.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{:a' -e '/\\$$/{N;ba' -e '}' -e 'd' -e '}' $< > $@
	@! grep -q set_driving_cell $@

# One session for each corner, with only its own libraries
$(VIEWS_DIR)/tseq_%.lib: flow/views_liberty.tcl $(VIEW_SETTINGS) $(VIEWS_DIR)/tseq_%.spef \
		$(VIEWS_DIR)/tseq_func_model.sdc $(VIEWS_DB)
	$(call view_run,views_liberty_$*,VIEWS_CORNER=$*)
	@grep -h '^views:' $(VIEWS_DIR)/views_liberty_$*.log

.PHONY: views

views: $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIB)
	@grep -h '^time:' $(VIEWS_DIR)/views_*.log
