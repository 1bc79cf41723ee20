# =============================================================================
# tb.mk : benches of the metal-only revision
# =============================================================================

MECO_BENCH_WORK   := $(ROOT)/build/meco/bench
MECO_ARB_SEEDS    ?= 1 2 3 4 5 6
MECO_TOGGLE_SEEDS ?= 1 2 3
MECO_SAME_CASE    ?= eco_conflict

# Top-level runs as name:plusargs, the plusargs joined by colons. The ECO
# revision's runs keep fill_first clear.
MECO_BENCH_RUNS ?= eco_conflict:+test=eco_conflict eco_cold_miss:+test=eco_cold_miss workload:+test=workload \
  meco_status:+test=meco_status \
  $(foreach seed,$(MECO_TOGGLE_SEEDS),meco_toggle_$(seed):+test=meco_toggle:+toggle=20:+seed=$(seed))

# Lists from the copy's design.json, read when a recipe runs, after meco-src
# has written it
meco_design = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; d = json.load(open("$(MECO_SRC)/design.json")); print(" ".join($(1)))')
base_design = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

.PHONY: meco-bench meco-bench-top

# =============================================================================
# Arbiter and fill queue
# =============================================================================
meco-bench: meco-src
	rm -rf $(MECO_BENCH_WORK)/arb && mkdir -p $(MECO_BENCH_WORK)/arb
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module tb_eco_arb \
	  -Mdir $(MECO_BENCH_WORK)/arb/obj -o bench $(MECO_SRC)/tb/tb_eco_arb.sv \
	  $(MECO_SRC)/rtl/mc_bank_arb.sv $(MECO_SRC)/rtl/mc_fill_q.sv \
	  > $(MECO_BENCH_WORK)/arb/build.log 2>&1 || { tail -20 $(MECO_BENCH_WORK)/arb/build.log; exit 1; }
	for seed in $(MECO_ARB_SEEDS); do \
	  log=$(MECO_BENCH_WORK)/arb/seed$$seed.log; \
	  $(MECO_BENCH_WORK)/arb/obj/bench +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "tb_eco_arb +seed=$$seed: $${verdict:-no verdict}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || { grep '^ERROR' $$log | head -10; exit 1; }; \
	done

# =============================================================================
# Top-level bench with the patched sources
# =============================================================================
# The same bench is also built on the base revision's sources with BASE_RTL.
# A run of MECO_SAME_CASE with fill_first set must then list the same port
# transfers, cycle for cycle, on both builds, and the run with the bit
# written as 0 must not, so that the case is known to meet conflicts.
# Both builds bind tb_meco_probe, which holds the checks inside the design
# and writes the traces. design.json does not list it, because the sign-off
# bench must use the ports alone. Its verdict follows the bench's and must
# be the last line, apart from Verilator's closing lines (led by "- ").
MECO_PROBE := $(MECO_SRC)/tb/tb_meco_probe.sv

meco-bench-top: meco-src
	rm -rf $(MECO_BENCH_WORK)/top $(MECO_BENCH_WORK)/base
	mkdir -p $(MECO_BENCH_WORK)/top $(MECO_BENCH_WORK)/base
	cd $(ROOT) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --top-module $(call meco_design,[d["bench"]["top"]]) -Mdir $(MECO_BENCH_WORK)/top/obj -o bench \
	  $(call meco_design,d["files"]) $(MECO_SRC)/tb/models/fakeram_256x64.sv \
	  $(MECO_SRC)/tb/models/fakeram_256x128.sv $(call meco_design,d["bench"]["files"]) \
	  $(MECO_PROBE) > $(MECO_BENCH_WORK)/top/build.log 2>&1 || { tail -20 $(MECO_BENCH_WORK)/top/build.log; exit 1; }
	cd $(ROOT) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -DBASE_RTL \
	  --top-module $(call meco_design,[d["bench"]["top"]]) -Mdir $(MECO_BENCH_WORK)/base/obj -o bench \
	  $(call base_design,d["files"]) $(MECO_SRC)/tb/models/fakeram_256x64.sv \
	  $(MECO_SRC)/tb/models/fakeram_256x128.sv $(call meco_design,d["bench"]["files"]) \
	  $(MECO_PROBE) > $(MECO_BENCH_WORK)/base/build.log 2>&1 || { tail -20 $(MECO_BENCH_WORK)/base/build.log; exit 1; }
	status=0; \
	for run in $(MECO_BENCH_RUNS) \
	    $(MECO_SAME_CASE)_first:+test=$(MECO_SAME_CASE):+fill_first=1:+trace=$(MECO_BENCH_WORK)/top/first.trace \
	    $(MECO_SAME_CASE)_clear:+test=$(MECO_SAME_CASE):+fill_first=0:+trace=$(MECO_BENCH_WORK)/top/clear.trace \
	    base_$(MECO_SAME_CASE)_first:+test=$(MECO_SAME_CASE):+fill_first=1:+trace=$(MECO_BENCH_WORK)/base/first.trace; do \
	  name=$${run%%:*}; \
	  args=$${run#*:}; \
	  build=top; \
	  [[ $$name == base_* ]] && build=base; \
	  log=$(MECO_BENCH_WORK)/$$build/$$name.log; \
	  (cd $(ROOT) && $(MECO_BENCH_WORK)/$$build/obj/bench $${args//:/ } +period_ns=0.84175) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  probe=$$(grep -v '^- ' $$log | tail -1); \
	  echo "$$name $${args//:/ }: $${verdict:-no verdict}, $$probe $$(grep -h '^FIGURE compound16_cycles' $$log)"; \
	  grep -q 'BENCH FAIL' $$log && status=1; \
	  test "$$verdict" = "BENCH PASS" || status=1; \
	  test "$$probe" = "PROBE PASS" || status=1; \
	done; \
	if diff $(MECO_BENCH_WORK)/base/first.trace $(MECO_BENCH_WORK)/top/first.trace > $(MECO_BENCH_WORK)/top/first.diff; then \
	  echo "$(MECO_SAME_CASE), fill_first set: $$(wc -l < $(MECO_BENCH_WORK)/top/first.trace) port transfers, as in the base revision"; \
	else \
	  echo "$(MECO_SAME_CASE), fill_first set: port transfers differ from the base revision"; \
	  head -6 $(MECO_BENCH_WORK)/top/first.diff; \
	  status=1; \
	fi; \
	if cmp -s $(MECO_BENCH_WORK)/base/first.trace $(MECO_BENCH_WORK)/top/clear.trace; then \
	  echo "$(MECO_SAME_CASE), fill_first clear: port transfers as in the base revision, so the case meets no conflict that matters"; \
	  status=1; \
	fi; \
	exit $$status
