source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $design

# AREA WITH SCAN FLOPS
# Every flop is later swapped for its scan twin, so the core is sized with the twins' areas.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] {sg13g2_sdfrbp\1_\2} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline was fixed at RTL freeze (commit 0bbd574): the standard cells with their scan twins and
# the macros over a core twice as wide as high at 52 % starting utilization, rounded up to whole
# rows and sites. It stays at these figures whatever a later synthesis gives, so a change of the RTL
# moves the utilization and not the die.
set site_width 0.48
set row_height 3.78
set core_rows 520
set core_sites 8190
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells' own grid, 0.48 across and 0.42 up, in place of the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUMMARY
set lines [list \
  [format "cells with scan twins  %12.1f um2" $cell_area] \
  [format "macros                 %12.1f um2" $macro_area] \
  [format "core                   %8.2f x %8.2f um" $core_width $core_height] \
  [format "die                    %8.2f x %8.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]] \
  [format "utilization            %8.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]]
set summary [open $build/reports/floorplan.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

save_stage
