# The 512-group derivative's own tests outside sign-off, included by tools/tools.mk

# RTL runs of the derivative's bench that sign-off's bench can't hold: a
# stuck cell and a scramble need a file bound into the kit's SRAM models,
# which sign-off's design check refuses, and the gap run takes 16.8 million
# cycles. Each run has a folder of its own in D512_RUNS_DIR and passes only
# on exit 0 with the bench's pass line.
D512_RUNS_DIR    ?= $(D512_BUILD)/bench_runs
# The RTL folder and the bench's (model/ and tb/), so that a bad input can
# stand in for either
D512_RUNS_RTL    ?= $(D512_SRC)/rtl
D512_RUNS_BENCH  ?= $(D512_SRC)
D512_STUCK_SEEDS ?= 8 21 33

D512_SIM_SRAMS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(D512_MASTERS:%=$(SIM_KIT)/sg13g2_sram/verilog/%.v)

# $(call d512_run,RUN,PLUSARGS,BOUND FILES IN THE BENCH'S FOLDER)
define d512_run
	@rm -rf $(D512_RUNS_DIR)/$(1) && mkdir -p $(D512_RUNS_DIR)/$(1)
	@for file in $(addprefix $(D512_RUNS_RTL)/,$(notdir $(D512_RTL))) $(D512_RUNS_BENCH)/model/tseq_model.sv \
			$(addprefix $(D512_RUNS_BENCH)/,$(3)) $(D512_RUNS_BENCH)/tb/tseq_tb.sv; do \
		[ -f $$file ] || { echo "$(1): missing $$file" >&2; exit 1; }; \
		realpath $$file; \
	done > $(D512_RUNS_DIR)/$(1)/sources.f
	@printf '%s\n' $(2) +period_ns=$(SIM_PERIOD_NS) >> $(D512_RUNS_DIR)/$(1)/sources.f
	$(call sim_run,$(D512_RUNS_DIR)/$(1),BENCH PASS)
endef

.PHONY: d512-bench-extra d512-stuck-cell d512-scramble d512-gap d512-bench-cases d512-gap-cases \
	d512-sim-cases

d512-bench-extra: d512-stuck-cell d512-scramble d512-bench-cases

d512-stuck-cell: $(D512_STUCK_SEEDS:%=d512-stuck-cell-%)

# The derivative's masters in place of the release's
d512-stuck-cell-% d512-scramble d512-gap: SIM_SRAMS = $(D512_SIM_SRAMS)

d512-stuck-cell-%: d512-source
	$(call d512_run,stuck-cell-$*,+test=stuck_cell +seed=$*,tb/tseq_sram_defect.sv)

d512-scramble: d512-source
	$(call d512_run,scramble,+test=core_reset +seed=6,tb/tseq_sram_scramble.sv)

d512-gap: d512-source
	$(call d512_run,gap,+test=gap +seed=14)

# Bad inputs of the runs. Each edits the derivative's file named in its
# second line, in rtl/, model/ or tb/, and the run named in its third must
# fail with the text in its first. The gap run's own case takes as long as
# that run, so it is left out of d512-bench-cases and run by d512-gap-cases.
D512_GAP_CASES   := $(wildcard tests/cases/d512/bench_gap_*.sed)
D512_BENCH_CASES := $(filter-out $(D512_GAP_CASES),$(wildcard tests/cases/d512/bench_*.sed))

d512-gap-cases: d512-source
	$(MAKE) --no-print-directory d512-bench-cases D512_BENCH_CASES="$(D512_GAP_CASES)"

d512-bench-cases: d512-source
	@failed=0; \
	for edit in $(D512_BENCH_CASES); do \
		name=$$(basename $$edit .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$edit); \
		file=$$(sed -n '2s/^# edits: //p' $$edit); \
		run=$$(sed -n '3s/^# runs: //p' $$edit); \
		part=$$(basename $$(dirname $$file)); \
		case $$part in rtl|model|tb) ;; \
			*) echo "$$name: $$file is not in rtl/, model/ or tb/"; failed=1; continue ;; \
		esac; \
		folder=$(D512_BUILD)/bench_cases/$$name; \
		rm -rf $$folder; mkdir -p $$folder; \
		cp -r $(D512_SRC)/rtl $(D512_SRC)/model $(D512_SRC)/tb $$folder/; \
		sed -f $$edit $$file > $$folder/$$part/$$(basename $$file) || { failed=1; continue; }; \
		if cmp -s $$file $$folder/$$part/$$(basename $$file); then \
			echo "$$name: the edit leaves $$file unchanged"; failed=1; continue; \
		fi; \
		if $(MAKE) -f $(SIM_MAKEFILE) --no-print-directory d512-$$run D512_RUNS_RTL=$$folder/rtl \
				D512_RUNS_BENCH=$$folder D512_RUNS_DIR=$$folder > $$folder/make.log 2>&1; then \
			echo "$$name: d512-$$run passed on a bad input"; failed=1; \
		elif grep -qF -- "$$expected" $$folder/$$run/sim.log; then \
			echo "$$name: d512-$$run fails as it must ($$(cat $$folder/$$run/run_time.txt))"; \
			grep -m 3 -e 'ERROR' $$folder/$$run/sim.log | sed 's/^/    /'; \
		else \
			echo "$$name: d512-$$run failed without \"$$expected\""; \
			tail -n 8 $$folder/make.log | sed 's/^/    /'; failed=1; \
		fi; \
	done; \
	exit $$failed

# Bad inputs of the netlist simulations on the placed netlist: the
# derivative's own and release 1.0's that hold for it. Placement is not run
# here, since a thread count other than the pinned one gives another
# layout, so make d512-place must have built it.
D512_SIM_NETLIST := $(D512_BUILD)/place/tseq.v
D512_SIM_CASES   := $(filter-out %.sram.sed,$(wildcard tests/cases/d512/sim_*.sed)) \
                    $(filter-out %.sram.sed,$(wildcard tests/cases/sim_*.sed))

d512-sim-cases: d512-source
	@[ -f $(D512_SIM_NETLIST) ] || { echo "d512-sim-cases: missing $(D512_SIM_NETLIST)"; exit 1; }
	$(D512_MAKE) --no-print-directory sim-cases NETLIST=$(D512_SIM_NETLIST) \
		SCAN_CHAINS=$(D512_BUILD)/scan/chains.txt SIM_DIR=$(D512_BUILD)/sim SIM_CASES="$(D512_SIM_CASES)"
