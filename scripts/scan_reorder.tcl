# =============================================================================
# scan_reorder.tcl : scan chains reordered along the built clock tree
# =============================================================================

namespace eval scan_reorder {
  variable core_chains    15
  variable register_chain 15
  variable chain_count    16
  variable scan_master    {^SDF([HL])x\d_ASAP7_}
  variable tree_master    {^(BUF|HB|INV|CLKBUF)\w*_ASAP7_}
  variable buffer_master  {^(BUF|HB)\w*_ASAP7_}
  variable link_cell      BUFx2_ASAP7_75t_L
  variable link_reach     25.0
  variable domains        {clk reg_clk}
}

# =============================================================================
# Scan flops
# =============================================================================
# Clock pin arrivals come from the built tree, the early ones, since only
# hold is at stake on a shift path.
proc scan_reorder::collect { block } {
  variable scan_master
  variable flop
  variable domains
  array unset flop

  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![regexp $scan_master [[$inst getMaster] getName] -> edge] } {
      continue
    }
    set name [$inst getName]
    if { $edge ne "H" } {
      error "scan_reorder: $name is a falling-edge scan flop"
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if { [llength $clocks] != 1 || [lsearch -exact $domains [lindex $clocks 0]] < 0 } {
      error "scan_reorder: $name is clocked by {$clocks}"
    }
    set arrival [get_property $pin arrival_min_rise]
    if { $arrival eq "" } {
      error "scan_reorder: no clock arrival at $name/CLK"
    }
    set flop($name) [list $inst [lindex $clocks 0] $arrival {*}[centre $inst]]
  }

  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $scan_master [[$inst getMaster] getName]] } {
      incr count
      if { ![info exists flop([$inst getName])] } {
        error "scan_reorder: [$inst getName] has no clocked CLK pin"
      }
    }
  }
  if { $count == 0 || $count != [array size flop] } {
    error "scan_reorder: $count scan flops in the block, [array size flop] found by timing"
  }
}

# =============================================================================
# Synchronisers
# =============================================================================
# A scanned synchroniser is a register named stage1 and the one other scan
# flop under the same instance. Its first stage leads straight into its
# second, because a chain that leaves a first stage for anything else fails
# the crossing check.
proc scan_reorder::synchronisers {} {
  variable flop
  variable second
  array unset second
  set members [dict create]
  foreach name [array names flop] {
    dict lappend members [string range $name 0 [string last "/" $name]] $name
  }
  foreach name [array names flop] {
    if { ![regexp {^(.+/)stage1\$} $name -> path] } {
      continue
    }
    set others [lsearch -all -inline -exact -not [dict get $members $path] $name]
    if { [llength $others] != 1 } {
      error "scan_reorder: synchroniser $path has scan flops $name {$others}"
    }
    set partner [lindex $others 0]
    if { [lindex $flop($name) 1] ne [lindex $flop($partner) 1] } {
      error "scan_reorder: synchroniser $path spans two clock domains"
    }
    set second($name) $partner
  }
}

# =============================================================================
# Chains in the netlist
# =============================================================================
# Each chain runs from scan_in_buffer_N through SI and QN to
# scan_out_buffer_N, so the netlist itself is the reference.
proc scan_reorder::output_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "scan_reorder: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Scan loads behind a net, also through the buffers that repair put in
proc scan_reorder::scan_loads { net tail_input } {
  variable buffer_master
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list $inst $net]
      } elseif { [$iterm getId] == [$tail_input getId] } {
        lappend found [list "" $net]
      } elseif { [regexp $buffer_master [[$inst getMaster] getName]] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc scan_reorder::trace { block index } {
  variable head_net
  set head [$block findInst "scan_in_buffer_$index"]
  set tail [$block findInst "scan_out_buffer_$index"]
  if { $head eq "NULL" || $tail eq "NULL" } {
    error "scan_reorder: chain $index has lost a port buffer"
  }
  set tail_input [$tail findITerm A]
  set net [output_net $head Y]
  set chain {}
  set seen [dict create]
  while { 1 } {
    set found [scan_loads $net $tail_input]
    if { [llength $found] != 1 } {
      error "scan_reorder: chain $index has [llength $found] scan loads behind net [$net getName]"
    }
    lassign [lindex $found 0] inst at
    if { $inst eq "" } {
      return $chain
    }
    set name [$inst getName]
    if { [dict exists $seen $name] } {
      error "scan_reorder: chain $index loops at $name"
    }
    if { [llength $chain] == 0 } {
      set head_net($index) $at
    }
    dict set seen $name 1
    lappend chain $name
    set net [output_net $inst QN]
  }
}

# =============================================================================
# Order along the clock tree
# =============================================================================
# Flops are taken leaf by leaf in a depth-first walk of the tree. Sibling
# leaves go in falling order of early arrival, so that a link between two
# leaves mostly launches later than it captures. Larger branches follow
# each other by distance instead, because a long link loads the QN net of a
# flop whose logic it also drives. Within a leaf the path runs to the nearest
# flop next.
proc scan_reorder::walk { net depth } {
  variable tree_master
  variable flop
  variable walked
  if { $depth > 64 } {
    error "scan_reorder: clock tree deeper than 64 nets at [$net getName]"
  }

  set own {}
  set branches {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [info exists flop($name)] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend own $name
      dict set walked $name 1
      continue
    }
    if { ![regexp $tree_master [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set branch [walk [$output getNet] [expr { $depth + 1 }]]
    if { [lindex $branch 0] > 0 } {
      lappend branches $branch
    }
  }

  # Own flops as one more branch
  if { [llength $own] > 0 } {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach name $own {
      lassign [lrange $flop($name) 2 4] arrival flop_x flop_y
      set sum [expr { $sum + $arrival }]
      set x [expr { $x + $flop_x / [llength $own] }]
      set y [expr { $y + $flop_y / [llength $own] }]
    }
    lappend branches [list [llength $own] $sum [list $own] [list $x $y] [list $x $y]]
  }

  set branches [lsort -decreasing -command scan_reorder::by_mean $branches]
  set single 1
  foreach branch $branches {
    if { [llength [lindex $branch 2]] > 1 } {
      set single 0
    }
  }
  if { !$single } {
    set branches [chain_branches $branches]
  }

  set count 0
  set sum 0.0
  set leaves {}
  foreach branch $branches {
    incr count [lindex $branch 0]
    set sum [expr { $sum + [lindex $branch 1] }]
    lappend leaves {*}[lindex $branch 2]
  }
  return [list $count $sum $leaves [lindex $branches 0 3] [lindex $branches end 4]]
}

# Latest branch first, then each time the branch that starts nearest to
# where the last one ended
proc scan_reorder::chain_branches { branches } {
  set order [list [lindex $branches 0]]
  set rest [lrange $branches 1 end]
  while { [llength $rest] > 0 } {
    set end [lindex $order end 4]
    set best 0
    set best_distance -1
    set index 0
    foreach branch $rest {
      set gap [distance $end [lindex $branch 3]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend order [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  return $order
}

proc scan_reorder::by_mean { a b } {
  set mean_a [expr { [lindex $a 1] / [lindex $a 0] }]
  set mean_b [expr { [lindex $b 1] / [lindex $b 0] }]
  return [expr { $mean_a < $mean_b ? -1 : ($mean_a > $mean_b ? 1 : 0) }]
}

proc scan_reorder::nearest_path { names x y } {
  variable flop
  set path {}
  while { [llength $names] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach name $names {
      set distance [expr { abs([lindex $flop($name) 3] - $x) + abs([lindex $flop($name) 4] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set name [lindex $names $best]
    set names [lreplace $names $best $best]
    lappend path $name
    set x [lindex $flop($name) 3]
    set y [lindex $flop($name) 4]
  }
  return $path
}

# Units of the walk for one clock port: single flops, and synchronisers as
# first and second stage together.
proc scan_reorder::units { block port } {
  variable flop
  variable second
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "scan_reorder: no clock port $port"
  }
  lassign [walk [$bterm getNet] 0] count sum leaves

  set seconds [dict create]
  foreach name [array names second] {
    dict set seconds $second($name) 1
  }
  set units {}
  set x 0.0
  set y 0.0
  foreach leaf $leaves {
    set names {}
    foreach name $leaf {
      if { ![dict exists $seconds $name] } {
        lappend names $name
      }
    }
    foreach name [nearest_path $names $x $y] {
      if { [info exists second($name)] } {
        lappend units [list $name $second($name)]
      } else {
        lappend units [list $name]
      }
      set x [lindex $flop($name) 3]
      set y [lindex $flop($name) 4]
    }
  }
  return $units
}

# =============================================================================
# Chains
# =============================================================================
# The core's units are cut into chains of L or L+1 flops. A synchroniser is
# never cut, so it can push one chain to L+1 early.
proc scan_reorder::cut { units count } {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set length [expr { $total / $count }]
  set longer [expr { $total - $length * $count }]

  set chains {}
  set chain {}
  foreach unit $units {
    set target [expr { $longer > 0 ? $length + 1 : $length }]
    if { [llength $chains] < $count - 1 && [llength $chain] + [llength $unit] > $target
         && [llength $chain] >= $length } {
      if { [llength $chain] > $length } {
        incr longer -1
      }
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$unit
  }
  lappend chains $chain
  return $chains
}

# =============================================================================
# Rules
# =============================================================================
proc scan_reorder::check { chains } {
  variable flop
  variable second
  variable core_chains
  variable register_chain
  variable chain_count

  if { [llength $chains] != $chain_count } {
    error "scan_reorder: [llength $chains] chains, not $chain_count"
  }
  set seen [dict create]
  set core_lengths {}
  set index 0
  foreach chain $chains {
    if { [llength $chain] == 0 } {
      error "scan_reorder: chain $index is empty"
    }
    set domain [expr { $index == $register_chain ? "reg_clk" : "clk" }]
    set previous ""
    foreach name $chain {
      if { ![info exists flop($name)] } {
        error "scan_reorder: chain $index holds $name, not a scan flop"
      }
      if { [dict exists $seen $name] } {
        error "scan_reorder: $name in chains [dict get $seen $name] and $index"
      }
      dict set seen $name $index
      if { [lindex $flop($name) 1] ne $domain } {
        error "scan_reorder: chain $index holds $name of [lindex $flop($name) 1]"
      }
      if { $previous ne "" && [info exists second($previous)] && $second($previous) ne $name } {
        error "scan_reorder: chain $index leaves first stage $previous for $name"
      }
      set previous $name
    }
    if { [info exists second($previous)] } {
      error "scan_reorder: chain $index ends on first stage $previous"
    }
    if { $index < $core_chains } {
      lappend core_lengths [llength $chain]
    }
    incr index
  }
  if { [dict size $seen] != [array size flop] } {
    error "scan_reorder: [dict size $seen] of [array size flop] scan flops in the chains"
  }
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if { $longest - $shortest > 1 } {
    error "scan_reorder: core chains of $shortest to $longest flops"
  }
}

# =============================================================================
# Netlist
# =============================================================================
# The chain enters at the end of its input port's buffer path. Buffers that
# repair put between two old neighbours drive nothing afterwards and are
# taken out.
#
# A link longer than link_reach, and every link to an output port, gets a
# buffer beside its launching flop, because that flop's QN net also drives
# logic. Without these buffers a trial on run r10's database lost up to
# 98 ps of setup slack on functional paths.
proc scan_reorder::isolate { block master inst } {
  variable links
  set index [llength $links]
  while { [$block findInst "scan_link_buffer_$index"] ne "NULL" || [$block findNet "scan_link_$index"] ne "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "scan_link_buffer_$index"]
  set net [odb::dbNet_create $block "scan_link_$index"]
  [$buffer findITerm A] connect [output_net $inst QN]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend links [$net getName]
  return $net
}

proc scan_reorder::connect { block chains } {
  variable flop
  variable head_net
  variable buffer_master
  variable link_cell
  variable link_reach
  variable links
  set master [[$block getDataBase] findMaster $link_cell]
  if { $master eq "NULL" } {
    error "scan_reorder: no master $link_cell"
  }
  set links {}

  set left [dict create]
  foreach name [array names flop] {
    set iterm [[lindex $flop($name) 0] findITerm SI]
    dict set left [[$iterm getNet] getId] [$iterm getNet]
    $iterm disconnect
  }
  set index 0
  foreach chain $chains {
    set net $head_net($index)
    set previous ""
    foreach name $chain {
      set inst [lindex $flop($name) 0]
      if { $previous ne "" && [distance [lrange $flop($previous) 3 4] [lrange $flop($name) 3 4]] > $link_reach } {
        set net [isolate $block $master [lindex $flop($previous) 0]]
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      set previous $name
    }
    set tail_input [[$block findInst "scan_out_buffer_$index"] findITerm A]
    dict set left [[$tail_input getNet] getId] [$tail_input getNet]
    $tail_input disconnect
    $tail_input connect [isolate $block $master [lindex $flop($previous) 0]]
    incr index
  }

  # Idle buffers
  set removed 0
  set pending [dict values $left]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$net getBTermCount] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" || [regexp {^scan_(in|out)_buffer_\d+$} [$driver getName]]
         || ![regexp $buffer_master [[$driver getMaster] getName]] } {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "NULL" } {
      lappend pending $input
    }
  }
  return $removed
}

# =============================================================================
# Figures
# =============================================================================
# Wire is the Manhattan length between cell centres, port ends included.
proc scan_reorder::centre { inst } {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc scan_reorder::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_reorder::figures { block index chain } {
  variable flop
  set points [list [centre [$block findInst "scan_in_buffer_$index"]]]
  set leaves 0
  set previous ""
  foreach name $chain {
    lappend points [lrange $flop($name) 3 4]
    set leaf [[[[lindex $flop($name) 0] findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr leaves
    }
    set previous $leaf
  }
  lappend points [centre [$block findInst "scan_out_buffer_$index"]]

  set wire 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set wire [expr { $wire + [distance $a $b] }]
  }
  set ports [expr { [distance [lindex $points 0] [lindex $points 1]]
                    + [distance [lindex $points end-1] [lindex $points end]] }]
  return [list [llength $chain] $leaves $wire $ports]
}

proc scan_reorder::summary { block chains label } {
  set total_leaves 0
  set total_wire 0.0
  set port_wire 0.0
  set index 0
  foreach chain $chains {
    lassign [figures $block $index $chain] length leaves wire ports
    incr total_leaves $leaves
    set total_wire [expr { $total_wire + $wire }]
    set port_wire [expr { $port_wire + $ports }]
    incr index
  }
  puts [format "scan_reorder: %-6s %6d leaf changes  %8.0f um of wire  %6.0f um at the ports" \
          $label $total_leaves $total_wire $port_wire]
}

# =============================================================================
# Reorder
# =============================================================================
proc scan_reorder::run { block map } {
  variable flop
  variable chain_count
  variable core_chains
  variable walked

  collect $block
  synchronisers

  set before {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    lappend before [trace $block $index]
  }
  check $before

  set walked [dict create]
  set chains [cut [units $block clk] $core_chains]
  lappend chains [concat {*}[units $block reg_clk]]
  if { [dict size $walked] != [array size flop] } {
    error "scan_reorder: the clock tree reaches [dict size $walked] of [array size flop] scan flops"
  }
  check $chains

  set removed [connect $block $chains]
  set after {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    set traced [trace $block $index]
    if { $traced ne [lindex $chains $index] } {
      error "scan_reorder: chain $index in the netlist differs from its order"
    }
    lappend after $traced
  }

  # Map
  set handle [open $map w]
  puts $handle "# chain position instance"
  set index 0
  foreach chain $after {
    set position 0
    foreach name $chain {
      puts $handle "$index $position [string map {\\ {}} $name]"
      incr position
    }
    incr index
  }
  close $handle

  # Report
  puts [format "%5s  %-7s  %6s  %6s  %8s  %7s  %s" chain domain length leaves "wire um" "port um" "first, last"]
  set index 0
  foreach chain $after {
    lassign [figures $block $index $chain] length leaves wire ports
    puts [format "%5d  %-7s  %6d  %6d  %8.0f  %7.0f  %s, %s" $index [lindex $flop([lindex $chain 0]) 1] \
            $length $leaves $wire $ports [lindex $chain 0] [lindex $chain end]]
    incr index
  }
  summary $block $before before
  summary $block $after after
  puts "scan_reorder: $removed idle buffers taken out, [llength $scan_reorder::links] link buffers put in"
  puts "scan_reorder: [array size flop] flops in $chain_count chains, map in $map"
}

# =============================================================================
# Scan wires
# =============================================================================
# The wires from the input ports and the buffered links carry scan data
# alone. They are repaired for slew and load here, as the placement stage
# repairs the stitched chains. rsz::repair_net_cmd is the per-net step of
# repair_design, used so that no other net is touched. It takes the net, a
# wire length limit and the slew and load margins in percent. The margins
# are wide, since routing read these wires up to 1.6 times their estimate
# in run r10 and a scan wire has no functional timing to lose.
proc scan_reorder::repair_wires {} {
  variable head_net
  variable links
  set names $links
  foreach index [array names head_net] {
    lappend names [$head_net($index) getName]
  }
  estimate_parasitics -placement
  foreach name $names {
    set nets [get_nets -quiet $name]
    if { [llength $nets] != 1 } {
      error "scan_reorder: no single net $name for timing"
    }
    rsz::repair_net_cmd [lindex $nets 0] 0 $::env(SCAN_SLEW_MARGIN) $::env(SCAN_SLEW_MARGIN)
  }
  puts "scan_reorder: [llength $names] scan wires repaired"
}

if { [info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) } {
  scan_reorder::run [ord::get_db_block] $::env(RESULTS_DIR)/scan_chains.txt
  scan_reorder::repair_wires
  estimate_parasitics -placement
} else {
  puts "scan_reorder: off, chains kept in placement order"
}
