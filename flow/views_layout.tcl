# =============================================================================
# views_layout.tcl : LEF abstract and parasitics of the final database
# =============================================================================

set views $::env(VIEWS_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

# =============================================================================
# Abstract
# =============================================================================
write_abstract_lef -bloat_occupied_layers $views/sumbing_mc.lef

# =============================================================================
# Parasitics
# =============================================================================
# The kit's extraction rules hold one corner, so the SS and FF files are one
# extraction written under both names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sumbing_mc_SS.spef
file copy -force $views/sumbing_mc_SS.spef $views/sumbing_mc_FF.spef

# Removed from the flow's folder, as the stock final report does
file delete -force sumbing_mc.totCap
