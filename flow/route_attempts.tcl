# =============================================================================
# route_attempts.tcl : incremental detailed routing with retries
# =============================================================================

proc marker_nets { path } {
  if { ![file exists $path] } {
    error "route_attempts: no marker report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $names]]
}

# Type, layer and box of each marker, without the objects
proc marker_boxes { path } {
  set handle [open $path]
  set boxes {}
  set type {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {violation type: (.*)$} $line - found] } {
      set type [string trim $found]
    } elseif { [regexp {bbox = (.*) on Layer (\S+)} $line - box layer] } {
      lappend boxes "$type $layer [string trim $box]"
    }
  }
  close $handle
  return [lsort $boxes]
}

proc clear_wires { block names } {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The router can stop with DRT-1231 on a pin that no edit touched. That
# pin's net joins the nets to route, and every one of them loses the wire
# that the stopped attempt left, because a retry on top of those part
# routes kept 59 markers through 60 iterations (run r13). Markers left
# after a finished attempt have their nets routed again in the same way.
proc route_attempts { block nets drc_report attempts label } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if { $failed } {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if { $attempt >= $attempts || [llength $pins] == 0 } {
        error "$label: detailed routing failed: $message"
      }
      foreach {- pin} $pins {
        set split [string last / $pin]
        set name [string range $pin 0 [expr { $split - 1 }]]
        set inst [$block findInst $name]
        if { $inst eq "NULL" } {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if { $inst eq "NULL" } {
          error "$label: no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
        lappend nets [$net getName]
        puts "$label: attempt $attempt, no access to $pin, net [$net getName] routed again"
      }
    } else {
      lassign [marker_nets $drc_report] markers marked
      if { $markers == 0 } {
        return
      }
      if { $attempt >= $attempts } {
        puts "$label: $markers router markers left after $attempt attempts"
        return
      }
      # Run r15's repair stage ended three attempts on the same 59 markers.
      set boxes [marker_boxes $drc_report]
      if { [info exists last_boxes] && $boxes eq $last_boxes } {
        puts "$label: attempt $attempt left the same $markers markers as attempt [expr { $attempt - 1 }], no further attempt"
        return
      }
      set last_boxes $boxes
      puts "$label: attempt $attempt, $markers router markers on [llength $marked] nets, routed again"
      set nets [concat $nets $marked]
    }
    set nets [lsort -unique $nets]
    puts "$label: [clear_wires $block $nets] wires removed for attempt [expr { $attempt + 1 }]"
  }
}
