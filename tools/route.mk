# Layout stages after placement, included by tools/tools.mk. Each stage
# reads the database of the stage before and writes its own in
# $(BUILD)/<stage>/, with its log and run time beside it.

KLAYOUT ?= klayout
ROUTE_SETTINGS := flow/route_settings.tcl $(LAYOUT_SETTINGS)
MODE_SDCS := constraints/tseq_func.sdc constraints/tseq_shift.sdc constraints/tseq_bist.sdc

# laypnr runs one stage script; the log keeps its output and the time taken
define route_stage
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(PNR) -threads $(THREADS) -exit $< > $(@D)/$(basename $(notdir $<)).log 2>&1 \
		|| { tail -20 $(@D)/$(basename $(notdir $<)).log; exit 1; }; \
	echo "$(basename $(notdir $<)): $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

$(BUILD)/spares/tseq.odb: flow/spares.tcl $(ROUTE_SETTINGS) $(BUILD)/place/tseq.odb
	$(route_stage)
	@grep -h '^spares:' $(@D)/spares.log

$(BUILD)/cts/tseq.odb: flow/cts.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) $(BUILD)/spares/tseq.odb
	$(route_stage)
	@grep -h -E '^(cts|repair|clock_arrival):' $(@D)/cts.log

$(BUILD)/global_route/tseq.odb: flow/global_route.tcl flow/routing_layers.tcl $(ROUTE_SETTINGS) \
		$(MODE_SDCS) $(BUILD)/cts/tseq.odb
	$(route_stage)
	@grep -h -E '^(decap|global_route|final):' $(@D)/global_route.log

$(BUILD)/detail_route/tseq.odb: flow/detail_route.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) \
		$(BUILD)/global_route/tseq.odb
	$(route_stage)
	@grep -h -E '^(detail_route|final):' $(@D)/detail_route.log

# A timing ECO on the routed database, for a build that names it as the
# stage the final database comes from (FINAL_FROM, with final_from in its
# settings)
$(BUILD)/eco_timing/tseq.odb: flow/eco_timing.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) $(BUILD)/detail_route/tseq.odb
	$(route_stage)
	@grep -h -E '^(eco_timing|before|sized|final):' $(@D)/eco_timing.log

FINAL_FROM ?= detail_route

$(BUILD)/final/tseq.odb: flow/final.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) $(BUILD)/$(FINAL_FROM)/tseq.odb
	$(route_stage)
	@grep -h -E '^final:' $(@D)/final.log

# KLayout streams the final DEF with the cells' layouts, then adds metal and
# active fill in the top cell
$(BUILD)/final/tseq_nofill.gds: flow/gds.py $(BUILD)/final/tseq.odb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(BUILD)/final/tseq.def -rd out=$@ \
		-rd sram_masters="$(SRAM_MASTERS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/runtime.txt

$(BUILD)/final/tseq.gds: flow/fill.py $(BUILD)/final/tseq_nofill.gds $(BUILD)/final/tseq.odb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/fill.py -rd in_file=$(BUILD)/final/tseq_nofill.gds -rd def_file=$(BUILD)/final/tseq.def -rd out=$@ \
		> $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }; \
	echo "fill: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/runtime.txt
	@grep -h '^fill:' $(@D)/fill.log

# Picture of the final layout, drawn by OpenROAD from the DEF
$(BUILD)/final/tseq.png: flow/image.tcl $(BUILD)/final/tseq.odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $< > $(@D)/image.log 2>&1 \
		|| { tail -20 $(@D)/image.log; exit 1; }

# Floorplan picture of the final layout for the README, drawn by KLayout
# from the DEF without the signal routing. FINAL_DEF may name another
# build's layout; IMAGE_RUN names the run that made it, and the README's
# copy needs it.
FINAL_DEF ?= $(BUILD)/final/tseq.def
IMAGE_RUN ?=
README_IMAGE ?= doc/tseq.png

$(BUILD)/final/tseq.def: $(BUILD)/final/tseq.odb ;

define floorplan_image
	@mkdir -p $(BUILD)/final
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/floorplan_image.py -rd def_file=$(FINAL_DEF) -rd out=$(BUILD)/final/tseq_floorplan.png \
		-rd sram_masters="$(SRAM_MASTERS)" $(if $(IMAGE_RUN),-rd run=$(IMAGE_RUN)) > $(BUILD)/final/floorplan_image.log 2>&1 \
		|| { tail -20 $(BUILD)/final/floorplan_image.log; exit 1; }; \
	echo "floorplan image: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/final/runtime.txt
	@grep -h '^floorplan_image:' $(BUILD)/final/floorplan_image.log
endef

$(BUILD)/final/tseq_floorplan.png: flow/floorplan_image.py $(FINAL_DEF)
	$(floorplan_image)

.PHONY: spares cts global-route detail-route final gds final-image readme-image check-physical check-physical-cases

spares: $(BUILD)/spares/tseq.odb

cts: $(BUILD)/cts/tseq.odb

global-route: $(BUILD)/global_route/tseq.odb

detail-route: $(BUILD)/detail_route/tseq.odb

final: $(BUILD)/final/tseq.odb

gds: $(BUILD)/final/tseq.gds

final-image: $(BUILD)/final/tseq.png $(BUILD)/final/tseq_floorplan.png

# Drawn again every time, since the run's name is not a prerequisite
readme-image: flow/floorplan_image.py $(FINAL_DEF)
	$(if $(IMAGE_RUN),,$(error readme-image needs IMAGE_RUN, the run that made $(FINAL_DEF)))
	$(floorplan_image)
	cp $(BUILD)/final/tseq_floorplan.png $(README_IMAGE)

# The project's own measurements of the final layout
check-physical: $(BUILD)/final/tseq.odb
	tclsh flow/check_physical.tcl $(BUILD)/final/tseq.def flow/route_settings.tcl

# Each bad input is an edit of the final DEF; the check must fail on the
# item named in the edit's first line
PHYSICAL_CASES := $(wildcard tests/cases/physical_*.sed)

check-physical-cases: $(BUILD)/final/tseq.odb
	@mkdir -p $(BUILD)/check_cases
	@for edit in $(PHYSICAL_CASES); do \
		name=$$(basename $$edit .sed); \
		item=$$(sed -n '1s/^# fails: //p' $$edit); \
		sed -f $$edit $(BUILD)/final/tseq.def > $(BUILD)/check_cases/$$name.def; \
		if tclsh flow/check_physical.tcl $(BUILD)/check_cases/$$name.def flow/route_settings.tcl \
			> $(BUILD)/check_cases/$$name.log; then \
			echo "$$name: the check passed a bad input"; exit 1; \
		fi; \
		grep -q "^FAIL $$item " $(BUILD)/check_cases/$$name.log \
			|| { echo "$$name: $$item did not fail"; cat $(BUILD)/check_cases/$$name.log; exit 1; }; \
		echo "$$name: $$(grep "^FAIL $$item " $(BUILD)/check_cases/$$name.log)"; \
	done
