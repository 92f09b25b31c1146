# Worst setup slack of the routed layout by class of path, at one corner.
set platform $::env(PLATFORM_DIR)
set masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# LIBRARIES AND LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_$::env(CORNER).lib
foreach master $masters { read_liberty $platform/lib/${master}_$::env(MACRO_CORNER).lib }
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CLASSES
# Each class names its start and end registers by instance pattern; a class that finds no path is
# an error, since a renamed register would otherwise drop out of the table unseen.
set classes {
  {alpha_transfer   {u_chain*.u_pass.alpha_*}         {u_chain*.u_lane*.* u_chain*.g_lane1.u_lane1.*}}
  {kernel_stage     {u_chain*.*lane*.kernel_*}        {u_chain*.*lane*.round_* u_chain*.*lane*.product_*}}
  {subtract_stage   {u_chain*.*lane*.*}               {u_chain*.*lane*.y_sample*}}
  {power_stage      {u_chain*.*lane*.*}               {u_chain*.*lane*.p_power* u_chain*.*lane*.low_* u_chain*.*lane*.high_*}}
  {peak_search      {u_chain*.*lane*.*}               {u_chain*.*lane*.peak_*}}
  {lanes_to_merge   {u_chain*.*lane*.peak_*}          {u_chain*.u_pass.*}}
  {correction_unit  {u_chain*.u_corr.*}               {u_chain*.u_corr.*}}
  {sram_read        {u_chain*.u_*.u_*.u_macro}        {u_chain*.*capture*}}
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} { lappend found {*}$cells }
  }
  return $found
}

puts [format "%-16s %9s  %s" class setup worst_path]
set status 0
foreach class $classes {
  lassign $class name from to
  set starts [registers $from]
  set ends [registers $to]
  if {![llength $starts] || ![llength $ends]} {
    puts [format "%-16s %9s  %s" $name none "no register matches $from or $to"]
    set status 1
    continue
  }
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-16s %9s  %s" $name none "no path found"]
    set status 1
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-16s %9.3f  %s -> %s" $name [get_property $path slack] $start $end]
}
if {$status} { error "a class found no path" }
