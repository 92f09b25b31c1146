set platform $::env(PLATFORM_DIR)
set power_dir $::env(POWER_DIR)
set scope seabed_ofdm_tb/dut
set macro_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner typ_1p20V_25C
set failures 0

# DESIGN
# The same netlist, layout, parasitics and activity as the power shares.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/${master}_$corner.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_def $power_dir/layout.def
read_sdc $::env(SDC)
if {[file exists $power_dir/parasitics.spef]} {
  read_spef $power_dir/parasitics.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# UNIT OF AN INSTANCE
# Clock buffers belong to the tree of the clock or gate that they carry. Other cells belong to the
# first two levels of their name within a chain, or to the first level elsewhere.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^clk(buf|load|inv)} $name]} {
    if {[regexp {(u_chain\d)} $name -> chain]} { return "$chain clock tree" }
    return "top clock tree"
  }
  set parts [split $name .]
  if {[string match u_chain* [lindex $parts 0]]} {
    set second [lindex $parts 1]
    if {[llength $parts] < 3 || [string match {*$*} $second] || [string match {*\[*} $second]} {
      return "[lindex $parts 0] (own)"
    }
    if {$second eq "g_lane1"} { set second u_lane1 }
    return "[lindex $parts 0].$second"
  }
  if {[llength $parts] < 2} { return "top (own)" }
  return [lindex $parts 0]
}

# POWER BY UNIT
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts [string map {\\ {}} [$inst getName]] }
}
set runs {}
set power {}
set cells {}
foreach run {idle siso4 workload} {
  set saif $power_dir/$run.saif
  if {![file exists $saif]} {
    puts "FAIL  $run: no activity in $saif"
    incr failures
    continue
  }
  lappend runs $run
  read_saif -scope $scope $saif
  set report $power_dir/$run.instances.txt
  report_power -instances [get_cells *] -digits 8 > $report
  set file [open $report]
  set parsed 0
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
    set name [lindex $line 4]
    if {[string map {\\ {}} $name] in $macro_insts} continue
    set unit [unit_of $name]
    dict incr cells $unit 0
    set before [expr {[dict exists $power $run $unit] ? [dict get $power $run $unit] : 0.0}]
    dict set power $run $unit [expr {$before + [lindex $line 3]}]
    incr parsed
  }
  close $file
  if {$parsed == 0} {
    puts "FAIL  $run: no instance lines in $report"
    incr failures
  }
}

# TABLE
set units [lsort [dict keys $cells]]
puts [format "%-28s %s" unit [join [lmap run $runs {format "%10s" "$run mW"}] " "]]
foreach unit $units {
  set row {}
  foreach run $runs {
    set value [expr {[dict exists $power $run $unit] ? [dict get $power $run $unit] : 0.0}]
    lappend row [format "%10.4f" [expr {1e3 * $value}]]
  }
  puts [format "%-28s %s" $unit [join $row " "]]
}
exit [expr {$failures == 0 ? 0 : 1}]
