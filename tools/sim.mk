# Netlist simulations in Poppy: scan shift, four-state reset, self-test and
# the block's bench. The benches and their input scripts are in tests/scan,
# tests/xcheck, tests/mbist and tests/bench, and the bad inputs in
# tests/cases/sim_*.

# NETLIST from the command line or the environment, else the final netlist,
# whatever default the equivalence rules give it
SIM_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/final/tseq.v)
SCAN_CHAINS ?= $(BUILD)/scan/chains.txt
SIM_DIR     ?= build/sim_v
SIM_SEED    ?= 1
SIM_MODELS  ?=
# Core clock period of the netlist benches, in ns (a speed grade sets its own)
SIM_PERIOD_NS ?= 7.0

SIM_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
# The macros of the netlist (the derivative names its own)
SIM_SRAM_MASTERS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SIM_SRAMS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SIM_SRAM_MASTERS:%=$(SIM_KIT)/sg13g2_sram/verilog/%.v)

# Four states from X with zero-delay cells. The kit's files are libraries,
# so that the bench is the only top.
SIM_FLAGS = sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	-nospecify -DFUNCTIONAL -DTSEQ_PERIOD_NS=$(SIM_PERIOD_NS) --seed $(SIM_SEED) $(addprefix -v ,$(SIM_CELLS) $(SIM_SRAMS))

# $(call sim_run,FOLDER,PASS LINE) runs the bench listed in FOLDER/sources.f.
# It passes only on exit 0 with the bench's pass line in the log.
define sim_run
	@start=$$(date +%s%N); \
	$(SIM) $(SIM_FLAGS) -f $(1)/sources.f > $(1)/sim.log 2>&1; status=$$?; \
	echo "$$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(1)/run_time.txt; \
	grep -v ': warning: ' $(1)/sim.log | tail -n 12; \
	echo "$(1): exit $$status after $$(cat $(1)/run_time.txt)"; \
	[ $$status -eq 0 ] && grep -qx '$(2)' $(1)/sim.log
endef

.PHONY: sim-netlist sim-scan sim-xcheck sim-mbist sim-cases

sim-netlist: sim-scan sim-xcheck sim-mbist

sim-scan:
	tests/scan/prepare.sh $(SIM_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan
	$(call sim_run,$(SIM_DIR)/scan,SCAN PASS)

sim-xcheck:
	tests/xcheck/prepare.sh $(SIM_NETLIST) $(SIM_DIR)/xcheck
	$(call sim_run,$(SIM_DIR)/xcheck,XCHECK PASS)

# The self-test bench of the netlist (the derivative names its own)
MBIST_BENCH ?= tests/mbist/tseq_mbist_tb.sv

sim-mbist:
	MBIST_BENCH=$(MBIST_BENCH) tests/mbist/prepare.sh $(SIM_NETLIST) $(SIM_DIR)/mbist $(SIM_MODELS)
	$(call sim_run,$(SIM_DIR)/mbist,MBIST PASS)

# Each bad input is an edit of the netlist, named sim_CHECK_*.sed, with the
# text that the check must report in its first line. A .sram.sed beside it
# edits a copy of the kit's SRAM model named in its own first line. Every
# case must fail with that text. SIM_CASES on the command line gives
# another list.
SIM_CASES    := $(filter-out %.sram.sed,$(wildcard tests/cases/sim_*.sed))
SIM_MAKEFILE := $(firstword $(MAKEFILE_LIST))

sim-cases:
	@failed=0; \
	for edit in $(SIM_CASES); do \
		name=$$(basename $$edit .sed); \
		check=$$(echo $$name | cut -d_ -f2); \
		expected=$$(sed -n '1s/^# fails: //p' $$edit); \
		folder=$(SIM_DIR)/cases/$$name; \
		mkdir -p $$folder; \
		sed -f $$edit $(SIM_NETLIST) > $$folder/tseq.v || { failed=1; continue; }; \
		if cmp -s $(SIM_NETLIST) $$folder/tseq.v; then \
			echo "$$name: the edit leaves $(SIM_NETLIST) unchanged"; failed=1; continue; \
		fi; \
		models=; \
		if [ -f $$(dirname $$edit)/$$name.sram.sed ]; then \
			model=$$(sed -n '1s/^# model: //p' $$(dirname $$edit)/$$name.sram.sed); \
			sed -f $$(dirname $$edit)/$$name.sram.sed $(SIM_KIT)/sg13g2_sram/verilog/$$model > $$folder/$$name.v \
				|| { failed=1; continue; }; \
			models=$$folder/$$name.v; \
		fi; \
		if $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory sim-$$check NETLIST=$$folder/tseq.v SIM_DIR=$$folder \
				SIM_MODELS="$$models" > $$folder/make.log 2>&1; then \
			echo "$$name: sim-$$check passed on a bad input"; failed=1; \
		elif grep -qF -- "$$expected" $$folder/$$check/sim.log; then \
			echo "$$name: sim-$$check fails as it must ($$(cat $$folder/$$check/run_time.txt))"; \
			grep -m 3 -e 'ERROR' $$folder/$$check/sim.log | sed 's/^/    /'; \
		else \
			echo "$$name: sim-$$check failed without \"$$expected\""; \
			tail -n 8 $$folder/make.log | sed 's/^/    /'; failed=1; \
		fi; \
	done; \
	exit $$failed

# The block's bench on a netlist for one run (BENCH_RUN, plusargs as in
# design.json), with the bench's files from BENCH_ROOT. sim-bench passes on
# the bench's pass line. sim-bench-fails passes only where the bench itself
# reports a failure, to show that a bench written for a changed block tells
# an older netlist apart; an error of the build or the simulator before the
# bench has run is no such failure.
BENCH_RUN  ?= +test=directed +seed=2
BENCH_ROOT ?= .

.PHONY: sim-bench sim-bench-fails

sim-bench:
	tests/bench/prepare.sh $(SIM_NETLIST) $(SIM_DIR)/bench $(BENCH_ROOT) "$(BENCH_RUN)"
	$(call sim_run,$(SIM_DIR)/bench,BENCH PASS)

sim-bench-fails:
	tests/bench/prepare.sh $(SIM_NETLIST) $(SIM_DIR)/bench_fails $(BENCH_ROOT) "$(BENCH_RUN)"
	@folder=$(SIM_DIR)/bench_fails; \
	start=$$(date +%s%N); \
	$(SIM) $(SIM_FLAGS) -f $$folder/sources.f > $$folder/sim.log 2>&1; status=$$?; \
	echo "$$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $$folder/run_time.txt; \
	echo "$$folder: exit $$status after $$(cat $$folder/run_time.txt)"; \
	if grep -qx 'BENCH PASS' $$folder/sim.log; then \
		echo "$$folder: the bench passed on $(SIM_NETLIST)"; exit 1; \
	fi; \
	if ! grep -q -E '^(BENCH FAIL|\[[0-9.]+ ns\] ERROR )' $$folder/sim.log; then \
		grep -v ': warning: ' $$folder/sim.log | tail -n 12; \
		echo "$$folder: no failure reported by the bench"; exit 1; \
	fi; \
	grep -m 4 -E '^\[[0-9.]+ ns\] ERROR ' $$folder/sim.log; \
	grep -E '^BENCH FAIL' $$folder/sim.log; \
	echo "$$folder: the bench fails on $(SIM_NETLIST), as it must"

# RTL simulation in Poppy: timestamp carries into the upper bits, which
# sign-off's bench can't reach (tests/timestamp). SIM_RTL is the folder of
# the RTL files, so that a bad input can stand in for one of them.
SIM_RTL ?= rtl

.PHONY: sim-timestamp timestamp-cases

sim-timestamp:
	tests/timestamp/prepare.sh $(SIM_RTL) $(SIM_DIR)/timestamp
	$(call sim_run,$(SIM_DIR)/timestamp,TIMESTAMP PASS)

# Each bad input edits the RTL file named in its second line, and must fail
# with the text in its first
TIMESTAMP_CASES := $(wildcard tests/cases/timestamp_*.sed)

timestamp-cases:
	@failed=0; \
	for edit in $(TIMESTAMP_CASES); do \
		name=$$(basename $$edit .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$edit); \
		file=$$(sed -n '2s/^# edits: //p' $$edit); \
		folder=$(SIM_DIR)/cases/$$name; \
		mkdir -p $$folder/rtl; \
		cp $(SIM_RTL)/*.sv $$folder/rtl/; \
		sed -f $$edit $$file > $$folder/rtl/$$(basename $$file) || { failed=1; continue; }; \
		if cmp -s $$file $$folder/rtl/$$(basename $$file); then \
			echo "$$name: the edit leaves $$file unchanged"; failed=1; continue; \
		fi; \
		if $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory sim-timestamp SIM_RTL=$$folder/rtl SIM_DIR=$$folder \
				> $$folder/make.log 2>&1; then \
			echo "$$name: sim-timestamp passed on a bad input"; failed=1; \
		elif grep -qF -- "$$expected" $$folder/timestamp/sim.log; then \
			echo "$$name: sim-timestamp fails as it must ($$(cat $$folder/timestamp/run_time.txt))"; \
			grep -m 3 -e 'ERROR' $$folder/timestamp/sim.log | sed 's/^/    /'; \
		else \
			echo "$$name: sim-timestamp failed without \"$$expected\""; \
			tail -n 8 $$folder/make.log | sed 's/^/    /'; failed=1; \
		fi; \
	done; \
	exit $$failed
