# =============================================================================
# eco_route.tcl : arbitration patch on the routed base database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]
set db [ord::get_db]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc um { value } {
  return [expr { $value / double([$::block getDbUnitsPerMicron]) }]
}

# =============================================================================
# Fill out, snapshot
# =============================================================================
remove_fillers

set cells [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set by_name [plain [$inst getName]] $inst
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set net_pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set net_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# =============================================================================
# Patch
# =============================================================================
# Lines of the patch name cells as synthesis does. A kept cell is found in
# the database by that name, and a new cell takes the eco_ name given.
set handle [open $::env(ECO_PATCH)]
set lines [split [read $handle] "\n"]
close $handle

proc db_inst { name } {
  if { ![dict exists $::by_name $name] } {
    error "eco_route: no cell $name in the base database"
  }
  return [dict get $::by_name $name]
}

# Loads of an output of the old arbiter are found through the buffers that
# the flow put behind it. When an output of the new arbiter has exactly
# those loads, its cell drives the old net, so that the buffer tree stays.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc root_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" || ![is_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco_route: buffer chain longer than 64 cells at [$net getName]"
}

proc leaf_loads { net } {
  set loads {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list [plain [$inst getName]] [[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort $loads]
}

set doomed [dict create]
set groups [dict create]
foreach line $lines {
  switch -- [lindex $line 0] {
    remove {
      dict set doomed [lindex $line 1] 1
    }
    connect {
      if { [lindex $line 1] eq "cell" && [lindex $line 4] eq "new" } {
        dict lappend groups [lrange $line 5 6] [lrange $line 2 3]
      }
    }
  }
}
set adopted [dict create]
foreach source [dict keys $groups] {
  set loads [lsort [dict get $groups $source]]
  set roots [dict create]
  foreach load $loads {
    set net [[db_inst [lindex $load 0]] findITerm [lindex $load 1]]
    set net [$net getNet]
    if { $net ne "NULL" } {
      set root [root_net $net]
      dict set roots [$root getName] $root
    }
  }
  if { [dict size $roots] != 1 } {
    continue
  }
  set root [lindex [dict values $roots] 0]
  set driver [net_driver $root]
  if { $driver eq "" || ![dict exists $doomed [plain [$driver getName]]] || [leaf_loads $root] ne $loads } {
    continue
  }
  dict set adopted $source $root
}
puts "eco_route: [dict size $adopted] of [dict size $groups] new outputs take over an old net with its buffers"

# The old arbiter's inputs often sit behind buffers that the flow placed
# for them. A new cell's input joins the net of its source's buffer tree
# that held the most pins of removed cells, so that those buffers keep
# their loads and stay, and the source's other loads see no new wire.
proc removed_pins { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $::doomed [plain [[$iterm getInst] getName]]] } {
      incr count
    }
  }
  return $count
}

proc busiest_net { root } {
  set best $root
  set best_count [removed_pins $root]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_buffer $inst] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net eq "NULL" } {
        continue
      }
      set count [removed_pins $net]
      if { $count > $best_count } {
        set best $net
        set best_count $count
      }
      lappend pending $net
    }
  }
  return $best
}

set reused [dict create]
foreach line $lines {
  if { [lindex $line 0] ne "connect" || [lindex $line 1] ne "new" } {
    continue
  }
  set words [lrange $line 4 end]
  if { [dict exists $reused $words] } {
    continue
  }
  switch -- [lindex $words 0] {
    cell {
      set root [[db_inst [lindex $words 1]] findITerm [lindex $words 2]]
      set root [$root getNet]
    }
    port {
      set root [$block findBTerm [lindex $words 1]]
      set root [expr { $root eq "NULL" ? "NULL" : [$root getNet] }]
    }
    default {
      continue
    }
  }
  if { $root eq "NULL" } {
    continue
  }
  set net [busiest_net $root]
  if { $net ne $root } {
    dict set reused $words $net
    puts "eco_route: loads of $words join [$net getName], behind the buffers of [$root getName]"
  }
}
puts "eco_route: [dict size $reused] sources reach the new cells through their old buffers"

set removed {}
set added [dict create]
set origin [dict create]
set new_nets [dict create]
set touched [dict create]
set missing 0

# Removals
foreach line $lines {
  if { [lindex $line 0] ne "remove" } {
    continue
  }
  set name [lindex $line 1]
  if { ![dict exists $by_name $name] } {
    incr missing
    continue
  }
  set inst [dict get $by_name $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
  lappend removed [$inst getName]
  dict unset by_name $name
  odb::dbInst_destroy $inst
}

# New cells and their output nets
foreach line $lines {
  switch -- [lindex $line 0] {
    add {
      lassign $line - name master_name synth_name
      # Every flop of the base revision became a scan flop at the floorplan.
      if { [regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name - vt] } {
        set master_name SDFHx1_ASAP7_75t_$vt
      }
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        error "eco_route: no master $master_name"
      }
      dict set added $name [odb::dbInst_create $block $master $name]
      dict set origin $name $synth_name
    }
    output {
      lassign $line - name pin
      if { [dict exists $adopted [list $name $pin]] } {
        set net [dict get $adopted [list $name $pin]]
      } else {
        set net [odb::dbNet_create $block "${name}_$pin"]
      }
      [[dict get $added $name] findITerm $pin] connect $net
      dict set new_nets "$name $pin" $net
      dict set touched [$net getName] 1
    }
  }
}

proc source_net { words } {
  if { [dict exists $::reused $words] } {
    return [dict get $::reused $words]
  }
  switch -- [lindex $words 0] {
    port {
      set bterm [$::block findBTerm [lindex $words 1]]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        error "eco_route: no net on port [lindex $words 1]"
      }
      return [$bterm getNet]
    }
    cell {
      set iterm [[db_inst [lindex $words 1]] findITerm [lindex $words 2]]
      if { [$iterm getNet] eq "NULL" } {
        $iterm connect [odb::dbNet_create $::block "eco_[[$iterm getInst] getId]_[lindex $words 2]"]
      }
      return [$iterm getNet]
    }
    new {
      return [dict get $::new_nets [lrange $words 1 2]]
    }
    default {
      error "eco_route: no source for $words"
    }
  }
}

# The patch names a kept cell's pin as synthesis wired it. Repair may have
# swapped the inputs of a commutative cell since: on run r18 the AND2 that
# forms fill_done had fill_valid on A, where synthesis put it on B, and the
# patch moved the last-beat flag instead of the grant. So the pin is taken
# whose net, ahead of its buffers, is the old source that the patch gives.
proc root_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco_route: buffer chain longer than 64 cells at [$net getName]"
}

proc has_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return 1
    }
  }
  return [expr { [$net getBTermCount] > 0 }]
}

# Repair may also have copied the old source's gate (clone<N>), so that the
# pin hangs on the copy: on run r18 an AO21 of mc_fill_q took fill_valid
# from clone11232, a copy of its inverter.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_roots { inst } {
  set roots {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend roots [[root_net [$iterm getNet]] getId]
    }
  }
  return [lsort -integer $roots]
}

proc same_source { net expected } {
  if { [$net getId] == [$expected getId] } {
    return 1
  }
  set copy [driver_of $net]
  set original [driver_of $expected]
  if { $copy eq "" || $original eq "" || ![string match "clone*" [$copy getName]] } {
    return 0
  }
  set roots [input_roots $copy]
  return [expr { [llength $roots] > 0 && $roots eq [input_roots $original] }]
}

proc old_source_pin { inst pin was } {
  if { [lindex $was 0] eq "const" } {
    return $pin
  }
  set candidates [list $pin]
  foreach iterm [$inst getITerms] {
    set other [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $other ne $pin && [$iterm getNet] ne "NULL" } {
      lappend candidates $other
    }
  }
  foreach candidate $candidates {
    set net [[$inst findITerm $candidate] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set root [root_net $net]
    if { $was eq "removed" } {
      set matched [expr { ![has_driver $root] }]
    } else {
      set matched [same_source $root [root_net [source_net $was]]]
    }
    if { $matched } {
      if { $candidate ne $pin } {
        puts "eco_route: [$inst getName] $pin holds another net in the database, so $candidate is reconnected"
      }
      return $candidate
    }
  }
  error "eco_route: no pin of [$inst getName] holds the old source of $pin ($was)"
}

set was [dict create]
foreach line $lines {
  if { [lindex $line 0] eq "was" } {
    dict set was [lrange $line 2 3] [lrange $line 4 end]
  }
}

# Connections
set rewired 0
set clock_pins {}
foreach line $lines {
  switch -- [lindex $line 0] {
    connect {
      lassign $line - kind name pin
      set words [lrange $line 4 end]
      if { $kind eq "cell" && [dict exists $adopted [lrange $words 1 2]] } {
        continue
      }
      if { $kind eq "new" } {
        set inst [dict get $added $name]
      } else {
        set inst [db_inst $name]
        if { ![dict exists $was [list $name $pin]] } {
          error "eco_route: the patch gives no old source for $name $pin"
        }
        set pin [old_source_pin $inst $pin [dict get $was [list $name $pin]]]
        incr rewired
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        error "eco_route: no pin $pin on $name"
      }
      if { $words eq "port clk" } {
        lappend clock_pins $iterm
        continue
      }
      if { [lindex $words 0] eq "const" } {
        error "eco_route: constant input $pin of $name, which this stage does not tie"
      }
      set old [$iterm getNet]
      if { $old ne "NULL" } {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set net [source_net $words]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    port {
      error "eco_route: output port [lindex $line 1] changes its driver, which this stage does not patch"
    }
  }
}
puts "eco_route: [llength $removed] cells removed ($missing absent already), [dict size $added] added,\
  $rewired pins of kept cells reconnected"

# =============================================================================
# Sweep
# =============================================================================
# Buffers and gates that the flow added on the old nets are left without
# loads. Each goes, back through its fan-in, as long as nothing reads it.
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set swept {}
set empty_nets {}
set queue [dict keys $touched]
while { [llength $queue] > 0 } {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || [has_loads $net] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if { [$inst isBlock] || [string match "*DF*" $master] || [dict exists $added [$inst getName]] } {
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]] } {
        set idle 0
      }
    }
    if { !$idle } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal] } {
        lappend queue [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend swept "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  if { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    lappend empty_nets $name
  }
}
puts "eco_route: [llength $swept] cells without loads swept"
foreach entry $swept {
  puts "eco_route: swept $entry"
}

# Every net that the patch touched must have exactly one driver.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || ![has_loads $net] } {
    continue
  }
  set drivers 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    error "eco_route: net $name has $drivers drivers after the patch"
  }
}

# =============================================================================
# First places of the new cells
# =============================================================================
# Each new cell starts at the mean of the cells that it connects to, new
# cells included after the first round. Cells of mc_bank_arb join its group,
# so that detailed placement puts them into the region's free room.
proc pin_mean { inst placed } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || ![dict exists $placed [$cell getName]] } {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set group [$block findGroup mc_bank_arb]
if { $group eq "NULL" } {
  error "eco_route: the base database has no mc_bank_arb group"
}
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set region_centre [list [expr { ([$region_box xMin] + [$region_box xMax]) / 2 }] \
  [expr { ([$region_box yMin] + [$region_box yMax]) / 2 }]]

set placed [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] && [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
foreach round {1 2 3} {
  foreach name [dict keys $added] {
    if { [dict exists $placed $name] } {
      continue
    }
    set inst [dict get $added $name]
    set point [pin_mean $inst $placed]
    if { $point ne {} } {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
}
foreach name [dict keys $added] {
  set inst [dict get $added $name]
  if { ![dict exists $placed $name] } {
    $inst setLocation {*}$region_centre
    $inst setPlacementStatus PLACED
  }
  if { [string match "u_cache/u_bank_arb/*" [dict get $origin $name]] } {
    $group addInst $inst
  }
}

# =============================================================================
# Legalization
# =============================================================================
# Every cell of the base revision is locked, so that only new cells move,
# each with a site of padding on both sides for its neighbours' pin access.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [dict keys $::added]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize

# =============================================================================
# Clock leaves of the new flops
# =============================================================================
# A leaf net is a clock net driven by a tree buffer that reaches flop clock
# pins. Each new flop joins the nearest leaf of clk.
proc root_port { net } {
  while { 1 } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      error "eco_route: clock net [$net getName] has no driver"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getInst] isCore] && [string match "*DF*" [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $driver eq "" || $flops == 0 || [root_port $net] ne "clk" } {
    continue
  }
  dict set leaves [$net getName] [$driver getInst]
}
if { [dict size $leaves] == 0 } {
  error "eco_route: no leaf nets of clk"
}

set new_flops {}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] fx fy
  set best ""
  foreach leaf [dict keys $leaves] {
    lassign [[dict get $leaves $leaf] getLocation] lx ly
    set distance [expr { abs($lx - $fx) + abs($ly - $fy) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [$block findNet $best]
  dict set touched $best 1
  lappend new_flops $inst
  puts [format "eco_route: %s on leaf %s, %.1f um from its driver" [$inst getName] $best [um $best_distance]]
}

# =============================================================================
# Scan chains
# =============================================================================
# Each new flop joins a different core chain, the shortest first, after the
# chain's flop nearest to it. SDFH has only QN, so the chain gains one
# inversion, which the shift simulation takes from the chain's length.
set chains [dict create]
set handle [open $::env(ECO_BASE_SCAN_MAP)]
foreach line [split [read $handle] "\n"] {
  if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
    continue
  }
  lassign $line chain position name
  if { ![dict exists $chains $chain] } {
    dict set chains $chain {}
  }
  if { $position != [llength [dict get $chains $chain]] } {
    error "eco_route: chain $chain position $position out of order in the chain map"
  }
  dict lappend chains $chain $name
}
close $handle
set core_chains {}
foreach chain [lsort -integer [dict keys $chains]] {
  set first [db_inst [lindex [dict get $chains $chain] 0]]
  if { [root_port [[$first findITerm CLK] getNet]] eq "clk" } {
    lappend core_chains $chain
  }
}

proc scan_driver { net } {
  # Driver of a scan input, traced back through hold buffers
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set used {}
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set shortest ""
  foreach chain $core_chains {
    if { [lsearch -exact $used $chain] >= 0 } {
      continue
    }
    set length [llength [dict get $chains $chain]]
    if { $shortest eq "" || $length < $shortest } {
      set shortest $length
    }
  }
  set best ""
  foreach chain $core_chains {
    if { [lsearch -exact $used $chain] >= 0 || [llength [dict get $chains $chain]] != $shortest } {
      continue
    }
    set position 0
    foreach name [dict get $chains $chain] {
      lassign [[db_inst $name] getLocation] x y
      set distance [expr { abs($x - $fx) + abs($y - $fy) }]
      if { $best eq "" || $distance < $best_distance } {
        set best [list $chain $position]
        set best_distance $distance
      }
      incr position
    }
  }
  lassign $best chain position
  lappend used $chain
  set members [dict get $chains $chain]
  set before [db_inst [lindex $members $position]]

  # Scan input of the next stage: the next flop, or the chain's output buffer
  if { $position + 1 < [llength $members] } {
    set next_pin [[db_inst [lindex $members [expr { $position + 1 }]]] findITerm SI]
  } else {
    set next_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  }
  set shift_net [$next_pin getNet]
  if { [scan_driver $shift_net] ne $before } {
    error "eco_route: chain $chain does not run from [$before getName] as the chain map gives"
  }
  [$flop findITerm SI] connect $shift_net
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  $next_pin disconnect
  $next_pin connect [[$flop findITerm QN] getNet]
  foreach iterm [list [$flop findITerm SI] [$flop findITerm QN] [$flop findITerm SE]] {
    dict set touched [[$iterm getNet] getName] 1
  }
  dict set chains $chain [linsert $members [expr { $position + 1 }] [$flop getName]]
  puts [format "eco_route: %s into chain %d after %s, %.1f um away, chain of %d flops now" \
    [$flop getName] $chain [plain [$before getName]] [um $best_distance] [llength [dict get $chains $chain]]]
}

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $handle "$chain $position [plain $name]"
    incr position
  }
}
close $handle

# =============================================================================
# Sizing of the new logic
# =============================================================================
# Synthesis sized the new gates for no wire. Repair may resize them and
# buffer their nets, while every other cell and net is held, so that no
# cell of the base revision changes. Cells that repair adds take the eco_
# prefix as well.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set held_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $added [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set free_nets [dict create]
foreach inst [dict values $added] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}

# A new flop's scan input hangs on the output net of the flop before it in
# the chain, with no delay between them. That net is freed, so that hold
# repair can put a delay cell before the scan input.
foreach inst [dict values $added] {
  set scan_in [$inst findITerm SI]
  if { $scan_in ne "NULL" && [$scan_in getNet] ne "NULL" } {
    dict set free_nets [[$scan_in getNet] getName] 1
  }
}

set held_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
report_worst_slack -max

# A buffer can be put before a load only when the load's cell may be
# touched, so the base cells on the new nets are freed for the slew and
# load repair. That repair resizes drivers alone, which are all new.
set load_cells {}
foreach name [dict keys $free_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![dict exists $added [$inst getName]] && [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend load_cells $inst
    }
  }
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
foreach inst $load_cells {
  $inst setDoNotTouch 1
}

repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence sizeup -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
report_worst_slack -max

# Hold is repaired at the new scan inputs alone. Placement estimates read
# hold on the routed base 30 ps worse than extraction at some endpoints, so
# a repair of every endpoint would chase misses that are not there.
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) * 1e-12 }]
foreach inst [dict values $added] {
  if { [$inst findITerm SI] ne "NULL" } {
    set scan_in [get_pins "[$inst getName]/SI"]
    rsz::repair_hold_pin $scan_in 0.0 $hold_margin 0 0.2 10
    puts [format "eco_route: hold slack at %s/SI %.1f ps on estimates" [$inst getName] \
      [get_property $scan_in slack_min]]
  }
}
report_check_types -max_slew -max_capacitance -violators
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] || [dict exists $added $name] } {
    continue
  }
  set new_name "eco_[regsub -all {[^A-Za-z0-9]+} [plain $name] _]"
  $inst rename $new_name
  dict set added $new_name $inst
  dict set origin $new_name repair
  puts "eco_route: repair added $new_name ([[$inst getMaster] getName])"
}

legalize
estimate_parasitics -placement
report_worst_slack -max

foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  lassign [$inst getLocation] x y
  puts [format "eco_route: %-48s %-22s at %7.2f %7.2f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}

# =============================================================================
# Wires of the changed nets
# =============================================================================
# A net loses its detailed wire when a pin of it was added, removed or
# moved, so that the detailed router takes it again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $cells $name] && [dict get $cells $name] eq $now } {
    continue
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
set destroyed 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: [dict size $changed] nets changed, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco_route: incremental global route of [dict size $changed] nets done"

# Nets left without pins go only now, because the incremental global
# router still holds the nets it was told of and stopped on a destroyed one.
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

set to_route [dict keys $changed]

# =============================================================================
# Detailed routing of the changed nets
# =============================================================================
source [file join [file dirname [info script]] .. .. flow route_attempts.tcl]
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
route_attempts $block $to_route $drc_report $::env(ROUTE_ECO_ATTEMPTS) eco_route
if { ![design_is_routed] } {
  error "eco_route: design has unrouted nets"
}
puts "eco_route: router markers [lindex [marker_nets $drc_report] 0] after this stage"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_verilog $::env(RESULTS_DIR)/5_2_route.v
