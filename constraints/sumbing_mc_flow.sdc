# ============================================================================
# sumbing_mc_flow.sdc : flow constraints, func mode with test pins free
# ============================================================================

# The flow copies this file into its results folder, so the func SDC is
# found through the flow's environment and not beside this file.
source $::env(PROJECT_FUNC_SDC)

# ============================================================================
# Test pins
# ============================================================================
# Placement and repair must buffer the scan enable and fix hold on the
# chains, so the flow leaves both test pins free instead of holding them
# constant. Sign-off holds them in each mode. They reach flops of both
# clocks, so they are bounded by a plain delay of one core period and not
# by an input delay on either clock.
set test_in [get_ports {scan_en test_mode}]
unset_case_analysis $test_in
set_max_delay $clk_period -from $test_in
set_min_delay 0           -from $test_in

# ============================================================================
# Flow margins
# ============================================================================
# Global-route estimates read the SRAM write data 20 ps better for hold
# than extraction did in run r10, which left bank 6 at -4.5 ps at FF. The
# SRAM clock pins therefore carry 25 ps more hold uncertainty than sign-off
# gives, so that the tree and global-route repairs leave room for routing.
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold 33 $sram_clock_pins
}

# The arbitration ECO puts the row queue's read_valid and the conflict ahead
# of the fill queue's shift and load enables and of fill_done. On run r10's
# database that adds about 190 ps to paths that had 126 ps (fill queue) and
# about 40 ps less than needed at the line valid flags. The registers at
# their ends carry more setup uncertainty in the flow, so that the base
# revision keeps room for the ECO's own repair.
set fill_queue_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" u_cache/u_fill_q/*] -filter "name == CLK"]
set line_valid_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" u_cache/u_tags/line_valid*] -filter "name == CLK"]
if {[llength $fill_queue_clock_pins] > 0} {
  set_clock_uncertainty -setup 220 $fill_queue_clock_pins
}
if {[llength $line_valid_clock_pins] > 0} {
  set_clock_uncertainty -setup 65 $line_valid_clock_pins
}

# The new grant also reaches the row queue's ready flags in mc_sched through
# fill_done. Run r11 left 158 ps on these paths, and the ECO placed on its
# database took 238 ps of it after sizing. Those flags end the tag lookup as
# well, at about 60 ps, so they cannot take more uncertainty. The paths from
# the fill queue alone get a limit 300 ps below the period instead.
set row_ready_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" u_cache/u_sched/queue_ready*] -filter "name == D"]
set fill_queue_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" u_cache/u_fill_q/*]
if {[llength $row_ready_pins] > 0 && [llength $fill_queue_cells] > 0} {
  set_max_delay [expr {$clk_period - 300}] -from $fill_queue_cells -to $row_ready_pins
}
