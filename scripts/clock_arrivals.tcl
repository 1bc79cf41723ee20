# =============================================================================
# clock_arrivals.tcl : clock arrival at every register clock pin
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(ARRIVALS_ODB)
set output   $::env(ARRIVALS_OUT)
if { ![file exists $database] } {
  error "no database $database"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The func SDC propagates both clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)

# =============================================================================
# Parasitics
# =============================================================================
# A SPEF is read when one is given. A routed database without one is
# extracted, and a database before routing gets placement estimates.
set spef [expr { [info exists ::env(ARRIVALS_SPEF)] ? $::env(ARRIVALS_SPEF) : "" }]
if { $spef != "" } {
  if { ![file exists $spef] } {
    error "no SPEF $spef"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif { [grt::have_detailed_route [ord::get_db_block]] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted from the routed wires"
} else {
  # Clock wires as the clock tree step estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# =============================================================================
# Sinks
# =============================================================================
set to_ps [expr { [sta::unit_scale time] * 1e12 }]
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells -hierarchical *] {
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
      if { [lsearch -exact $sinks $pin] < 0 } {
        lappend sinks $pin
      }
    }
  }
}

# =============================================================================
# Registers on port paths
# =============================================================================
source [file join [file dirname [info script]] port_registers.tcl]

set registers [dict create]
foreach pin $sinks {
  dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set port_side [port_registers $registers]

# =============================================================================
# Arrivals
# =============================================================================
set handle [open $output w]
puts $handle "# parasitics $parasitics"
puts $handle "# clock\tpin\tkind\tlate_ps\tearly_ps\tport"
foreach pin $sinks {
  set inst [$pin instance]
  set kind [expr { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "flop" }]
  set clocks [get_property $pin clocks]
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  set clock_name [expr { [llength $names] ? [join [lsort $names] ","] : "none" }]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late  [expr { $late == "" ? "none" : [format %.2f [expr { $late * $to_ps }]] }]
  set early [expr { $early == "" ? "none" : [format %.2f [expr { $early * $to_ps }]] }]
  set name [[sta::sta_to_db_inst $inst] getName]
  set port [expr { [dict exists $port_side $name] ? [dict get $port_side $name] : "-" }]
  puts $handle "$clock_name\t[get_full_name $pin]\t$kind\t$late\t$early\t$port"
}
close $handle
puts "clock_arrivals: [llength $sinks] sinks written to $output ($parasitics)"
