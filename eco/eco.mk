# =============================================================================
# eco.mk : patched source copy of the ECO revision
# =============================================================================

ECO_SRC     := $(ROOT)/build/eco/src
ECO_PATCHES  = $(sort $(wildcard $(ROOT)/eco/rtl/*.patch)) $(sort $(wildcard $(ROOT)/eco/tb/*.patch))
ECO_TB_NEW   = $(sort $(wildcard $(ROOT)/eco/tb/*.sv))

.PHONY: eco-src

# The copy is rebuilt on every call, so that a changed patch always takes
# effect. Fuzz is refused and rejected hunks are not kept, so any hunk that
# does not apply exactly stops the target.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "eco-src: $${file#$(ROOT)/}"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC) -i $$file || { echo "eco-src: $${file#$(ROOT)/} does not apply"; exit 1; }; \
	done
	$(if $(ECO_TB_NEW),cp $(ECO_TB_NEW) $(ECO_SRC)/tb/)
	cd $(ROOT) && $(PYTHON) eco/design_json.py --base design.json --copy build/eco/src \
	  --out build/eco/src/design.json

# =============================================================================
# ECO stage on the routed base database
# =============================================================================
# The ECO netlist is synthesized with the base flow's settings and compared
# with the base netlist. The patch goes into the base revision's routed
# database, is routed incrementally, filled and streamed to GDS as the eco
# variant. The base revision is never rebuilt here.
ECO_RESULTS   := $(FLOW_WORK)/results/asap7/sumbing_mc/eco
ECO_REPORTS   := $(FLOW_WORK)/reports/asap7/sumbing_mc/eco
ECO_LOGS      := $(FLOW_WORK)/logs/asap7/sumbing_mc/eco
BASE_RESULTS  := $(FLOW_WORK)/results/asap7/sumbing_mc/base
ECO_BASE_NEED := 1_2_yosys.v 5_1_grt.sdc 5_route.odb 6_final.odb scan_chains.txt
ECO_SCOPE     := u_cache/u_bank_arb
ECO_CORES     ?= 4
ECO_LIMIT     ?= 300

# The layout is keyed like a base stage, on the base revision's final key
# and the ECO's own inputs, so that it is made again only when one changes.
ECO_STAMPS := $(FLOW_WORK)/stamps/eco
ECO_KEY    := $(shell $(KEY) --after $(FINAL_KEY) --section 'Route repair' \
  $(sort $(wildcard $(ROOT)/eco/rtl/*.patch)) eco/eco.mk eco/design_json.py \
  eco/flow/netlist_diff.py eco/flow/eco_route.tcl eco/flow/eco_compare.py eco/flow/eco_timing.tcl \
  flow/route_extract.tcl flow/route_repair.tcl flow/route_swap.tcl flow/route_attempts.tcl)
$(if $(wildcard $(ECO_RESULTS)/6_final.gds),,$(shell rm -f $(ECO_STAMPS)/layout.*))

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) SDC_FILE=$(FLOW_SDC)
eco_run = $(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco eco-synth eco-route eco-final eco-check

eco: eco-src
	for file in $(ECO_BASE_NEED); do \
	  test -s $(BASE_RESULTS)/$$file || { echo "eco: no base result $(BASE_RESULTS)/$$file, run the base flow to make final first"; exit 1; }; \
	done
	if [[ -f $(ECO_STAMPS)/layout.$(ECO_KEY) ]]; then \
	  echo "eco: layout up to date (key $(ECO_KEY))"; \
	else \
	  rm -f $(ECO_STAMPS)/layout.* && \
	  $(MAKE) --no-print-directory eco-synth eco-route eco-final && \
	  mkdir -p $(ECO_STAMPS) && touch $(ECO_STAMPS)/layout.$(ECO_KEY); \
	fi
	$(MAKE) --no-print-directory eco-check

# Synthesis as make synth runs it, on the patched copy
eco-synth:
	$(call stage_time,eco synthesis start)
	mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  VERILOG_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) scripts/unit_cells.py $(ECO_RESULTS)/1_2_yosys.v sumbing_mc | tee $(ECO_REPORTS)/unit_cells.txt
	$(call stage_time,eco synthesis end)

eco-route:
	$(call stage_time,eco patch and route start)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(PYTHON) eco/flow/netlist_diff.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  --scope $(ECO_SCOPE) --work $(ROOT)/build/eco/diff --out $(ECO_RESULTS)/eco_patch.txt 2>&1 | tee $(ECO_LOGS)/5_2_eco_diff.log
	ECO_BASE_ODB=$(BASE_RESULTS)/5_route.odb ECO_PATCH=$(ECO_RESULTS)/eco_patch.txt \
	  ECO_BASE_SCAN_MAP=$(BASE_RESULTS)/scan_chains.txt \
	  $(call eco_run,eco/flow/eco_route.tcl,5_2_eco_route)
	$(PYTHON) eco/flow/eco_compare.py $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/5_2_route.v \
	  --patch $(ECO_RESULTS)/eco_patch.txt --work $(ROOT)/build/eco/compare 2>&1 | tee $(ECO_REPORTS)/eco_compare.txt
	cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=$(ECO_RESULTS)/5_2_route.spef \
	  $(call eco_run,flow/route_extract.tcl,5_4_route_extract)
	REPAIR_ODB=5_2_route.odb REPAIR_SPEF=5_2_route.spef SWAP_LIST=5_4_route_swaps.txt SWAP_THROUGH='eco_*' \
	  $(call eco_run,flow/route_repair.tcl,5_4_route_repair)
	SWAP_IN=5_2_route.odb SWAP_OUT=5_2_route.odb SWAP_LIST=5_4_route_swaps.txt \
	  $(call eco_run,flow/route_swap.tcl,5_4_route_swap)
	$(call stage_time,eco patch and route end)

eco-final:
	$(call stage_time,eco fill and GDS start)
	$(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds
	$(call eco_run,eco/flow/eco_timing.tcl,6_eco_timing)
	$(call stage_time,eco fill and GDS end)

eco-check:
	$(OPENROAD_PY) scripts/check_eco_cells.py $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  --limit $(ECO_LIMIT) --list $(ECO_REPORTS)/eco_cells.txt 2>&1 | tee $(ECO_REPORTS)/check_eco_cells.txt
	$(MAKE) --no-print-directory scan-sim FLOW_VARIANT=eco

# =============================================================================
# ECO benches
# =============================================================================
include $(ROOT)/eco/tb.mk
