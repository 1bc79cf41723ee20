# =============================================================================
# flow.mk : metal-only revision on the ECO revision's final layout
# =============================================================================

# The patch rewires spare cells of the ECO revision's final database. Only
# the rewired nets are routed, in a session of their own read from DEF,
# where every other net is held as special wiring. Their wires are then
# copied into the edited database, which is reported and streamed as the
# meco variant. No cell is added, moved or resized, and there is no repair
# and no refill.
MECO_RESULTS := $(FLOW_WORK)/results/asap7/sumbing_mc/meco
MECO_REPORTS := $(FLOW_WORK)/reports/asap7/sumbing_mc/meco
MECO_LOGS    := $(FLOW_WORK)/logs/asap7/sumbing_mc/meco
MECO_CORES   ?= 4

# The routes first take the layers up to the highest one that the rewired
# nets' old wires used, since those masks change in any case, and go up to
# M7 only in the last three of ten attempts. On run r16 a first try on M2 to
# M4 alone stretched the fill count's top bit to 22.7 fF and lost 157 ps.
# Each attempt's markers, from the router or from the check of the spliced
# database, feed the next: a short on a spare's pin under a held wire
# (run r17) takes another spare of that kind and starts again from the
# edit, and any other marker becomes an obstruction on its layer. The next
# attempt then routes only the rewired nets in the markers, on the spliced
# database, where the others keep their routes, since a full route again
# brought new markers elsewhere. The last spliced database is spliced once
# more into the edited one, so that the record compares with the ECO
# revision. The router of the routing session does not weigh corner
# spacing against special wiring, so such markers show only in the check
# (run r16: 20 at sign-off). Letting the router move a held net instead
# made it route that net again from nothing, and it found no path for one
# in the rotation band (DRT-0255).

MECO_STAMPS := $(FLOW_WORK)/stamps/meco
MECO_KEY    := $(shell $(KEY) --after $(ECO_KEY) \
  $(sort $(wildcard $(ROOT)/eco/meco/rtl/*.patch)) eco/meco/meco.mk eco/meco/flow.mk \
  eco/meco/flow/meco_edit.py eco/meco/flow/meco_route.py eco/meco/flow/meco_splice.py \
  eco/meco/flow/meco_check.py eco/meco/flow/meco_markers.py \
  eco/meco/flow/meco_timing.tcl eco/flow/eco_compare.py)
$(if $(wildcard $(MECO_RESULTS)/6_final.gds),,$(shell rm -f $(MECO_STAMPS)/layout.*))

MECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=meco \
  NUM_CORES=$(MECO_CORES) SDC_FILE=$(FLOW_SDC)
meco_run = $(MECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' run RUN_SCRIPT=$(ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: meco meco-synth meco-layout meco-check meco-estimate

meco: meco-src
	for file in 6_final.odb 5_route.sdc 6_1_fill.sdc scan_chains.txt; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "meco: no ECO result $(ECO_RESULTS)/$$file, run make eco first"; exit 1; }; \
	done
	if [[ -f $(MECO_STAMPS)/layout.$(MECO_KEY) ]]; then \
	  echo "meco: layout up to date (key $(MECO_KEY))"; \
	else \
	  rm -f $(MECO_STAMPS)/layout.* && \
	  $(MAKE) --no-print-directory meco-synth meco-layout && \
	  mkdir -p $(MECO_STAMPS) && touch $(MECO_STAMPS)/layout.$(MECO_KEY); \
	fi
	$(MAKE) --no-print-directory meco-check

# Synthesis of the patched RTL, the netlist that equivalence compares with
meco-synth:
	$(call stage_time,meco synthesis start)
	mkdir -p $(MECO_REPORTS)
	$(MECO_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  VERILOG_FILES="$$(ls $(MECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth
	$(call stage_time,meco synthesis end)

# =============================================================================
# Edit, route, splice
# =============================================================================
meco-layout:
	$(call stage_time,meco edit and route start)
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	: > $(MECO_RESULTS)/meco_avoid.txt
	: > $(MECO_RESULTS)/meco_blocks.txt
	: > $(MECO_RESULTS)/meco_seen.txt
	clean=""; \
	full=1; \
	for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	  avoided=$$(wc -l < $(MECO_RESULTS)/meco_avoid.txt); \
	  if (( full )); then \
	    (cd $(ROOT)/eco/meco/flow && $(OPENROAD_PY) meco_edit.py $(ECO_RESULTS)/6_final.odb \
	      $(MECO_RESULTS)/6_meco_edit.odb --def $(MECO_RESULTS)/6_meco_edit.def \
	      --nets $(MECO_RESULTS)/meco_nets.txt --spares $(MECO_REPORTS)/meco_spares.txt \
	      --avoid $(MECO_RESULTS)/meco_avoid.txt 2>&1 | tee $(MECO_LOGS)/6_meco_edit_$$attempt.log) || exit 1; \
	    def=$(MECO_RESULTS)/6_meco_edit.def; nets=$(MECO_RESULTS)/meco_nets.txt; from=$(MECO_RESULTS)/6_meco_edit.odb; \
	    used=""; \
	  else \
	    def=$(MECO_RESULTS)/6_meco_next.def; nets=$(MECO_RESULTS)/meco_again.txt; from=$(MECO_RESULTS)/6_meco_spliced.odb; \
	  fi; \
	  layers=M2-$$(cat $(MECO_RESULTS)/meco_nets.txt.top); \
	  if (( attempt > 7 )); then layers=M2-M7; fi; \
	  stem=6_meco_route_$$attempt; \
	  echo "meco-layout: attempt $$attempt on $$layers, $$(wc -l < $$nets) nets, $$(wc -l < $(MECO_RESULTS)/meco_blocks.txt) obstructions, avoiding $$avoided spares"; \
	  MECO_DEF=$$def MECO_NETS=$$nets \
	    MECO_ROUTED=$(MECO_RESULTS)/$$stem.odb MECO_DRC=$(MECO_REPORTS)/$$stem.drc.rpt MECO_LAYERS=$$layers \
	    MECO_BLOCKS=$(MECO_RESULTS)/meco_blocks.txt MECO_AVOID=$(MECO_RESULTS)/meco_avoid.txt \
	    MECO_SEEN=$(MECO_RESULTS)/meco_seen.txt \
	    $(call meco_run,eco/meco/flow/meco_route.py,$$stem); \
	  if ! grep -q "meco_route: 0 router markers, 0 rewired nets without a wire" $(MECO_LOGS)/$$stem.log; then \
	    if (( $$(wc -l < $(MECO_RESULTS)/meco_avoid.txt) > avoided )); then full=1; fi; \
	    continue; \
	  fi; \
	  used="$$used $$stem"; \
	  (cd $(ROOT)/eco/meco/flow && $(OPENROAD_PY) meco_splice.py $$from \
	    $(MECO_RESULTS)/$$stem.odb $(MECO_RESULTS)/6_meco_spliced.odb --nets $$nets \
	    --record $(MECO_REPORTS)/6_meco_splice_$$attempt.txt 2>&1 | tee $(MECO_LOGS)/6_meco_splice_$$attempt.log) || exit 1; \
	  MECO_SPLICED=$(MECO_RESULTS)/6_meco_spliced.odb MECO_NETS=$(MECO_RESULTS)/meco_nets.txt \
	    MECO_CHECK=$(MECO_REPORTS)/6_meco_check_$$attempt.rpt MECO_AGAIN=$(MECO_RESULTS)/meco_again.txt \
	    MECO_NEXT_DEF=$(MECO_RESULTS)/6_meco_next.def MECO_SEEN=$(MECO_RESULTS)/meco_seen.txt \
	    MECO_BLOCKS=$(MECO_RESULTS)/meco_blocks.txt MECO_AVOID=$(MECO_RESULTS)/meco_avoid.txt \
	    $(call meco_run,eco/meco/flow/meco_check.py,6_meco_check_$$attempt) || exit 1; \
	  if grep -q "meco_check: .* rewired nets checked, 0 markers on them" $(MECO_LOGS)/6_meco_check_$$attempt.log; then \
	    clean=$$attempt; break; \
	  fi; \
	  full=0; \
	  if (( $$(wc -l < $(MECO_RESULTS)/meco_avoid.txt) > avoided )); then full=1; fi; \
	done; \
	test -n "$$clean" || { echo "meco-layout: no attempt routed the nets clean"; exit 1; }; \
	cp $(MECO_REPORTS)/6_meco_check_$$clean.rpt $(MECO_REPORTS)/meco_check.rpt; \
	for stem in $$used; do cat $(MECO_LOGS)/$$stem.log; done > $(MECO_LOGS)/5_2_meco_route.log; \
	for stem in $$used; do cat $(MECO_REPORTS)/$$stem.drc.rpt; done > $(MECO_REPORTS)/5_route_meco_drc.rpt
	cd $(ROOT)/eco/meco/flow && $(OPENROAD_PY) meco_splice.py $(MECO_RESULTS)/6_meco_edit.odb \
	  $(MECO_RESULTS)/6_meco_spliced.odb $(MECO_RESULTS)/6_1_fill.odb --nets $(MECO_RESULTS)/meco_nets.txt \
	  --record $(MECO_REPORTS)/meco_masks.txt 2>&1 | tee $(MECO_LOGS)/6_meco_splice.log
	cp $(ECO_RESULTS)/5_route.sdc $(MECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(MECO_RESULTS)/scan_chains.txt
	$(MECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report
	$(MECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds
	MECO_TIMING_ODB=$(MECO_RESULTS)/6_final.odb MECO_TIMING_SPEF=$(MECO_RESULTS)/6_final.spef \
	  MECO_SPARES=$(MECO_REPORTS)/meco_spares.txt MECO_TIMING_REPORT=$(MECO_REPORTS)/meco_timing.rpt \
	  $(call meco_run,eco/meco/flow/meco_timing.tcl,6_meco_timing)
	$(call stage_time,meco edit and route end)

# =============================================================================
# Checks of the stage
# =============================================================================
# With the bit held at 0 the revision must equal the ECO revision, so its
# layout netlist is compared with the ECO revision's over random states at
# every register and output but the bit's own flop. Sign-off's equiv and
# rtl checks judge it with the bit free against the patched RTL.
meco-check:
	: > $(MECO_RESULTS)/meco_rename.txt
	$(PYTHON) eco/flow/eco_compare.py $(ECO_RESULTS)/6_final.v $(MECO_RESULTS)/6_final.v --layout-gold \
	  --patch $(MECO_RESULTS)/meco_rename.txt --hold spare_bank_arb_flop --work $(ROOT)/build/meco/compare \
	  2>&1 | tee $(MECO_REPORTS)/meco_compare.txt
	$(MAKE) --no-print-directory scan-sim FLOW_VARIANT=meco

# =============================================================================
# Estimate on the base revision
# =============================================================================
# The bit's register paths, with the spare flop beside mc_bank_arb, on the
# base revision's repaired database and placement parasitics.
meco-estimate:
	mkdir -p $(REPORTS)
	cd $(ROOT)/eco/meco/flow && $(OPENROAD_PY) meco_edit.py $(RESULTS)/5_route.odb \
	  $(RESULTS)/5_meco_estimate.odb --part registers \
	  --nets $(REPORTS)/meco_estimate_nets.txt --spares $(REPORTS)/meco_estimate_spares.txt \
	  2>&1 | tee $(LOGS)/5_meco_estimate.log
	MECO_TIMING_ODB=$(RESULTS)/5_meco_estimate.odb MECO_TIMING_SPEF= \
	  MECO_SPARES=$(REPORTS)/meco_estimate_spares.txt MECO_TIMING_REPORT=$(REPORTS)/meco_estimate.rpt \
	  $(call orfs_run,eco/meco/flow/meco_timing.tcl,5_meco_estimate_timing)
