# =============================================================================
# views.mk : hand-off views of the final database and their read-back
# =============================================================================
#
# make views writes, from the revision's 6_final.odb, into
# build/views/$(FLOW_VARIANT):
#
#   sumbing_mc.gds             6_final.gds
#   sumbing_mc.lef             abstract, signal pins on M4 and M5 at the
#                              die edge, supply pins on M9, every occupied
#                              layer obstructed
#   sumbing_mc_SS.lib          timing model at SS (WC libraries)
#   sumbing_mc_FF.lib          timing model at FF (BC libraries)
#   sumbing_mc.v               6_final.v, without physical-only cells
#   sumbing_mc_SS.spef         one extraction under both corner names,
#   sumbing_mc_FF.spef         because the kit's extraction rules have one
#                              corner
#   sumbing_mc_func.sdc        the func and shift modes
#   sumbing_mc_shift.sdc
#   sumbing_mc_views.sdc       func without drivers, for the models
#
# The read-back compares the LEF's pins (names, directions, layers, shapes
# and die edge) and obstruction layers with the database. At each corner it
# compares the Liberty's clock-to-output, setup, hold and combinational arcs
# with flat timing of the netlist view and its SPEF in OpenSTA, under the
# same SDC. Setup, hold and the output arcs at the block's own load must
# agree to 0.05 ps, and the output arcs at the SDC's loads to 15 ps. Its
# verdicts go to check/check_views.txt.

VIEWS         := $(ROOT)/build/views/$(FLOW_VARIANT)
VIEWS_CORNERS := SS:WC FF:BC

.PHONY: views

views: NUM_CORES = 4
views:
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -s $(RESULTS)/$$file || { echo "views: $(RESULTS)/$$file is missing, run make final first"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/check $(LOGS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/sumbing_mc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/sumbing_mc.v
	cp $(ROOT)/constraints/sumbing_mc_func.sdc $(ROOT)/constraints/sumbing_mc_shift.sdc $(VIEWS)/

# write_timing_model counts an input's driving cell into every arc, and the
# top adds its own driver, so the models are written from the func SDC with
# its set_driving_cell lines dropped. The copy is made here, so that it
# follows every change of the func SDC.
	$(PYTHON) $(ROOT)/scripts/views_sdc.py $(ROOT)/constraints/sumbing_mc_func.sdc $(VIEWS)/sumbing_mc_views.sdc

# Abstract and parasitics
	VIEWS_DIR=$(VIEWS) $(call orfs_run,flow/views_layout.tcl,7_views_layout)

# One session a corner, because with several corners loaded the fast model
# takes the slow corner's clock-to-output.
	for pair in $(VIEWS_CORNERS); do \
	  name=$${pair%%:*}; corner=$${pair##*:}; \
	  VIEWS_DIR=$(VIEWS) VIEWS_NAME=$$name VIEWS_CORNER=$$corner \
	    $(call orfs_run,flow/views_model.tcl,7_views_model_$$name) || exit 1; \
	  test -s $(VIEWS)/sumbing_mc_$$name.lib || exit 1; \
	  VIEWS_DIR=$(VIEWS) VIEWS_NAME=$$name VIEWS_CORNER=$$corner \
	    $(call orfs_run,flow/views_flat.tcl,7_views_flat_$$name) || exit 1; \
	done

# Read-back
	cd $(ROOT)/scripts && $(OPENROAD_PY) check_views.py $(VIEWS) $(RESULTS) 2>&1 \
	  | tee $(VIEWS)/check/check_views.txt
