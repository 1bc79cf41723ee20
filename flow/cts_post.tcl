# =============================================================================
# cts_post.tcl : SRAM taps, clock rule, port budgets and repair
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# Flops left on the tree above the leaves
# =============================================================================
# The tree builder can hang a flop on a net that drives leaf buffers. On run
# r16 one such flop north of the banks sat 93 um of wire from its BUFx16f
# south of them, with 83 ps of clock slew at TT against 60. A flop on a net
# that also drives clock buffers, farther than this from its driver, joins
# the nearest leaf net that drives flops alone, if that leaf's buffer is
# nearer.
set far_flop_um 20.0
set dbu [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flop_leaves {}
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match "*DF*" [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match "BUF*" [$master getName]]} {
      incr buffers
    }
  }
  if {[llength $flops] > 0 && $buffers == 0} {
    lappend flop_leaves $net
  } elseif {[llength $flops] > 0} {
    lassign [$driver getLocation] dx dy
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] fx fy
      if {abs($fx - $dx) + abs($fy - $dy) > $far_flop_um * $dbu} {
        lappend stray $iterm
      }
    }
  }
}
set moved 0
foreach iterm $stray {
  lassign [[$iterm getInst] getLocation] fx fy
  lassign [[net_driver [$iterm getNet]] getLocation] dx dy
  set best ""
  set best_distance [expr { abs($dx - $fx) + abs($dy - $fy) }]
  foreach leaf $flop_leaves {
    lassign [[net_driver $leaf] getLocation] lx ly
    set distance [expr { abs($lx - $fx) + abs($ly - $fy) }]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  puts [format "cts_post: %s from %s to %s, %.1f um from its driver" \
    [[$iterm getInst] getName] $from [$best getName] [expr { double($best_distance) / $dbu }]]
  incr moved
}
puts "cts_post: $moved of [llength $stray] far flops moved from nets above the leaves"

# =============================================================================
# Leaf nets of the register tree
# =============================================================================
# A leaf net is a clock net driven by a tree buffer that reaches flop clock
# pins. Each SRAM clock pin joins the nearest leaf of its own clock, so that
# it sees the flops' arrival and not a tree of its own.
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isCore] && [string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    set box [[$driver getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  dict set leaves [$net getName] [list $x $y $flops]
}
if {[dict size $leaves] == 0} {
  error "cts_post: no leaf nets found"
}
puts "cts_post: [dict size $leaves] leaf nets"

# Clock port at the root of a net, traced up through the tree's buffers
proc root_port { net } {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "cts_post: clock net [$net getName] has no driver"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "cts_post: tree cell [[$driver getInst] getName] has no input net"
    }
    set net [$input getNet]
  }
}

foreach leaf [dict keys $leaves] {
  dict lappend leaves $leaf [root_port [$block findNet $leaf]]
}

# =============================================================================
# SRAM taps
# =============================================================================
# Each SRAM clock pin gets a BUFx24 beside the nearest leaf buffer of its
# clock, on that leaf's parent net, so that it arrives with the leaf's flops.
# The 25 fF pin put about 50 ps on a BUFx8 leaf, and about 80 ps on the
# parent net where two facing banks shared one.
set sram_tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_net
  set root [root_port [$block findNet $root_net]]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    error "cts_post: no pin shape for $inst_name/clk"
  }

  # Nearest leaf of the same root clock
  set best ""
  set best_distance 0
  foreach leaf [dict keys $leaves] {
    lassign [dict get $leaves $leaf] lx ly flops leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr { abs($lx - $px) + abs($ly - $py) }]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf of $root_net found for $inst_name"
  }

  # Sibling buffer on the leaf's parent net
  set leaf_driver ""
  foreach leaf_iterm [[$block findNet $best] getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_tap_master "clkbuf_sram_$tap_index"]
  set tap_net [odb::dbNet_create $block "clknet_sram_$tap_index"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  lassign [$leaf_driver getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  dict set leaves [$tap_net getName] [list $bx $by 0 $root]
  puts [format "cts_post: %-48s on %-24s beside %s" $inst_name [$tap_net getName] [$leaf_driver getName]]
  incr tap_index
}

# =============================================================================
# Clock rule on the trunk and the H-tree
# =============================================================================
# Every clock net above the leaves gets double spacing. The leaf nets keep
# the default rule, so that they reach the flop pins on M1.
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_2s -net [$net getName]
  incr ruled
}
puts "cts_post: clock_2s on $ruled nets above the leaves"

# =============================================================================
# Port budgets on the built tree
# =============================================================================
# The port delays count from the mean arrival at the registers, which exists
# only now. The SDC is read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================
source [file join [file dirname [info script]] .. scripts scan_reorder.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
