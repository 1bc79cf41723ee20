# =============================================================================
# meco_timing.tcl : setup and hold through the rewired spares
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MECO_TIMING_ODB)

# Extracted parasitics where the layout has them. The estimate on the base
# revision takes placement parasitics for every net, new ones included.
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(MECO_TIMING_SPEF)] && $::env(MECO_TIMING_SPEF) ne "" } {
  read_spef -corner WC $::env(MECO_TIMING_SPEF)
  read_spef -corner BC $::env(MECO_TIMING_SPEF)
  set parasitics "extracted, [file tail $::env(MECO_TIMING_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_FUNC_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Rewired spares
# =============================================================================
set handle [open $::env(MECO_SPARES)]
set spares {}
while { [gets $handle line] >= 0 } {
  if { [string index $line 0] ne "#" && [llength $line] >= 2 } {
    lappend spares [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if { [llength $spares] == 0 } {
  error "meco_timing: no spares listed in $::env(MECO_SPARES)"
}

set report $::env(MECO_TIMING_REPORT)
set handle [open $report w]
puts $handle "Worst slack through each rewired spare's output, func mode, setup at SS and hold at the worse of SS and FF"
puts $handle "database [file normalize $::env(MECO_TIMING_ODB)], parasitics $parasitics"
puts $handle ""
puts $handle [format "%-24s  %-16s  %9s  %9s" spare signal "setup ps" "hold ps"]
set worst_setup 1e9
set worst_hold 1e9
foreach {name signal} $spares {
  set output [get_pins -quiet -filter "direction == output" $name/*]
  if { [llength $output] != 1 } {
    close $handle
    error "meco_timing: $name has [llength $output] outputs"
  }
  # Worst slack of any path through the pin, over the loaded corners, in
  # the SDC's unit (ps)
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  if { $setup eq "INF" || $hold eq "INF" || $setup eq "" || $hold eq "" } {
    puts $handle [format "%-24s  %-16s  %9s  %9s  %s" $name $signal - - "no timed path"]
    continue
  }
  set worst_setup [expr { min($worst_setup, $setup) }]
  set worst_hold [expr { min($worst_hold, $hold) }]
  puts $handle [format "%-24s  %-16s  %9.1f  %9.1f" $name $signal $setup $hold]
}
puts $handle ""
puts $handle [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
close $handle

# The two paths named by the plan, in full
foreach {name signal} $spares {
  if { $signal in {fill_first_n fill_first_d force_n} } {
    set handle [open $report a]
    puts $handle "\n=== $signal ($name)"
    close $handle
    report_checks -path_delay max -through [get_pins -filter "direction == output" $name/*] \
      -fields {slew capacitance fanout} -digits 1 >> $report
  }
}
puts [exec cat $report]
