# =============================================================================
# views_flat.tcl : flat timing of the netlist view, one corner
# =============================================================================

set views  $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set name   $::env(VIEWS_NAME)

source $::env(PLATFORM_TCL)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $views/sumbing_mc.v
link_design sumbing_mc

set ::clock_tree_built 0
read_sdc $views/sumbing_mc_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/sumbing_mc_$name.spef

# =============================================================================
# Conditions of the model
# =============================================================================
# write_timing_model sets derates aside and launches each input alone at
# time 0 on the default arrival clock. Here every input is launched so at
# once, and paths are told apart by their start.
unset_timing_derate
sta::set_use_default_arrival_clock 1
set inputs [lsort -command { apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }} } \
  [all_inputs -no_clocks]]
unset_input_delay $inputs
set_input_delay 0 $inputs

file mkdir $views/check
set report [open $views/check/flat_$name.txt w]
set lines 0
set edge_name { ^ rise v fall }

proc emit { args } {
  global report lines
  puts $report [join $args " "]
  incr lines
}

# The search's own values are in seconds and farads.
proc ps { value } {
  return [format %.3f [expr { $value * 1e12 }]]
}

proc clock_port { clock } {
  return [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
}

emit corner $name

# =============================================================================
# Setup and hold from each input
# =============================================================================
set limit 2000
foreach port $inputs {
  set port_name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side \
        -group_path_count $limit -endpoint_path_count 1]
      if { [llength $ends] >= $limit } {
        error "$port_name: $limit path ends or more"
      }
      set worst [dict create]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if { [[$end pin] is_top_level_port] || $edge == "NULL" } {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if { $side == "max" } {
          set value [expr { $arrival - $latency + [$end margin] }]
        } else {
          set value [expr { $latency - $arrival + [$end margin] }]
        }
        set clock [get_name [$edge clock]]
        set key "[clock_port $clock] [dict get $edge_name [$edge transition]]"
        if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
          dict set worst $key $value
        }
      }
      set check [expr { $side == "max" ? "setup" : "hold" }]
      dict for {key value} $worst {
        emit $check $port_name $rf {*}$key [ps $value]
      }
    }
  }
}

# =============================================================================
# Clock to output and input to output
# =============================================================================
# Once with the SDC's loads, as the top sees the block, and once with none,
# the load at which the model's tables are exact.
set outputs [lsort -command { apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }} } \
  [all_outputs]]

proc output_arcs { outputs suffix } {
  global edge_name
  foreach port $outputs {
    set port_name [get_full_name $port]
    set load [expr { ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15 }]
    emit load$suffix $port_name [format %.4f $load]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100 \
        -endpoint_path_count 100]
      if { [llength $ends] >= 100 } {
        error "$port_name: 100 paths or more"
      }
      set worst [dict create]
      foreach end $ends {
        set start [[$end path] start_path]
        set arrival [$end data_arrival_time]
        if { [[$start pin] is_top_level_port] } {
          set key "combinational$suffix [get_full_name [$start pin]] $port_name $rf"
        } else {
          if { ![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$start tag] -> clock mark] } {
            error "$port_name: no launching clock in [$start tag]"
          }
          set clock_rf [dict get $edge_name $mark]
          set arrival [expr { $arrival - [[sta::find_clock $clock] time $clock_rf] }]
          set key "clock_to_output$suffix $port_name $rf [clock_port $clock] $clock_rf"
        }
        if { ![dict exists $worst $key] || $arrival > [dict get $worst $key] } {
          dict set worst $key $arrival
        }
      }
      dict for {key value} $worst {
        emit $key [ps $value]
      }
    }
  }
}

output_arcs $outputs ""

# OpenSTA keeps each net's reduced parasitics, so a changed load counts only
# once the SPEF is read again.
set_load 0 $outputs
read_spef $views/sumbing_mc_$name.spef
output_arcs $outputs _unloaded

emit end $lines
close $report
