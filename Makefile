# tseq build: synthesis, layout stages, checks and hand-off views.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD    ?= build/tseq
N_STATES ?= 10
export BUILD N_STATES

include tools/tools.mk

.PHONY: test $(TEST_PARTS) eq-place early sim-placed

# What CI runs. The bench groups of both releases (bench, coverage and
# mutants for 1.0, the bench for the ECO), the 156.25 MHz grade's bench at
# 6.4 ns (tools/grade.mk) and the 512-group derivative's bench
# (tools/d512.mk) with its runs outside sign-off (tools/d512_tests.mk), the
# marker unit bench and the timestamp carries need only the sources. The
# layout checks need the flow through placement, its equivalence with the
# RTL, the early constraint check, the floorplan check and the netlist
# simulations, each with its bad cases, for release 1.0 and for the
# derivative. Three of them run side by side.
TEST_PARTS := function function-eco1 function-156 function-d512 d512-bench-extra marker timestamp layout-checks \
	d512-checks

test:
	$(MAKE) -j 3 $(TEST_PARTS)

function:
	signoff run signoff/tseq.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# The ECO's bench on the patched copy of the RTL, model and bench
function-eco1: eco-source
	signoff run signoff/tseq-eco1.toml --only lock,design,bench -j 6 --out build/signoff/function-eco1

marker:
	tests/marker/run.sh

timestamp:
	$(MAKE) sim-timestamp timestamp-cases SIM_DIR=build/sim_rtl

layout-checks: eq-place early floorplan-check floorplan-check-cases sim-placed

# The placement stage writes its netlist and DEF beside the database
$(BUILD)/place/tseq.v $(BUILD)/place/tseq.def: $(BUILD)/place/tseq.odb ;

eq-place: $(BUILD)/place/tseq.v
	$(MAKE) eq NETLIST=$(BUILD)/place/tseq.v EQ_DIR=$(BUILD)/eq_place

# Scan shift, four-state and self-test simulations of the placed netlist,
# and their bad cases
sim-placed: $(BUILD)/place/tseq.v
	$(MAKE) sim-netlist sim-cases NETLIST=$(BUILD)/place/tseq.v \
		SCAN_CHAINS=$(BUILD)/scan/chains.txt SIM_DIR=$(BUILD)/sim

early: $(BUILD)/place/tseq.def
	signoff run signoff/tseq.toml --early $(BUILD)/place/tseq.def --out build/signoff/early

.PHONY: signoff signoff-release signoff-eco1 own-checks layouts-unchanged grade-unchanged d512-unchanged \
	power-corners

# Every stage from the netlist to the filled GDS, the hand-off views, the
# project's own checks of the final layout and netlist, then the sign-off
# run: first of release 1.0, then of the ECO made on its layout, then of the
# 156.25 MHz grade (tools/grade.mk), then of the 512-group derivative
# (tools/d512.mk). The own checks go first, since a failing sign-off stops
# make. The derivative's layout builds while release 1.0 is signed off, and
# the grade's while ECO 1 is, each at the pinned thread count. No two
# layouts build at once: the derivative's detailed routing grows to 20 GB,
# and beside another level's it ran out of memory (run C6). Releases 1.0
# and 1.1 must come out as signed off, byte for byte, before the grade is
# signed off, the grade as run G4 signed it off, and the derivative as run
# DW3 did.
signoff:
	$(MAKE) gds final-image views-layout own-checks
	$(MAKE) -j 2 serial-signoff-release serial-d512-layout
	$(MAKE) eco-synth eco-gds eco-image eco-layers eco-views eco-own-checks
	$(MAKE) -j 2 serial-signoff-eco1 serial-grade-gds
	$(MAKE) layouts-unchanged
	$(MAKE) signoff-156
	$(MAKE) grade-unchanged
	$(MAKE) d512-unchanged
	$(MAKE) signoff-d512

# A target made in a make of its own, one step after another, so that two
# levels can build side by side with each level's steps in their order
serial-%:
	$(MAKE) -j 1 $*

# The synthesis netlists, final DEF and final netlists of releases 1.0 and
# 1.1 against those of run W8 (runs/layouts.md5)
layouts-unchanged:
	md5sum -c runs/layouts.md5

# The grade's synthesis netlist, final DEF and final netlist against those
# that run G4 signed off (runs/grade156.md5)
grade-unchanged:
	md5sum -c runs/grade156.md5

# The derivative's synthesis netlist, final DEF and final netlist against
# those that run DW3 signed off (runs/d512.md5)
d512-unchanged:
	md5sum -c runs/d512.md5

# Workload power and static drop of release 1.1 and of the grade at the slow
# and fast corners (runs/power-corners.rst), by sign-off's power and drop
# checks alone, on the layouts that make signoff built
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C

power-corners:
	for c in $(POWER_CORNERS); do \
		signoff run signoff/tseq-eco1-power.toml --only power,ir -j 4 \
			-D power_corner=$$c --out build/signoff/eco1-power-$$c || exit 1; \
		signoff run signoff/tseq-156-power.toml --only power,ir -j 4 \
			-D power_corner=$$c --out build/signoff/grade-power-$$c || exit 1; \
	done

signoff-release: gds final-image views-layout own-checks
	signoff run signoff/tseq.toml -j 12 --out build/signoff/tseq $(SIGNOFF_FLAGS)

signoff-eco1: eco-synth eco-gds eco-image eco-layers eco-views eco-own-checks
	signoff run signoff/tseq-eco1.toml -j 12 --out build/signoff/tseq-eco1 $(SIGNOFF_FLAGS)

own-checks: $(BUILD)/final/tseq.odb
	$(MAKE) check-physical check-physical-cases
	$(MAKE) sim-netlist sim-cases NETLIST=$(BUILD)/final/tseq.v \
		SCAN_CHAINS=$(BUILD)/scan/chains.txt SIM_DIR=$(BUILD)/sim_final
