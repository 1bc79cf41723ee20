# =============================================================================
# views_model.tcl : Liberty timing model of the final database, one corner
# =============================================================================

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set name   $::env(VIEWS_NAME)

source $::env(PLATFORM_TCL)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Port budgets play no part in the model, so they are read as plain clock
# delays and the clocks are propagated here. That spares the SDC its
# search for the mean arrival.
set ::clock_tree_built 0
read_sdc $views/sumbing_mc_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/sumbing_mc_$name.spef

write_timing_model -library_name sumbing_mc_$name -cell_name sumbing_mc $views/sumbing_mc_$name.lib
