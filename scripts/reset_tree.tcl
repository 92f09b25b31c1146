# Each synchronized reset's tree on the routed, extracted layout at one corner: buffers between
# the bypass mux and the pins, the latest and earliest arrival at the pins after the launch,
# recovery and removal slack, and the design's setup and hold slack.
set platform $::env(PLATFORM_DIR)
set masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $::env(CORNER)] cell_corner macro_corner

# LIBRARIES AND LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $masters { read_liberty $platform/lib/${master}_$macro_corner.lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TREE WALK
# Buffers and inverters pass the reset on; any other load is a pin of the tree.
proc walk {net depth} {
  global buffers deepest sinks
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_lib_cells -of_objects $cell] name]]} {
      incr buffers
      set deepest [expr {max($deepest, $depth + 1)}]
      walk [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$depth + 1}]
    } else {
      lappend sinks $pin
    }
  }
}

set failures {}
puts [format "%-6s %-13s %6s %8s %6s %9s %9s %9s %9s" corner reset pins buffers depth latest earliest recovery removal]
foreach sync {u_core_rst u_fabric_rst} {
  set stage [get_cells $sync.second_stage*]
  set launch [get_pins -of_objects $stage -filter "direction == output"]
  set mux [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $launch] -filter "direction == input"] \
    -filter "ref_name =~ sg13g2_mux2_*"]
  set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
  set buffers 0
  set deepest 0
  set sinks {}
  walk $root 0
  if {[llength $sinks] == 0} { error "no pins found behind $sync" }

  set start [get_property $launch arrival_max_rise]
  set latest -1e9
  set earliest 1e9
  set recovery 1e9
  set removal 1e9
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $start)}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise] - [get_property $launch arrival_min_rise])}]
  }
  set paths [find_timing_paths -path_group asynchronous -path_delay max -from $stage]
  if {[llength $paths]} { set recovery [get_property [lindex $paths 0] slack] }
  set paths [find_timing_paths -path_group asynchronous -path_delay min -from $stage]
  if {[llength $paths]} { set removal [get_property [lindex $paths 0] slack] }
  puts [format "%-6s %-13s %6d %8d %6d %9.3f %9.3f %9.3f %9.3f" $::env(CORNER) $sync [llength $sinks] $buffers \
    $deepest $latest $earliest $recovery $removal]

  # VERDICT
  # A clear with no timed path counts as failed, as does negative slack.
  foreach {check slack} [list recovery $recovery removal $removal] {
    if {$slack == 1e9} {
      lappend failures "$sync: no $check path from the synchronizer"
    } elseif {$slack < 0.0} {
      lappend failures [format "%s: %s slack %.3f ns" $sync $check $slack]
    }
  }
}
puts [format "%-6s setup %.3f hold %.3f" $::env(CORNER) [worst_slack -max] [worst_slack -min]]
foreach failure $failures { puts "FAIL  $::env(CORNER) $failure" }
exit [expr {[llength $failures] ? 1 : 0}]
