# =============================================================================
# route_repair.tcl : setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The same session checks the database again after the cell changes of
# route_eco.tcl, under other file names.
set repair_odb  [expr { [info exists ::env(REPAIR_ODB)] ? $::env(REPAIR_ODB) : "5_2_route_drt.odb" }]
set repair_spef [expr { [info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : "5_2_route_drt.spef" }]
set swap_list   [expr { [info exists ::env(SWAP_LIST)] ? $::env(SWAP_LIST) : "5_4_route_swaps.txt" }]
read_db $::env(RESULTS_DIR)/$repair_odb

set block [ord::get_db_block]

proc report_slacks { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr { 1e12 * [sta::worst_slack_scene $scene max] }]
    set hold [expr { 1e12 * [sta::worst_slack_scene $scene min] }]
    puts [format "route_repair: %-8s %-3s worst setup %8.1f ps, worst hold %8.1f ps" $label $corner $setup $hold]
  }
  puts [format "route_repair: %-8s setup violations %d, hold violations %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# =============================================================================
# Extracted parasitics and the func constraints
# =============================================================================
# The SPEF comes from a session of its own, because extraction drops the
# router's patches from the database in memory. One extraction serves both
# corners, since the kit has a single rule set. The SDC is read once, after
# the SPEF, so that the port budgets count from the routed tree.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$repair_spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's uncertainty and limits where the flow SDC keeps margins for
# earlier stages
set_clock_uncertainty -hold  8  $sram_clock_pins
set_clock_uncertainty -setup 25 [concat $fill_queue_clock_pins $line_valid_clock_pins]
if { [llength $row_ready_pins] > 0 && [llength $fill_queue_cells] > 0 } {
  unset_path_exceptions -setup -from $fill_queue_cells -to $row_ready_pins
}
set_propagated_clock [all_clocks]
report_slacks before

# The arbitration change of the ECO revision needs 60 ps on these paths.
set arb_pins [get_pins -quiet -hierarchical u_cache/u_bank_arb/*]
if { [llength $arb_pins] > 0 } {
  set arb_path [find_timing_paths -path_delay max -through $arb_pins]
  puts [format "route_repair: before   worst setup through mc_bank_arb %.1f ps" [get_property $arb_path slack]]
}

# =============================================================================
# Setup by threshold voltage
# =============================================================================
# The kit's LVT and SLVT cells share their pin shapes, so a swap between
# them leaves every routed wire valid. Setup is repaired here by such swaps
# alone, and only the list of swaps leaves this session. The resizer's
# swaps remove the wires of the nets they touch, and run only with the
# global router started, so route_swap.tcl applies the list to the routed
# database in a session of its own. The margin covers the difference
# between this extraction and sign-off's.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}

# The ECO revision swaps only cells on paths through its own cells, so that
# the rest of the base revision stays as it was.
if { [info exists ::env(SWAP_THROUGH)] } {
  set through [get_pins -quiet -hierarchical $::env(SWAP_THROUGH)]
  if { [llength $through] == 0 } {
    error "route_repair: no pins match $::env(SWAP_THROUGH)"
  }
  set free [dict create]
  foreach path [find_timing_paths -path_delay max -through $through -slack_max $::env(ROUTE_SETUP_MARGIN) \
    -group_path_count 2000 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if { $inst ne "NULL" && $inst ne "" } {
        dict set free $inst 1
      }
    }
  }
  set held 0
  foreach inst [$block getInsts] {
    if { ![dict exists $free $inst] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "route_repair: [dict size $free] cells on paths through $::env(SWAP_THROUGH) may swap, $held held"
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose
report_slacks swapped

proc footprint { master_name } {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
  return $base
}

if { [llength [$block getInsts]] != [dict size $cells] } {
  error "route_repair: repair added or removed cells"
}
set handle [open $::env(RESULTS_DIR)/$swap_list w]
set swaps 0
foreach inst [$block getInsts] {
  set old [dict get $cells [$inst getName]]
  set new [[$inst getMaster] getName]
  if { $old eq $new } {
    continue
  }
  if { [footprint $old] ne [footprint $new] } {
    error "route_repair: [$inst getName] changed from $old to $new, not a swap of threshold voltage"
  }
  puts $handle "[$inst getName] $new"
  incr swaps
}
close $handle
puts "route_repair: $swaps swaps of threshold voltage"

# =============================================================================
# Port registers on the routed tree
# =============================================================================
# A register on a port path is held within 5% of the period of the clock's
# mean arrival. The tree places scan chain ends and edge registers on any
# leaf, so each one that arrives too far off is reported with the nearby
# leaf of the same clock whose arrival is closest to the mean. Arrivals are
# the late ones at the slow corner, so that offsets read 5% above
# sign-off's.
source [file join [file dirname [info script]] .. scripts port_registers.tcl]

set leaves [dict create]
set leaf_clock [dict create]
set registers [dict create]
set clock_sum [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if { $arrival eq "" || [llength $clocks] != 1 } {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict set registers [$inst getName] [list $iterm $arrival]
  dict lappend leaves [$net getName] $arrival
  dict set leaf_clock [$net getName] $clock
  dict lappend clock_sum $clock $arrival
}

set mean [dict create]
dict for {clock arrivals} $clock_sum {
  dict set mean $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

set leaf_arrival [dict create]
dict for {name arrivals} $leaves {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    continue
  }
  set average [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lassign [$driver getLocation] x y
  dict set leaf_arrival $name [list $average $x $y [dict get $leaf_clock $name]]
}

set tolerance $::env(ROUTE_PORT_SKEW_PS)
set reach [expr { $::env(ROUTE_PORT_LEAF_UM) * [$block getDbUnitsPerMicron] }]
set moved 0
set taken [dict create]
dict for {name side} [port_registers $registers] {
  lassign [dict get $registers $name] iterm arrival
  set net [$iterm getNet]
  set clock [dict get $leaf_clock [$net getName]]
  set clock_mean [dict get $mean $clock]
  if { abs($arrival - $clock_mean) <= $tolerance } {
    continue
  }
  lassign [[$iterm getInst] getLocation] rx ry
  set best ""
  set best_offset [expr { abs($arrival - $clock_mean) }]
  dict for {leaf figures} $leaf_arrival {
    lassign $figures leaf_time lx ly other_clock
    if { $other_clock ne $clock || abs($lx - $rx) + abs($ly - $ry) > $reach } {
      continue
    }
    if { [dict exists $taken $leaf] && [dict get $taken $leaf] >= $::env(ROUTE_PORT_LEAF_ADDS) } {
      continue
    }
    if { abs($leaf_time - $clock_mean) < $best_offset } {
      set best $leaf
      set best_offset [expr { abs($leaf_time - $clock_mean) }]
    }
  }
  if { $best eq "" } {
    puts [format "route_repair: %s at %+.1f ps of the mean, no better leaf within reach" $name [expr { $arrival - $clock_mean }]]
    continue
  }
  puts [format "route_repair: %s (%s) on %s at %+.1f ps, %s at %+.1f ps of the mean" $name $side \
    [$net getName] [expr { $arrival - $clock_mean }] $best [expr { [lindex [dict get $leaf_arrival $best] 0] - $clock_mean }]]
  dict incr taken $best
  incr moved
}
puts "route_repair: $moved port registers over [format %.0f $tolerance] ps of the mean"

