# =============================================================================
# pdn_post.tcl : M8 landing pads of the core grid's via stacks
# =============================================================================

# A one-cut stack leaves an M8 pad 40 nm tall, which the grid generator
# stretches to 188 nm for the minimum area. The deck asks 60 nm of an M8
# shape shorter than 400 nm, so each such pad is widened to 60 nm about
# its centre. M8 carries no signal, so the pads take no routing track.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m8    [$tech findLayer M8]
set dbu   [$tech getDbUnitsPerMicron]
set side  [expr {round(0.060 * $dbu)}]
set short [expr {round(0.400 * $dbu)}]
set added 0

proc pdn_post_merge {pads key shape} {
  if {[dict exists $pads $key]} {
    lassign [dict get $pads $key] x1 y1 x2 y2
    lassign $shape a b c d
    set shape [list [expr {min($x1, $a)}] [expr {min($y1, $b)}] [expr {max($x2, $c)}] [expr {max($y2, $d)}]]
  }
  dict set pads $key $shape
  return $pads
}

foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Pads keyed by their centre: via shapes and the short patches beside them
  set pads [dict create]
  set wires [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m8} {
            set pads [pdn_post_merge $pads "$x $y" [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
            dict set wires "$x $y" $swire
          }
        }
      } elseif {[$sbox getTechLayer] eq $m8 && [$sbox getDX] < $short && [$sbox getDY] < $short} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set pads [pdn_post_merge $pads "$x $y" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
  }

  # Widen the short, narrow pads
  dict for {key shape} $pads {
    if {![dict exists $wires $key]} {
      continue
    }
    lassign $shape x1 y1 x2 y2
    if {$x2 - $x1 >= $short || $y2 - $y1 >= $short} {
      continue
    }
    if {$x2 - $x1 >= $side && $y2 - $y1 >= $side} {
      continue
    }
    lassign $key cx cy
    set half [expr {$side / 2}]
    set x1 [expr {min($x1, $cx - $half)}]
    set x2 [expr {max($x2, $cx + $half)}]
    set y1 [expr {min($y1, $cy - $half)}]
    set y2 [expr {max($y2, $cy + $half)}]
    odb::dbSBox_create [dict get $wires $key] $m8 $x1 $y1 $x2 $y2 STRIPE
    incr added
  }
}
puts "pdn_post: $added M8 pads widened to [expr {$side / double($dbu)}] um"
