# Worst setup and hold slack by class of path, for reading a layout before choosing its clock plan:
# the SRAM reads, the paths that leave each read-capture strip, the lanes, the correction unit,
# the clock-gate enables, the port paths and the crossings. One corner (CORNER), from a DEF with
# placement estimates (no SPEF) or with a SPEF; clocks ideal before the tree (the SDC's own
# latencies) and propagated once the DEF holds one (TREE = 1).
set platform $::env(PLATFORM_DIR)
set masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $::env(CORNER)] cell_corner macro_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $masters { read_lef $platform/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $masters { read_liberty $platform/lib/${master}_$macro_corner.lib }
read_def $::env(DEF)
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {$tree} { set_propagated_clock [all_clocks] }
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return [list none - -] }
  # One path per group (clock, asynchronous, path delay): the worst of them.
  set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.3f [get_property $path slack]] $start $end]
}

proc cells {pattern} { get_cells -hierarchical $pattern }
set gate_pins [get_pins -hierarchical *gate.u_cell/GATE]
set classes [list \
  "2048x64 read"            [list -through [get_pins -hierarchical *u_buf?.u_macro/A_DOUT*]] \
  "1024x64 read"            [list -through [get_pins -hierarchical *u_kern?.u_macro/A_DOUT*]] \
  "from buffer capture"     [list -from [cells *u_buffer.capture*]] \
  "from kernel capture"     [list -from [cells *u_kernel.capture*]] \
  "SRAM inputs"             [list -to [get_pins -hierarchical *u_macro/A_* -filter "direction == input"]] \
  "into the lanes"          [list -to [cells *u_lane*]] \
  "into the correction unit" [list -to [cells *u_corr.*]] \
  "chain and unit gate enables" [list -to $gate_pins] \
  "from the pass controller" [list -from [cells *u_pass.*]] \
  "from carrier ready"      [list -from [get_ports carrier*_ready]] \
  "from guard-interval ready" [list -from [get_ports gi*_ready]] \
  "from cell ports"         [list -from [get_ports {cell*_valid cell*_data* cell*_first}]] \
  "from IFFT ports"         [list -from [get_ports {ifft*_valid ifft*_data* ifft*_last}]] \
  "to outputs"              [list -to [all_outputs]] \
  "core to fabric"          [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]] \
  "fabric to core"          [list -from [get_clocks fabric_clk] -to [get_clocks core_clk]] \
  "core reset recovery"     [list -from [get_ports core_rst_n]] \
]

puts "PATH CLASSES, corner $::env(CORNER), [expr {$tree ? {propagated clocks} : {ideal clocks}}],\
  [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne {} ? {extracted} : {placement estimates}}]"
puts [format "%-28s %8s %8s  %s" class setup hold "worst setup path (start -> end)"]
foreach {name options} $classes {
  lassign [worst max {*}$options] setup start end
  lassign [worst min {*}$options] hold
  puts [format "%-28s %8s %8s  %s -> %s" $name $setup $hold $start $end]
}
puts ""
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SRAM CLOCK ADVANCE
# Each SRAM's clock arrival against the mean of its read-capture registers and of the rest of its
# unit, at this corner.
if {$tree} {
  puts ""
  puts [format "%-36s %8s %9s %8s %9s %8s" "SRAM, $::env(CORNER) corner" clock capture ahead unit ahead]
  foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    regexp {^(u_chain\d\.u_[a-z]+)\.} $name -> unit
    set capture {}
    set rest {}
    foreach sink [all_registers -clock_pins -rise_clock core_clk] {
      set cell [get_full_name [get_cells -of_objects $sink]]
      if {![string match $unit.* $cell] || [string match *u_macro* $cell]} continue
      if {[string match $unit.capture* $cell]} {
        lappend capture [get_property $sink arrival_max_rise]
      } else {
        lappend rest [get_property $sink arrival_max_rise]
      }
    }
    set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set capture [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    set rest [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}]
    puts [format "%-36s %8.3f %9.3f %8.3f %9.3f %8.3f" $name $clock $capture [expr {$capture - $clock}] \
      $rest [expr {$rest - $clock}]]
  }
}
