# =============================================================================
# route_eco.tcl : hold and slew repair with new cells on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_swapped.odb

set block [ord::get_db_block]

proc report_slacks { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { 1e12 * [sta::worst_slack_scene $scene max] }]
    set hold [expr { 1e12 * [sta::worst_slack_scene $scene min] }]
    puts [format "route_eco: %-8s %-3s worst setup %8.1f ps, worst hold %8.1f ps" $label $corner $setup $hold]
  }
  puts [format "route_eco: %-8s setup violations %d, hold violations %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# =============================================================================
# Extracted parasitics and constraints
# =============================================================================
# Swaps of threshold voltage keep every pin shape, so the extraction of the
# routed database still holds.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Sign-off's uncertainty and limits where the flow SDC keeps margins for
# earlier stages
set_clock_uncertainty -hold  8  $sram_clock_pins
set_clock_uncertainty -setup 25 [concat $fill_queue_clock_pins $line_valid_clock_pins]
if { [llength $row_ready_pins] > 0 && [llength $fill_queue_cells] > 0 } {
  unset_path_exceptions -setup -from $fill_queue_cells -to $row_ready_pins
}
report_slacks before

# =============================================================================
# Snapshot
# =============================================================================
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set net_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set net_pins [$net getName] [net_pins $net]
  }
}

# =============================================================================
# Repair
# =============================================================================
# Setup was repaired before by swaps that keep every wire. Here only slew,
# load and hold are repaired, which needs new buffers and delay cells. New
# and changed nets take global-route estimates.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin 0 -verbose
report_slacks repaired
foreach corner $::env(CORNERS) {
  puts "route_eco: slew violators at $corner"
  report_check_types -max_slew -violators -corner $corner
}

# =============================================================================
# Legalization of the new cells
# =============================================================================
# Every cell that kept its master and place is locked, so that only new and
# resized cells move. Run r10's first repair padded every unlocked cell,
# swapped ones too, and so moved cells in the dense tag array, where the
# router then left 46 shorts. Only new cells get a site of padding on each
# side here, to leave their routed neighbours' pins an access point.
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] \
               && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded {}
foreach inst $added {
  lappend padded [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
}
if { [llength $padded] > 0 } {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slacks placed

# =============================================================================
# Wires of the changed nets
# =============================================================================
# A net loses its detailed wire when a pin of it was added, removed,
# resized or moved, so that the detailed router takes it again.
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $cells $name] && [dict get $cells $name] eq $now } {
    continue
  }
  if { [dict exists $cells $name] } {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net] } {
    dict set changed $name 1
  }
}

# Signal nets in the markers that detailed routing left are routed again
# as well.
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marked 0
foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $changed $name] } {
    dict set changed $name 1
    incr marked
  }
}
close $handle
puts "route_eco: $marked signal nets in the markers of detailed routing"

set destroyed 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_eco: [llength $added] cells added, $moved changed or moved, [dict size $changed] nets changed, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

set to_route [dict keys $changed]

# =============================================================================
# Detailed routing of the changed nets
# =============================================================================
source [file join [file dirname [info script]] route_attempts.tcl]
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
route_attempts $block $to_route $drc_report $::env(ROUTE_ECO_ATTEMPTS) route_eco
if { ![design_is_routed] } {
  error "route_eco: design has unrouted nets"
}

# Markers against those that detailed routing left before
puts "route_eco: router markers [lindex [marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt] 0] after routing,\
  [lindex [marker_nets $drc_report] 0] after this stage"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
