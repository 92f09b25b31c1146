source [file join [file dirname [info script]] load.tcl]

# EDGES FROM THE MACRO ROWS
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set halo 20.0

# Inner edges of the north and south rows, west (kernel) and east (buffer) ends, and the gap between them.
set north_kern $core_y1
set north_buf $core_y1
set south_kern $core_y0
set south_buf $core_y0
set gap_x0 $core_x0
set gap_x1 $core_x0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set kind [expr {[string match *u_kern* $name] ? "kern" : "buf"}]
  if {[string match u_chain0.* $name]} {
    set north_$kind [expr {min([set north_$kind], [microns [$box yMin]])}]
  } else {
    set south_$kind [expr {max([set south_$kind], [microns [$box yMax]])}]
  }
  if {[string match *u_kern1.* $name]} { set gap_x0 [microns [$box xMax]] }
  if {[string match *u_buf0.* $name]} { set gap_x1 [microns [$box xMin]] }
}

proc span {low high} { format "%.2f-%.2f" $low $high }

# WEST: CELLS INTO THE CENTRE CHANNEL
set_io_pin_constraint -region left:[span [expr {$middle + 5}] [expr {$north_kern - $halo}]] \
  -pin_names [get_ports {cell0_*}]
set_io_pin_constraint -region left:[span [expr {$south_kern + $halo}] [expr {$middle - 5}]] \
  -pin_names [get_ports {cell1_*}]

# EAST: CARRIERS, IFFT AND GUARD INTERVAL
set_io_pin_constraint -region right:[span [expr {$middle + 5}] [expr {$north_buf - $halo}]] \
  -pin_names [get_ports {carrier0_* ifft0_* gi0_*}]
set_io_pin_constraint -region right:[span [expr {$south_buf + $halo}] [expr {$middle - 5}]] \
  -pin_names [get_ports {carrier1_* ifft1_* gi1_*}]

# NORTH GAP: CORE CLOCK, RESET AND STROBE
set_io_pin_constraint -region top:[span [expr {$gap_x0 + 5}] [expr {$gap_x1 - 5}]] \
  -pin_names [get_ports {core_clk core_rst_n symbol_strobe}]

# SOUTH GAP: FABRIC CLOCK, RESET, REGISTER BUS AND SCAN
set_io_pin_constraint -region bottom:[span [expr {$gap_x0 + 5}] [expr {$gap_x1 - 5}]] \
  -pin_names [get_ports {fabric_clk fabric_rst_n s_axi_* scan_*}]

# RELEASED PINS
# A pin list from a released layout fixes every signal pin where that release put it, so the chip's
# routing to the block stays valid. Without one the pin placer spreads each group in its stretch.
if {$::env(PIN_LIST) eq ""} {
  place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4}
} else {
  set listed {}
  set file [open $::env(PIN_LIST)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    if {[[block] findBTerm $name] eq "NULL"} { error "pin list names $name, which the netlist lacks" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend listed $name
  }
  close $file
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} { error "the pin list lacks [llength $missing] pins: [lrange $missing 0 9]" }
  puts "[llength $listed] pins placed from $::env(PIN_LIST)"
}

save_stage
