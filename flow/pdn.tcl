# =============================================================================
# pdn.tcl : rails, M8/M9 mesh and macro straps
# =============================================================================

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# VDD and VSS straps alternate every 2.5 um, so that every macro (16.72 um
# wide) lies under straps of each net and each rail meets a stack of its
# net every 5 um. One-cut stacks at a 10 um pitch raised the flow's mean
# drop on run r11's placement from 3.9 to 9.0 mV; at 5 um it read 3.6 mV.
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 1.9 -pitch 5.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}

# The rails reach M9 by via stacks alone, so M3 to M8 carry no supply strap
# over the rows. An M8 strap there would run along the rails and cut every
# rail of the other net beneath it off from M9.
# Each stack is one cut wide. A stack as wide as the strap blocked 10 to 16
# signal tracks of M3, M5 and M7 under every strap, and its 0.48 um M5
# pads broke the deck's width rule. One cut a layer adds about 80 ohm a
# stack, which the closer strap pitch above makes up for.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1

# =============================================================================
# Macro grid
# =============================================================================
# M5 straps inside each outline cross its M4 supply pins, and M8 straps
# over the macro carry them to the M9 mesh. Only R0 and MY are used, so one
# grid serves every macro.
define_pdn_grid -name macro -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macro -layer M8 -width 0.6 -spacing 3.4 -pitch 10.0 -offset 2.0

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.114 0.114}

# A closer cut pitch between M8 and M9 breaks the GDS wire check.
add_pdn_connect -grid macro -layers {M8 M9} -cut_pitch 0.114
