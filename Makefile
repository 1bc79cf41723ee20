# =============================================================================
# Makefile : Sumbing-MC flow, benches and checks
# =============================================================================

ROOT      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PYTHON    ?= python3
NUM_CORES := 8

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# =============================================================================
# Flow settings
# =============================================================================
FLOW_VARIANT ?= base
FLOW_WORK    := $(ROOT)/build/flow
RESULTS      := $(FLOW_WORK)/results/asap7/sumbing_mc/$(FLOW_VARIANT)
REPORTS      := $(FLOW_WORK)/reports/asap7/sumbing_mc/$(FLOW_VARIANT)
LOGS         := $(FLOW_WORK)/logs/asap7/sumbing_mc/$(FLOW_VARIANT)
STAMPS       := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
CONFIG       := $(ROOT)/flow/config.mk

# The flow SDC, the func mode with the test pins free, drives the flow.
FUNC_SDC := $(ROOT)/constraints/sumbing_mc_func.sdc
FLOW_SDC := $(ROOT)/constraints/sumbing_mc_flow.sdc

RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))

# The platform's list is replaced on the command line, where DFFHQx4 (no
# scan twin) joins it. SLVT stays out of synthesis and the floorplan repair.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_DONT_USE := $(DONT_USE) SDF* *_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(FLOW_SDC)

OPENROAD_PY = openroad -python -no_splash -exit

# =============================================================================
# Stage keys
# =============================================================================
# Each stage is keyed on the content of its inputs and the key of the stage
# before it. ORFS's own date checks are bypassed with its do- targets,
# because every checkout gives the sources new dates.
KEY = cd $(ROOT) && $(PYTHON) scripts/stage_key.py --config $(CONFIG)

SYNTH_KEY := $(shell $(KEY) --section Design --section Corners --section Synthesis \
  --text '$(SYNTH_DONT_USE)' $(RTL) $(FUNC_SDC) $(FLOW_SDC))
FLOOR_KEY := $(shell $(KEY) --after $(SYNTH_KEY) --section Floorplan \
  --text '$(SYNTH_DONT_USE)' flow/plan.tcl flow/pre_floorplan.tcl flow/pins.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_post.tcl scripts/scan_swap.py scripts/netlist_tree.py)
GP_KEY    := $(shell $(KEY) --after $(FLOOR_KEY) --section Placement --text '$(DONT_USE)' \
  flow/arb_region.tcl flow/connect.tcl scripts/spares.py scripts/scan_stitch.py)
DP_KEY    := $(shell $(KEY) --after $(GP_KEY) --text '$(DONT_USE)' flow/detail_place.tcl)
CTS_KEY   := $(shell $(KEY) --after $(DP_KEY) --section 'Clock tree' flow/cts_pre.tcl flow/cts_post.tcl \
  scripts/scan_reorder.tcl)
GRT_KEY   := $(shell $(KEY) --after $(CTS_KEY) --section Routing flow/route_pre.tcl)
ROUTE_KEY := $(shell $(KEY) --after $(GRT_KEY))
FIX_KEY   := $(shell $(KEY) --after $(ROUTE_KEY) --section 'Route repair' \
  flow/route_extract.tcl flow/route_repair.tcl flow/route_swap.tcl flow/route_eco.tcl flow/route_attempts.tcl \
  scripts/port_registers.tcl)
FINAL_KEY := $(shell $(KEY) --after $(FIX_KEY) --section Finishing flow/final_pre.tcl)

# Start and end of every stage, for the run record
STAGE_TIMES := $(ROOT)/build/stage_times.txt
stage_time   = @mkdir -p $(ROOT)/build && echo "$$(date -u +%Y-%m-%dT%H:%M:%SZ) $(1)" >> $(STAGE_TIMES)

# A stamp whose database has gone is void.
stamp_valid = $(if $(wildcard $(RESULTS)/$(2)),,$(shell rm -f $(STAMPS)/$(1).*))
$(call stamp_valid,synth,1_synth.odb)
$(call stamp_valid,floorplan,2_floorplan.odb)
$(call stamp_valid,gp,3_3_place_gp.odb)
$(call stamp_valid,dp,3_place.odb)
$(call stamp_valid,cts,4_cts.odb)
$(call stamp_valid,grt,5_1_grt.odb)
$(call stamp_valid,route,5_2_route_drt.odb)
$(call stamp_valid,fix,5_route.odb)
$(call stamp_valid,final,6_final.gds)

# ORFS's environment for the project's own OpenROAD scripts
orfs_run = $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan gp place cts grt route fix final signoff ci-flow check-floorplan check-spares clean-flow model bench-lanes ci

# =============================================================================
# Synthesis
# =============================================================================
synth: $(STAMPS)/synth.$(SYNTH_KEY)

$(STAMPS)/synth.$(SYNTH_KEY):
	$(call stage_time,synth start)
	rm -f $(STAMPS)/synth.*
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/unit_cells.py $(RESULTS)/1_2_yosys.v sumbing_mc | tee $(REPORTS)/unit_cells.txt
	$(call stage_time,synth end)
	mkdir -p $(STAMPS) && touch $@

# =============================================================================
# Floorplan
# =============================================================================
floorplan: $(STAMPS)/floorplan.$(FLOOR_KEY)

$(STAMPS)/floorplan.$(FLOOR_KEY): | $(STAMPS)/synth.$(SYNTH_KEY)
	$(call stage_time,floorplan start)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-2_1_floorplan
	cd $(ROOT)/scripts && $(OPENROAD_PY) scan_swap.py $(RESULTS)/2_1_floorplan.odb \
	  $(RESULTS)/1_2_yosys.v sumbing_mc 2>&1 | tee $(LOGS)/2_1_scan_swap.log
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call stage_time,floorplan end)
	touch $@

# =============================================================================
# Placement
# =============================================================================
gp: $(STAMPS)/gp.$(GP_KEY)

$(STAMPS)/gp.$(GP_KEY): | $(STAMPS)/floorplan.$(FLOOR_KEY)
	$(call stage_time,gp start)
	rm -f $(STAMPS)/gp.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cd $(ROOT)/scripts && $(OPENROAD_PY) spares.py $(RESULTS)/3_3_place_gp.odb \
	  $(RESULTS)/1_2_yosys.v sumbing_mc 2>&1 | tee $(LOGS)/3_3_spares.log
	cd $(ROOT)/scripts && $(OPENROAD_PY) scan_stitch.py $(RESULTS)/3_3_place_gp.odb \
	  $(RESULTS)/1_2_yosys.v sumbing_mc --map $(RESULTS)/scan_chains.txt \
	  --verilog $(RESULTS)/3_3_place_gp.v 2>&1 | tee $(LOGS)/3_3_scan_stitch.log
	REPORT_ODB=3_3_place_gp.odb REPORT_NAME=3_3_place_gp $(call orfs_run,scripts/place_report.tcl,3_3_place_report)
	$(call stage_time,gp end)
	touch $@

place: $(STAMPS)/dp.$(DP_KEY)

$(STAMPS)/dp.$(DP_KEY): | $(STAMPS)/gp.$(GP_KEY)
	$(call stage_time,dp start)
	rm -f $(STAMPS)/dp.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_ODB=3_place.odb REPORT_NAME=3_place PLACE_LEGAL=1 $(call orfs_run,scripts/place_report.tcl,3_5_place_report)
	rm -f $(REPORTS)/3_place.png
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=$(REPORTS)/3_place.png IMAGE_HIGHLIGHT='u_cache/u_bank_arb/*' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/save_image.tcl 2>&1 | tee $(LOGS)/3_5_image.log
	test -s $(REPORTS)/3_place.png
	$(call stage_time,dp end)
	touch $@

# =============================================================================
# Clock tree
# =============================================================================
cts: $(STAMPS)/cts.$(CTS_KEY)

$(STAMPS)/cts.$(CTS_KEY): | $(STAMPS)/dp.$(DP_KEY)
	$(call stage_time,cts start)
	rm -f $(STAMPS)/cts.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-4_1_cts do-4_cts
	$(call stage_time,cts end)
	touch $@

# =============================================================================
# Routing
# =============================================================================
grt: $(STAMPS)/grt.$(GRT_KEY)

$(STAMPS)/grt.$(GRT_KEY): | $(STAMPS)/cts.$(CTS_KEY)
	$(call stage_time,grt start)
	rm -f $(STAMPS)/grt.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt
	$(call stage_time,grt end)
	touch $@

route: $(STAMPS)/route.$(ROUTE_KEY)

$(STAMPS)/route.$(ROUTE_KEY): | $(STAMPS)/grt.$(GRT_KEY)
	$(call stage_time,route start)
	rm -f $(STAMPS)/route.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	$(call stage_time,route end)
	touch $@

# =============================================================================
# Repair on the routed database
# =============================================================================
# Setup is repaired on extracted parasitics by swaps of threshold voltage,
# which keep every wire, and port registers that arrive too far from the
# mean are reported. The routed database is kept as 5_2_route_drt.odb, so
# that this stage can be run again on its own.
fix: $(STAMPS)/fix.$(FIX_KEY)

$(STAMPS)/fix.$(FIX_KEY): | $(STAMPS)/route.$(ROUTE_KEY)
	$(call stage_time,fix start)
	rm -f $(STAMPS)/fix.*
	EXTRACT_ODB=5_2_route_drt.odb EXTRACT_SPEF=$(RESULTS)/5_2_route_drt.spef \
	  $(call orfs_run,flow/route_extract.tcl,5_4_route_extract)
	$(call orfs_run,flow/route_repair.tcl,5_4_route_repair)
	$(call orfs_run,flow/route_swap.tcl,5_4_route_swap)
	$(call orfs_run,flow/route_eco.tcl,5_4_route_eco)
	EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=$(RESULTS)/5_2_route_eco.spef \
	  $(call orfs_run,flow/route_extract.tcl,5_4_route_extract_eco)
	REPAIR_ODB=5_2_route.odb REPAIR_SPEF=5_2_route_eco.spef SWAP_LIST=5_4_route_swaps_eco.txt \
	  $(call orfs_run,flow/route_repair.tcl,5_4_route_repair_eco)
	SWAP_IN=5_2_route.odb SWAP_OUT=5_2_route.odb SWAP_LIST=5_4_route_swaps_eco.txt \
	  $(call orfs_run,flow/route_swap.tcl,5_4_route_swap_eco)
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_time,fix end)
	touch $@

# =============================================================================
# Fill, final report and GDS
# =============================================================================
final: $(STAMPS)/final.$(FINAL_KEY)

$(STAMPS)/final.$(FINAL_KEY): | $(STAMPS)/fix.$(FIX_KEY)
	$(call stage_time,final start)
	rm -f $(STAMPS)/final.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds
	$(call stage_time,final end)
	touch $@

# =============================================================================
# Sign-off
# =============================================================================
# Rebuilds the base revision to GDS from this checkout, then runs the
# signoff command and the project's own checks on each revision: the target
# checks, the scan shift simulation on the final netlist and the four-state
# reset check. The ECO revision is made on the base revision's final layout
# while the base revision is judged, and the metal-only revision on the ECO
# revision's while that is judged. A judge of 7 threads beside two layout
# stages of 4 keeps to the machine's 15 cores. Every check runs to its
# verdict, each lane writes its status, and the target fails if any failed.
# It takes hours and runs outside CI.
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= 7
SIGNOFF_STATUS := $(ROOT)/build/signoff/status

.PHONY: signoff signoff-base signoff-eco signoff-meco lane-eco lane-meco

# The base revision is made first with one job, since the flow's stages
# and ORFS's own steps assume that order. Only the lanes run side by side,
# and each of them calls make with one job again. The layout stages run
# with -S, because the -k of the lanes would otherwise carry on past a
# failed step (run r18 went from a failed ECO route to its fill step).
signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(call stage_time,signoff start)
	$(MAKE) --no-print-directory -j1 final
	$(MAKE) --no-print-directory -k -j 3 signoff-base signoff-eco signoff-meco || true
	$(call stage_time,signoff end)
	status=0; \
	for lane in base eco meco; do \
	  verdict=$$(cat $(SIGNOFF_STATUS)/$$lane 2> /dev/null || echo "not run"); \
	  echo "signoff: $$lane $$verdict"; \
	  test "$$verdict" = "0" || status=1; \
	done; \
	exit $$status

signoff-base: final
	$(call stage_time,base judge start)
	status=0; \
	signoff run signoff/sumbing_mc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sumbing_mc || status=1; \
	$(MAKE) --no-print-directory -j1 own-checks || status=1; \
	$(MAKE) --no-print-directory -j1 scan-sim SCAN_NETLIST=6_final.v || status=1; \
	$(MAKE) --no-print-directory -j1 xcheck || status=1; \
	$(MAKE) --no-print-directory -j1 meco-estimate || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/base
	$(call stage_time,base judge end)

lane-eco: final
	$(call stage_time,eco layout start)
	$(MAKE) --no-print-directory -S -j1 eco || { echo 1 > $(SIGNOFF_STATUS)/eco; exit 1; }
	$(call stage_time,eco layout end)

signoff-eco: lane-eco
	$(call stage_time,eco judge start)
	status=0; \
	signoff run signoff/sumbing_mc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sumbing_mc_eco || status=1; \
	OWN_CHECKS_THREADS=4 $(ROOT)/scripts/own_checks.sh $(ECO_RESULTS) || status=1; \
	XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_WORK=$(ROOT)/build/xcheck/eco $(ROOT)/scripts/xcheck.sh || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/eco
	$(call stage_time,eco judge end)

lane-meco: lane-eco
	$(call stage_time,meco layout start)
	$(MAKE) --no-print-directory -S -j1 meco || { echo 1 > $(SIGNOFF_STATUS)/meco; exit 1; }
	$(call stage_time,meco layout end)

signoff-meco: lane-meco
	$(call stage_time,meco judge start)
	status=0; \
	signoff run signoff/sumbing_mc_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sumbing_mc_meco || status=1; \
	OWN_CHECKS_THREADS=4 $(ROOT)/scripts/own_checks.sh $(MECO_RESULTS) || status=1; \
	XCHECK_RTL=$(MECO_SRC)/rtl XCHECK_WORK=$(ROOT)/build/xcheck/meco $(ROOT)/scripts/xcheck.sh || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/meco
	$(call stage_time,meco judge end)

# =============================================================================
# Own target checks
# =============================================================================
# Verdicts go to own_checks.txt in the run's reports folder.
.PHONY: own-checks

own-checks:
	OWN_CHECKS_THREADS=4 $(ROOT)/scripts/own_checks.sh $(RESULTS)

# =============================================================================
# CI flow: through global placement, with the structural checks
# =============================================================================
ci-flow: gp
	REPORT_ODB=3_3_place_gp.odb CHECK_SDC=$(FUNC_SDC) $(call orfs_run,scripts/ci_checks.tcl,3_3_ci_checks)

CHECK_ODB ?= 3_place.odb

check-floorplan:
	cd $(ROOT)/scripts && $(OPENROAD_PY) check_floorplan.py $(RESULTS)/$(CHECK_ODB) \
	  --synth $(RESULTS)/1_synth.odb --netlist $(RESULTS)/1_2_yosys.v --config $(CONFIG) \
	  2>&1 | tee $(REPORTS)/check_floorplan.txt

# Spare cells on the placed database, and once on a copy with one spare
# input left floating, where the check must fail.
check-spares:
	cd $(ROOT)/scripts && $(OPENROAD_PY) check_spares.py $(RESULTS)/$(CHECK_ODB) \
	  2>&1 | tee $(REPORTS)/check_spares.txt
	grep -q "^CHECK spare_cells PASS" $(REPORTS)/check_spares.txt
	grep -q "^CHECK spare_reach PASS" $(REPORTS)/check_spares.txt
	cd $(ROOT)/scripts && $(OPENROAD_PY) fault_spares.py $(RESULTS)/$(CHECK_ODB) $(RESULTS)/spares_fault.odb
	cd $(ROOT)/scripts && $(OPENROAD_PY) check_spares.py $(RESULTS)/spares_fault.odb \
	  > $(REPORTS)/check_spares_fault.txt 2>&1; cat $(REPORTS)/check_spares_fault.txt
	grep -q "^CHECK spare_cells FAIL .* 1 faults" $(REPORTS)/check_spares_fault.txt

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(STAMPS)

# =============================================================================
# Protocol models
# =============================================================================
model:
	$(MAKE) -C model/murphi

# =============================================================================
# Bench at 5 and 6 lanes
# =============================================================================
# Each build takes a copy of the top with the LANES default changed. The
# sources and the bench come from design.json, as sign-off builds them, and
# Verilator's own closing lines (led by "- ") are skipped for the verdict.
BENCH_TESTS ?= workload random1 random2 edges refresh large errors reset_core reset_reg regs latency protocol
BENCH_WORK  := $(ROOT)/build/bench
design_list  = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
DESIGN_FILES = $(call design_list,d["files"])
BENCH_FILES  = $(call design_list,d["bench"]["files"])
BENCH_TOP    = $(call design_list,[d["bench"]["top"]])

bench-lanes:
	for lanes in 5 6; do \
	  work=$(BENCH_WORK)/lanes$$lanes; \
	  rm -rf $$work && mkdir -p $$work || exit 1; \
	  sed -E "s/(parameter +int +LANES *= *)[0-9]+/\1$$lanes/" rtl/sumbing_mc.sv > $$work/sumbing_mc.sv; \
	  grep -Eq "parameter +int +LANES *= *$$lanes\b" $$work/sumbing_mc.sv || { echo "LANES not set in the copy"; exit 1; }; \
	  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(NUM_CORES) \
	    --top-module $(BENCH_TOP) -Mdir $$work/obj -o bench \
	    $(filter-out rtl/sumbing_mc.sv,$(DESIGN_FILES)) $$work/sumbing_mc.sv \
	    tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv $(BENCH_FILES) \
	    > $$work/build.log 2>&1 || { tail -20 $$work/build.log; exit 1; }; \
	  for test in $(BENCH_TESTS); do \
	    $$work/obj/bench +test=$$test +period_ns=0.84175 > $$work/$$test.log 2>&1; \
	    verdict=$$(grep -v '^- ' $$work/$$test.log | tail -1); \
	    echo "LANES=$$lanes +test=$$test: $$verdict"; \
	    grep -q "BENCH FAIL" $$work/$$test.log && exit 1; \
	    test "$$verdict" = "BENCH PASS" || exit 1; \
	  done; \
	done

# =============================================================================
# Scan shift simulation
# =============================================================================
# The final netlist by default. After make gp, SCAN_NETLIST=3_3_place_gp.v
# takes the netlist that the stitch writes.
SCAN_NETLIST ?= 6_final.v

.PHONY: scan-sim

scan-sim:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/scan_sim.py --netlist $(RESULTS)/$(SCAN_NETLIST) --map $(RESULTS)/scan_chains.txt \
	  --work $(ROOT)/build/scan-sim/$(FLOW_VARIANT) 2>&1 | tee $(REPORTS)/scan_sim.txt

# =============================================================================
# Four-state reset check under Icarus
# =============================================================================
.PHONY: xcheck

xcheck:
	$(ROOT)/scripts/xcheck.sh

# =============================================================================
# CI
# =============================================================================
# Reports go to build/signoff unless SIGNOFF_OUT names another folder,
# for a run beside someone else's.
SIGNOFF_OUT ?= $(ROOT)/build/signoff

ci:
	signoff run signoff/sumbing_mc.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/sumbing_mc
	$(MAKE) ci-flow
	signoff run signoff/sumbing_mc.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/sumbing_mc.early
	$(MAKE) check-floorplan CHECK_ODB=3_3_place_gp.odb
	$(MAKE) check-spares CHECK_ODB=3_3_place_gp.odb
	$(MAKE) eco-bench
	signoff run signoff/sumbing_mc_eco.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/sumbing_mc_eco
	$(MAKE) meco-bench
	$(MAKE) meco-bench-top
	signoff run signoff/sumbing_mc_meco.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/sumbing_mc_meco
include $(ROOT)/eco/eco.mk
include $(ROOT)/eco/meco/meco.mk
include $(ROOT)/eco/meco/tb.mk
include $(ROOT)/eco/meco/flow.mk
include $(ROOT)/flow/views.mk
