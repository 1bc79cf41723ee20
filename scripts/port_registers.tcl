# =============================================================================
# port_registers.tcl : registers on the budgeted port paths
# =============================================================================

# Paths are traced through the netlist from each budgeted port to the first
# register or macro, forward from inputs and backward from outputs. The
# resets and the test pins carry no port budget, so they are left out.
# The result maps each register's name to in, out or both.
proc port_registers { registers } {
  set unbudgeted {rst_n reg_rst_n scan_en test_mode}
  set block [ord::get_db_block]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set input_nets {}
  set output_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || [lsearch -exact $unbudgeted [$bterm getName]] >= 0 } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" && [lsearch -exact $clock_ports [$bterm getName]] < 0 } {
      lappend input_nets $net
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      lappend output_nets $net
    }
  }

  set port_side [dict create]
  foreach name [trace_registers $input_nets 1 $registers] {
    dict set port_side $name in
  }
  foreach name [trace_registers $output_nets 0 $registers] {
    dict set port_side $name [expr { [dict exists $port_side $name] ? "both" : "out" }]
  }
  return $port_side
}

proc trace_registers { nets forward registers } {
  set found [dict create]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $registers [$inst getName]] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if { $next_net == "NULL" || [$next_net getSigType] != "SIGNAL" } {
          continue
        }
        if { $forward ? [$next isOutputSignal] : [$next isInputSignal] } {
          lappend nets $next_net
        }
      }
    }
  }
  return [dict keys $found]
}
