source [file join [file dirname [info script]] load.tcl]

read_sdc $::env(SDC)
source $platform/setRC.tcl
run_hook parasitics
set_layers

proc centre_of_loads {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# CHAIN GATES AT THE ROOT OF THEIR TREES
# Each chain's gate goes to the centre of what it clocks, so that the tree below it is balanced and
# the trunk from the north gap ends at one point per chain.
foreach inst [[block] getInsts] {
  if {![string match u_chain*.u_chain_gate.* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  $inst setLocation {*}[centre_of_loads [[$inst findITerm GCLK] getNet]]
  $inst setPlacementStatus PLACED
}

# SRAM CLOCK BRANCHES
# A grade's setting, MACRO_CLOCK = branch, which both grades take (unit keeps the SRAMs on their gate).
# Each unit gate that clocks SRAMs gets a twin of the same cell, on the same clock, enable and test
# enable, whose output clocks only the SRAMs. The SRAMs then hang one gate below the chain's tree,
# beside their unit's gate, instead of at the ends of the unit's subtree. The twin stands just
# outside the halo in front of the SRAMs' clock pins.
set macro_clock [expr {[info exists ::env(MACRO_CLOCK)] ? $::env(MACRO_CLOCK) : "unit"}]
if {$macro_clock eq "branch"} {
  set branches {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "[$inst getName] is clocked by [$gate getName], not by a unit's clock gate"
    }
    dict lappend branches [$gate getName] $inst
  }
  if {[dict size $branches] != 4} { error "[dict size $branches] unit gates clock SRAMs, not 4" }
  set core [[block] getCoreArea]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set halo [expr {round(25.0 * [[block] getDbUnitsPerMicron])}]
  dict for {gate_name macros} $branches {
    set gate [[block] findInst $gate_name]
    set twin [odb::dbInst_create [block] [$gate getMaster] ${gate_name}_sram]
    foreach pin {CLK GATE SCE} { [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set old_net [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create [block] "[$old_net getName]_sram"]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    set sum_x 0
    set edge_y {}
    foreach macro $macros {
      set iterm [$macro findITerm A_CLK]
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] -> x y
      incr sum_x $x
      set box [$macro getBBox]
      lappend edge_y [expr {[$box yMin] > $core_middle ? [$box yMin] - $halo : [$box yMax] + $halo}]
    }
    $twin setLocation [expr {$sum_x / [llength $macros]}] [lindex $edge_y 0]
    $twin setPlacementStatus PLACED
    puts "SRAM clock branch [$twin getName] for [lmap macro $macros { $macro getName }]"
  }
}
detailed_placement

# SRAM CLOCKS AHEAD OF THEIR REGISTERS
# Each macro's clock pin asks for 0.5 ns less latency than the registers around it (MACRO_LATENCY,
# a grade's setting, changes that). The tree is built with that as skew, and the latency is taken
# off the pins again.
set sram_clocks {}
set macro_latency [expr {[info exists ::env(MACRO_LATENCY)] ? $::env(MACRO_LATENCY) : -0.5}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  lappend sram_clocks [$inst getName]
  set_clock_latency $macro_latency [get_pins [$inst getName]/A_CLK]
}

# READ-CAPTURE STRIPS LATER THAN THEIR UNIT
# A grade's setting, CAPTURE_LATENCY (0 on the 85 MHz block): the registers that take each SRAM's
# read data ask for that much more latency than the rest of their unit, which the read gains and
# the paths that leave the strip pay.
set capture_latency [expr {[info exists ::env(CAPTURE_LATENCY)] ? $::env(CAPTURE_LATENCY) : 0}]
set capture_pins [get_pins -hierarchical {*.u_buffer.capture*/CLK *.u_kernel.capture*/CLK}]
if {$capture_latency != 0} {
  if {[llength $capture_pins] != 512} { error "[llength $capture_pins] capture registers, not 512" }
  set_clock_latency $capture_latency $capture_pins
}

# TREES
# Leaves drive at most eight pins, the library's fanout limit. The builder's own spacing of
# buffers is kept: a limit of 160 or 200 um between them stretched the core tree from 17 to 34
# levels and its latency from 2.0 to 2.9 ns.
set tree_options {-sink_clustering_size 8}
run_hook cts
clock_tree_synthesis {*}$tree_options

connect_supplies

# TIMING WITH THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Each macro against the mean arrival of the registers of its own unit.
# The capture strip's registers (capture*) are counted apart from the rest of their unit.
set counts {}
set sums {}
foreach sink [all_registers -clock_pins -rise_clock core_clk] {
  if {[string match *.u_macro/* [get_full_name $sink]]} continue
  set cell [get_name [get_cells -of_objects $sink]]
  if {![regexp {^(u_chain\d\.u_[a-z]+)\.} $cell -> unit]} continue
  if {[regexp {^u_chain\d\.u_(buffer|kernel)\.capture} $cell]} { set unit $unit/capture }
  dict incr counts $unit
  dict set sums $unit [expr {([dict exists $sums $unit] ? [dict get $sums $unit] : 0.0) + [get_property $sink arrival_max_rise]}]
}
set report [open $build/reports/cts.txt w]
puts $report [format "%-36s %8s %10s %8s %8s %8s" "SRAM clock pin, slow corner" arrival registers ahead \
  capture "ahead of capture"]
foreach name $sram_clocks {
  regexp {^(u_chain\d\.u_[a-z]+)\.} $name -> unit
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set mean [expr {[dict get $sums $unit] / [dict get $counts $unit]}]
  set capture [expr {[dict get $sums $unit/capture] / [dict get $counts $unit/capture]}]
  puts $report [format "%-36s %8.3f %10.3f %8.3f %8.3f %8.3f" $name $arrival $mean [expr {$mean - $arrival}] \
    $capture [expr {$capture - $arrival}]]
}

# Spread of the registers' clock arrival about its mean, for the port registers' window.
puts $report [format "\n%-12s %9s %9s %9s %9s" clock registers earliest mean latest]
foreach clock {core_clk fabric_clk} {
  set arrivals [lmap sink [all_registers -clock_pins -rise_clock $clock] {
    if {[string match *.u_macro/* [get_full_name $sink]]} continue
    get_property $sink arrival_max_rise
  }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-12s %9d %9.3f %9.3f %9.3f" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
