# Release 1.1: ECO 1 on release 1.0's final database, included by
# tools/tools.mk. The patch in eco/ changes a copy of the RTL, model and
# bench; synthesis of the copy gives the reference netlist, and the ECO
# stage reconnects spare cells in the routed layout.

ECO_BUILD := build/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCH := eco/tseq-eco1.patch
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(DESIGN_RTL))
ECO_BASE_SOURCES := $(DESIGN_RTL) $(wildcard model/*.sv tb/*.sv)

# The patched copy
$(ECO_SRC)/patched: $(ECO_PATCH) $(ECO_BASE_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

# Synthesis of the patched RTL, the netlist that the ECO layout must equal
$(ECO_BUILD)/synth/tseq.v: tools/synth.tcl $(SYNTH_SDC) $(ECO_SRC)/patched
	@mkdir -p $(@D)
	rm -rf $(@D)/stages $@
	$(SYNTH) tools/synth.tcl $(@D) $(N_STATES) $(THREADS) $(SYNTH_SDC) $(ECO_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(@D)/synth.log
	@cat $(@D)/report.txt

# The ECO stage: spare cells reconnected on release 1.0's final database,
# the changed nets routed again
$(ECO_BUILD)/final/tseq.odb: flow/eco1.tcl $(ROUTE_SETTINGS) $(MODE_SDCS) $(BUILD)/final/tseq.odb
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) $(PNR) -threads $(THREADS) -exit $< > $(@D)/eco1.log 2>&1 \
		|| { tail -20 $(@D)/eco1.log; exit 1; }; \
	echo "eco1: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	@grep -h '^eco1:' $(@D)/eco1.log

$(ECO_BUILD)/final/tseq.def $(ECO_BUILD)/final/tseq.v: $(ECO_BUILD)/final/tseq.odb ;

# GDS and fill, as for release 1.0
$(ECO_BUILD)/final/tseq_nofill.gds: flow/gds.py $(ECO_BUILD)/final/tseq.odb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/gds.py -rd def_file=$(ECO_BUILD)/final/tseq.def -rd out=$@ \
		> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/runtime.txt

$(ECO_BUILD)/final/tseq.gds: flow/fill.py $(ECO_BUILD)/final/tseq_nofill.gds $(ECO_BUILD)/final/tseq.odb
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r flow/fill.py -rd in_file=$(ECO_BUILD)/final/tseq_nofill.gds \
		-rd def_file=$(ECO_BUILD)/final/tseq.def -rd out=$@ \
		> $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }; \
	echo "fill: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/runtime.txt
	@grep -h '^fill:' $(@D)/fill.log

$(ECO_BUILD)/final/tseq.png: flow/image.tcl $(ECO_BUILD)/final/tseq.odb
	BUILD=$(ECO_BUILD) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $< \
		> $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# The ECO's corner of the layout with its nets highlighted
$(ECO_BUILD)/final/tseq_eco1.png: flow/eco_image.tcl $(ECO_BUILD)/final/tseq.odb
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit $< \
		> $(@D)/eco_image.log 2>&1 || { tail -20 $(@D)/eco_image.log; exit 1; }
	@grep -h '^eco_image:' $(@D)/eco_image.log

# The mask layers that the ECO changed, against release 1.0's filled GDS
$(ECO_BUILD)/final/layers.txt: flow/eco_layers.py $(BUILD)/final/tseq.gds $(ECO_BUILD)/final/tseq.gds
	$(KLAYOUT) -b -r flow/eco_layers.py -rd before=$(BUILD)/final/tseq.gds -rd after=$(ECO_BUILD)/final/tseq.gds \
		-rd out=$@.tmp > $(@D)/eco_layers.log 2>&1 || { tail -20 $(@D)/eco_layers.log; exit 1; }
	mv $@.tmp $@
	@grep -h 'layers changed' $(@D)/eco_layers.log

# The nets that the ECO routed, against release 1.0's final DEF
$(ECO_BUILD)/final/nets.txt: flow/eco_nets.py $(BUILD)/final/tseq.def $(ECO_BUILD)/final/tseq.def
	$(PYTHON) flow/eco_nets.py $(BUILD)/final/tseq.def $(ECO_BUILD)/final/tseq.def > $@.tmp
	mv $@.tmp $@
	@grep -h 'changed routing' $@

.PHONY: eco-source eco-synth eco eco-gds eco-image eco-layers eco-views eco-own-checks eco-bench-cross

eco-source: $(ECO_SRC)/patched

eco-synth: $(ECO_BUILD)/synth/tseq.v

eco: $(ECO_BUILD)/final/tseq.odb

eco-gds: $(ECO_BUILD)/final/tseq.gds

eco-image: $(ECO_BUILD)/final/tseq.png $(ECO_BUILD)/final/tseq_eco1.png

eco-layers: $(ECO_BUILD)/final/layers.txt $(ECO_BUILD)/final/nets.txt

# Hand-off views of the ECO layout. Its LEF must equal release 1.0's.
eco-views: $(ECO_BUILD)/final/tseq.odb $(BUILD)/views/tseq.lef
	$(MAKE) views-layout VIEWS_DB=$(ECO_BUILD)/final/tseq.odb VIEWS_DIR=$(ECO_BUILD)/views
	cmp $(BUILD)/views/tseq.lef $(ECO_BUILD)/views/tseq.lef
	@echo "eco1: LEF equal to release 1.0's ($$(md5sum < $(ECO_BUILD)/views/tseq.lef | cut -c1-32))"

# The own checks of the ECO layout. The scan chains are release 1.0's,
# since the new register stays off them. The spare targets may be missed
# where the ECO took groups.
eco-own-checks: $(ECO_BUILD)/final/tseq.odb
	tclsh flow/check_physical.tcl $(ECO_BUILD)/final/tseq.def flow/route_settings.tcl spare_share spare_reach
	$(MAKE) sim-netlist NETLIST=$(ECO_BUILD)/final/tseq.v \
		SCAN_CHAINS=$(BUILD)/scan/chains.txt SIM_DIR=$(ECO_BUILD)/sim_final
	$(MAKE) eco-bench-cross

# Each bench must tell the two netlists apart: the patched bench fails on
# release 1.0's final netlist, and release 1.0's bench on the ECO's
ECO_CROSS_RUN := +test=directed +seed=2

eco-bench-cross: $(ECO_SRC)/patched $(BUILD)/final/tseq.v $(ECO_BUILD)/final/tseq.v
	$(MAKE) sim-bench-fails NETLIST=$(BUILD)/final/tseq.v BENCH_ROOT=$(ECO_SRC) \
		BENCH_RUN="$(ECO_CROSS_RUN)" SIM_DIR=$(ECO_BUILD)/cross/patched_bench_on_release
	$(MAKE) sim-bench-fails NETLIST=$(ECO_BUILD)/final/tseq.v BENCH_ROOT=. \
		BENCH_RUN="$(ECO_CROSS_RUN)" SIM_DIR=$(ECO_BUILD)/cross/release_bench_on_eco
