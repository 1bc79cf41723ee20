# =============================================================================
# route_swap.tcl : threshold-voltage swaps onto the routed database
# =============================================================================

set swap_in   [expr { [info exists ::env(SWAP_IN)] ? $::env(SWAP_IN) : "5_2_route_drt.odb" }]
set swap_out  [expr { [info exists ::env(SWAP_OUT)] ? $::env(SWAP_OUT) : "5_2_route_swapped.odb" }]
set swap_list [expr { [info exists ::env(SWAP_LIST)] ? $::env(SWAP_LIST) : "5_4_route_swaps.txt" }]
read_db $::env(RESULTS_DIR)/$swap_in
set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/$swap_list]
set swaps 0
foreach line [split [read $handle] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "route_swap: cannot apply '$line'"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle

# Every signal net keeps its wire.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    error "route_swap: net [$net getName] has no wire"
  }
}
puts "route_swap: $swaps swaps applied"
write_db $::env(RESULTS_DIR)/$swap_out
