# Worst setup and hold slack of every SRAM's read and write paths on the routed, extracted layout.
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

# PATHS BY MACRO
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {[llength $paths] == 0} { return "none" }
  # One path per group: the worst of them.
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# The SRAM's clock lead on its read-capture registers (capture*) at this corner.
proc capture_mean {macro} {
  regexp {^(u_chain\d\.u_[a-z]+)\.} $macro -> unit
  set arrivals {}
  foreach sink [all_registers -clock_pins -rise_clock core_clk] {
    if {[string match $unit.capture* [get_full_name [get_cells -of_objects $sink]]]} {
      lappend arrivals [get_property $sink arrival_max_rise]
    }
  }
  if {![llength $arrivals]} { error "no read-capture registers for $macro" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

puts [format "%-34s %10s %10s %10s %10s %8s %8s %6s" macro read_setup read_hold write_setup write_hold \
  clock capture lead]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set outputs [get_pins $name/A_DOUT*]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set capture [capture_mean $name]
  puts [format "%-34s %10s %10s %10s %10s %8.3f %8.3f %6.3f" $name \
    [worst max -through $outputs] [worst min -through $outputs] \
    [worst max -to $inputs] [worst min -to $inputs] $clock $capture [expr {$capture - $clock}]]
}
