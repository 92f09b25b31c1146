package require json

set platform $::env(PLATFORM_DIR)
set power_dir $::env(POWER_DIR)
set def $::env(DEF)
set spef $::env(SPEF)
set scope seabed_ofdm_tb/dut
set macro_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner typ_1p20V_25C
set limits {idle 15.0 siso4 40.0}
set failures 0

# DESIGN
# The typical corner, as the sign-off's own power check reads it.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/${master}_$corner.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
if {$def ne ""} {
  read_def $def
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC)

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {$def ne ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement in $def"
} else {
  puts "FAIL  no SPEF and no DEF, so no parasitics"
  exit 1
}

# SRAM INSTANCES
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts [string map {\\ {}} [$inst getName]] }
}

# ACTIVITY SHARE
# Pins of standard cells that the SAIF annotates, in percent. The SRAMs' pins don't count, since
# their power is left out.
proc annotated_share {report} {
  global macro_insts
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set total 0
  set missing 0
  set listing 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} { incr total $count }
    if {[regexp {^saif\s+(\d+)} $line -> count]} { incr total $count }
    if {$line eq "Unannotated pins:"} { set listing 1; continue }
    if {$listing && $line ne ""} {
      set inst [string range $line 0 [expr {[string last / $line] - 1}]]
      if {$inst in $macro_insts} { incr total -1 } else { incr missing }
    }
  }
  if {$total == 0} { return 0.0 }
  return [expr {100.0 * ($total - $missing) / $total}]
}

# POWER BY RUN
# Standard cells only: the sequential, combinational and clock groups, without the SRAMs.
foreach run {idle siso4 workload} {
  set window_file $power_dir/$run.window
  set saif $power_dir/$run.saif
  if {![file exists $window_file]} {
    puts "FAIL  $run: not run"
    incr failures
    continue
  }
  set file [open $window_file]
  lassign [read $file] bench from_ns to_ns
  close $file
  dict set result $run bench $bench
  dict set result $run window [list $from_ns $to_ns]
  if {$bench ne "PASS"} {
    puts "FAIL  $run: the bench did not pass on this netlist"
    incr failures
  }
  if {![file exists $saif]} {
    puts "FAIL  $run: no activity, so no power"
    incr failures
    continue
  }

  read_saif -scope $scope $saif
  report_activity_annotation -report_unannotated > $power_dir/$run.annotation.txt
  set annotated [annotated_share $power_dir/$run.annotation.txt]
  dict set result $run annotated $annotated
  if {$annotated < 95.0} {
    puts [format "FAIL  %s: the activity covers %.1f %% of the cells' pins (95 wanted)" $run $annotated]
    incr failures
  }

  report_power -format json > $power_dir/$run.power.json
  report_power > $power_dir/$run.power.txt
  set file [open $power_dir/$run.power.json]
  set groups [json::json2dict [read $file]]
  close $file
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    set watts [dict get $groups $group total]
    dict set result $run $group $watts
    set cells [expr {$cells + $watts}]
  }
  dict set result $run cells $cells
  dict set result $run macros [dict get $groups Macro total]
}

# SHARES
puts ""
puts "corner $corner, parasitics $parasitics"
set source [expr {[info exists ::env(SOURCE_NETLIST)] ? $::env(SOURCE_NETLIST) : $::env(NETLIST)}]
puts "activity from the testbench on $source, zero delay, registers starting at 0"
puts "SRAM power is printed apart and is not in the shares"
puts [format "%-9s %-5s %-22s %9s %8s %11s %8s %9s %9s %9s" run bench "window ns" cycles pins "cells mW" \
  "seq mW" "comb mW" "clock mW" "SRAM mW"]
# Cycles at the grade's core period (POWER_PERIOD_NS), or the bench's own 11.764 ns.
set period_ns [expr {[info exists ::env(POWER_PERIOD_NS)] && $::env(POWER_PERIOD_NS) ne "" ? $::env(POWER_PERIOD_NS) : 11.764}]
foreach run {idle siso4 workload} {
  if {![dict exists $result $run cells]} { continue }
  lassign [dict get $result $run window] from_ns to_ns
  puts [format "%-9s %-5s %-22s %9.0f %7.1f%% %11.4f %8.4f %9.4f %9.4f %9.4f" $run [dict get $result $run bench] \
    "$from_ns-$to_ns" [expr {($to_ns - $from_ns) / $period_ns}] [dict get $result $run annotated] \
    [expr {1e3 * [dict get $result $run cells]}] [expr {1e3 * [dict get $result $run Sequential]}] \
    [expr {1e3 * [dict get $result $run Combinational]}] [expr {1e3 * [dict get $result $run Clock]}] \
    [expr {1e3 * [dict get $result $run macros]}]]
}
puts ""
if {![dict exists $result workload cells] || [dict get $result workload cells] <= 0.0} {
  puts "FAIL  no full-load power, so no shares"
  exit 1
}
set full [dict get $result workload cells]
foreach {run limit} $limits {
  if {![dict exists $result $run cells]} {
    puts "FAIL  $run / full load: not measured"
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $result $run cells] / $full}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s  %s / full load %.1f %% (at most %.0f %%)" $verdict $run $share $limit]
}
exit [expr {$failures == 0 ? 0 : 1}]
