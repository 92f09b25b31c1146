source [file join [file dirname [info script]] load.tcl]

# PIN LIST OF A RELEASED LAYOUT
# One line a signal pin: port, layer and the shape's corners in microns. The pin stage places the
# pins from this list, so a later layout keeps the released abstract's pins.
set out [open $::env(PIN_LIST_OUT) w]
puts $out "# Written by flow/pin_list.tcl from $::env(PIN_SOURCE_NAME); do not edit."
puts $out "# port layer x0 y0 x1 y1 (um)"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {[llength $shapes] != 1} { error "[$bterm getName] has [llength $shapes] pin shapes, not one" }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] $layer $x0 $y0 $x1 $y1]
  incr count
}
close $out
puts "$count pins written to $::env(PIN_LIST_OUT)"
