# =============================================================================
# eco_timing.tcl : setup of the new grant's paths at SS
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner WC $::env(RESULTS_DIR)/6_final.spef
read_spef -corner BC $::env(RESULTS_DIR)/6_final.spef

# Sign-off's func mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/eco_timing.rpt

# =============================================================================
# Grant logic and its endpoints
# =============================================================================
set eco_outputs [get_pins -quiet -filter "direction == output" eco_*/*]
if { [llength $eco_outputs] == 0 } {
  error "eco_timing: no eco_ cells in the database"
}

proc flop_inputs { pattern } {
  return [get_pins -quiet -filter "name == D" -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" $pattern]]
}

# axi_rready leaves a register behind its reset gate and buffers
set rready_flops {}
set nets [list [[$block findBTerm axi_rready] getNet]]
for { set depth 0 } { $depth < 4 && [llength $rready_flops] == 0 } { incr depth } {
  set inputs {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match "SDF*" [[$inst getMaster] getName]] } {
        lappend rready_flops [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend inputs [$input getNet]
        }
      }
    }
  }
  set nets $inputs
}
if { [llength $rready_flops] == 0 } {
  error "eco_timing: no register found behind axi_rready"
}

set sram_pins {}
foreach pattern {ce_in we_in addr_in*} {
  set sram_pins [concat $sram_pins [get_pins -quiet u_cache/u_window/u_bank*/u_macro/$pattern]]
}

set groups [list \
  "fill queue"   [flop_inputs u_cache/u_fill_q/*] \
  "fill count"   [flop_inputs u_cache/u_fill_q/fill_count*] \
  "axi_rready"   [flop_inputs $rready_flops] \
  "mc_tags"      [flop_inputs u_cache/u_tags/*] \
  "mc_sched"     [flop_inputs u_cache/u_sched/*] \
  "loss count"   [flop_inputs eco_*] \
  "bank pins"    $sram_pins]

# =============================================================================
# Report
# =============================================================================
set handle [open $report w]
puts $handle "ECO grant paths, setup at SS (WC), func mode, extracted parasitics of 6_final"
puts $handle "database [file normalize $::env(RESULTS_DIR)/6_final.odb]"
puts $handle ""
puts $handle [format "%-12s  %9s  %10s  %s" group endpoints "slack ps" "worst endpoint"]
set summary {}
foreach {label endpoints} $groups {
  if { [llength $endpoints] == 0 } {
    close $handle
    error "eco_timing: no endpoints for $label"
  }
  set paths [find_timing_paths -path_delay max -scenes WC -through $eco_outputs -to $endpoints \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $handle [format "%-12s  %9d  %10s  %s" $label [llength $endpoints] "-" "no path through the grant"]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr { 1e12 * [$path slack] }]
  puts $handle [format "%-12s  %9d  %10.1f  %s" $label [llength $endpoints] $slack [get_full_name [$path pin]]]
  lappend summary $label $endpoints
}
close $handle

foreach {label endpoints} $summary {
  set handle [open $report a]
  puts $handle "\n=== $label"
  close $handle
  report_checks -path_delay max -scenes WC -through $eco_outputs -to $endpoints \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
puts [exec cat $report]
