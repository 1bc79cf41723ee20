# =============================================================================
# tb.mk : benches of the ECO revision
# =============================================================================

ECO_BENCH_WORK  := $(ROOT)/build/eco/bench
ECO_ARB_SEEDS   ?= 1 2 3
ECO_BENCH_TESTS ?= eco_cold_miss eco_conflict eco_error eco_reset_core eco_reset_reg eco_refresh workload

# Lists from the copy's design.json, read when a recipe runs, after eco-src
# has written it
eco_design = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print(" ".join($(1)))')

.PHONY: eco-bench eco-bench-top

# =============================================================================
# Arbiter and fill queue
# =============================================================================
eco-bench: eco-src
	rm -rf $(ECO_BENCH_WORK)/arb && mkdir -p $(ECO_BENCH_WORK)/arb
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module tb_eco_arb \
	  -Mdir $(ECO_BENCH_WORK)/arb/obj -o bench $(ROOT)/eco/tb/tb_eco_arb.sv \
	  $(ECO_SRC)/rtl/mc_bank_arb.sv $(ECO_SRC)/rtl/mc_fill_q.sv \
	  > $(ECO_BENCH_WORK)/arb/build.log 2>&1 || { tail -20 $(ECO_BENCH_WORK)/arb/build.log; exit 1; }
	for seed in $(ECO_ARB_SEEDS); do \
	  log=$(ECO_BENCH_WORK)/arb/seed$$seed.log; \
	  $(ECO_BENCH_WORK)/arb/obj/bench +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "tb_eco_arb +seed=$$seed: $${verdict:-no verdict}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || { grep '^ERROR' $$log | head -10; exit 1; }; \
	done

# =============================================================================
# Top-level bench with the patched sources
# =============================================================================
# The ECO runs are not among the twelve that sign-off takes from design.json,
# so they run here, with the workload for its figure. Verilator's closing
# lines (led by "- ") are skipped for the verdict.
eco-bench-top: eco-src
	rm -rf $(ECO_BENCH_WORK)/top && mkdir -p $(ECO_BENCH_WORK)/top
	cd $(ROOT) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module $(call eco_design,[d["bench"]["top"]]) -Mdir $(ECO_BENCH_WORK)/top/obj -o bench \
	  $(call eco_design,d["files"]) $(ECO_SRC)/tb/models/fakeram_256x64.sv \
	  $(ECO_SRC)/tb/models/fakeram_256x128.sv $(call eco_design,d["bench"]["files"]) \
	  > $(ECO_BENCH_WORK)/top/build.log 2>&1 || { tail -20 $(ECO_BENCH_WORK)/top/build.log; exit 1; }
	status=0; \
	for test in $(ECO_BENCH_TESTS); do \
	  log=$(ECO_BENCH_WORK)/top/$$test.log; \
	  (cd $(ROOT) && $(ECO_BENCH_WORK)/top/obj/bench +test=$$test +period_ns=0.84175) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  echo "+test=$$test: $$verdict $$(grep -h '^FIGURE compound16_cycles' $$log)"; \
	  grep -q 'BENCH FAIL' $$log && status=1; \
	  test "$$verdict" = "BENCH PASS" || status=1; \
	done; \
	exit $$status
