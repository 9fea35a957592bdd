# Layout stages from floorplan to detailed placement, included by tools/tools.mk.
# Each stage reads the database of the stage before and writes its own in
# $(BUILD)/<stage>/, with its log beside it.

OPENROAD ?= openroad
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_SDC := constraints/tseq_func.sdc constraints/tseq_shift.sdc

# laypnr runs one stage script; the log keeps its output
define layout_stage
	@mkdir -p $(@D)
	$(PNR) -threads $(THREADS) -exit $< > $(@D)/$(basename $(notdir $<)).log 2>&1 \
		|| { tail -20 $(@D)/$(basename $(notdir $<)).log; exit 1; }
endef

$(BUILD)/floorplan/tseq.odb: flow/floorplan.tcl $(LAYOUT_SETTINGS) $(BUILD)/synth/tseq.v constraints/tseq_func.sdc
	$(layout_stage)
	@grep -h '^floorplan:' $(@D)/floorplan.log

$(BUILD)/macros/tseq.odb: flow/macros.tcl $(LAYOUT_SETTINGS) $(BUILD)/floorplan/tseq.odb
	$(layout_stage)

$(BUILD)/pins/tseq.odb: flow/pins.tcl $(LAYOUT_SETTINGS) $(BUILD)/macros/tseq.odb
	$(layout_stage)

$(BUILD)/scan/tseq.odb: flow/scan_swap.tcl $(LAYOUT_SETTINGS) $(BUILD)/pins/tseq.odb
	$(layout_stage)

$(BUILD)/pdn/tseq.odb: flow/pdn.tcl $(LAYOUT_SETTINGS) $(BUILD)/scan/tseq.odb
	$(layout_stage)

$(BUILD)/global_place/tseq.odb: flow/global_place.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(BUILD)/pdn/tseq.odb
	$(layout_stage)

$(BUILD)/scan_stitch/tseq.odb: flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(BUILD)/global_place/tseq.odb
	$(layout_stage)
	@grep -h '^scan_stitch:' $(@D)/scan_stitch.log

$(BUILD)/detail_place/tseq.odb: flow/detail_place.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(BUILD)/scan_stitch/tseq.odb
	$(layout_stage)

# The placed netlist and DEF come after setup repair
$(BUILD)/place/tseq.odb: flow/repair_timing.tcl flow/place_route_repair.tcl flow/route_settings.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(BUILD)/detail_place/tseq.odb
	$(layout_stage)

# Reports before and after setup repair, the first for the RTL's long paths
$(BUILD)/detail_place/summary.rpt: export REPORT_STAGE := detail_place
$(BUILD)/place/summary.rpt: export REPORT_STAGE := place
$(BUILD)/%/summary.rpt: flow/report_place.tcl flow/routing_layers.tcl $(LAYOUT_SETTINGS) $(BUILD)/%/tseq.odb \
		constraints/tseq_func.sdc constraints/tseq_bist.sdc
	$(layout_stage)
	@cat $@

# Pictures come from OpenROAD itself, which reads the DEF
$(BUILD)/place/tseq.png: flow/image.tcl $(BUILD)/place/tseq.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $< > $(@D)/image.log 2>&1 \
		|| { tail -20 $(@D)/image.log; exit 1; }

.PHONY: floorplan place place-report place-image floorplan-check floorplan-check-cases

floorplan: $(BUILD)/pdn/tseq.odb

place: $(BUILD)/place/tseq.odb

place-report: $(BUILD)/detail_place/summary.rpt $(BUILD)/place/summary.rpt

place-image: $(BUILD)/place/tseq.png

floorplan-check: $(BUILD)/place/tseq.odb
	tclsh flow/check_floorplan.tcl $(BUILD)/place/tseq.def $(LAYOUT_SETTINGS)

# Each bad input is an edit of the placed DEF; the check must fail on the
# item named in its first line
CHECK_CASES := $(wildcard tests/cases/floorplan_*.sed)

floorplan-check-cases: $(BUILD)/place/tseq.odb
	@mkdir -p $(BUILD)/check_cases
	@for edit in $(CHECK_CASES); do \
		name=$$(basename $$edit .sed); \
		item=$$(sed -n '1s/^# fails: //p' $$edit); \
		sed -f $$edit $(BUILD)/place/tseq.def > $(BUILD)/check_cases/$$name.def; \
		if tclsh flow/check_floorplan.tcl $(BUILD)/check_cases/$$name.def $(LAYOUT_SETTINGS) \
			> $(BUILD)/check_cases/$$name.log; then \
			echo "$$name: the check passed a bad input"; exit 1; \
		fi; \
		grep -q "^FAIL $$item " $(BUILD)/check_cases/$$name.log \
			|| { echo "$$name: $$item did not fail"; cat $(BUILD)/check_cases/$$name.log; exit 1; }; \
		echo "$$name: $$(grep "^FAIL $$item " $(BUILD)/check_cases/$$name.log)"; \
	done
