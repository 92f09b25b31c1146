source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# A constraint that names nothing only warns in the timer, so the warnings are caught and stop the stage.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $messages]
if {$unmatched} { error "$unmatched constraints match nothing" }

source $platform/setRC.tcl
set_layers

# PORT REGISTERS AT THEIR PINS
# Every register that takes an input or drives an output through buffers and inverters alone is set
# in the free rows nearest its pin before the rest is placed. The boundary paths then hold only the
# pin's own wire, and the long wire to the logic falls inside the cycle. The registers stay FIRM to
# the end, because the port buffers and sizing of the repair stage pushed placed ones up to 20 um
# further out.
proc passes {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }
proc interface {port} { regsub {_.*} $port {} }

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set next [[signal_pin $inst output] getNet]
      if {$next ne "NULL"} { lappend found {*}[loads_through_buffers $next] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_through_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [passes [$driver getInst]]} {
    set net [[signal_pin [$driver getInst] input] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
  }
  return $driver
}

# Ports that reach a net through any cells, back to the registers and macros before it.
proc ports_behind {net} {
  set ports {}
  set seen {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend open [$iterm getNet] }
    }
  }
  return $ports
}

set port_registers {}
set kept {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* $port]} continue
  set registers {}
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_through_buffers $net]
    if {[lsearch -regexp [lmap iterm $loads { [$iterm getMTerm] getName }] {^(CLK|RESET_B|SET_B)$}] >= 0} continue
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} { lappend registers [$iterm getInst] }
    }
  } else {
    set driver [source_through_buffers $net]
    if {$driver ne "" && [is_flop [$driver getInst]]} { lappend registers [$driver getInst] }
  }
  # A register that also captures another interface's port through logic stays with that logic.
  foreach register $registers {
    set foreign [lmap other [ports_behind [[$register findITerm D] getNet]] {
      if {[interface $other] eq [interface $port]} continue
      set other
    }]
    if {[llength $foreign]} {
      lappend kept "[$register getName] ([lindex $foreign 0])"
    } else {
      dict set port_registers $register $bterm
    }
  }
}

# In the order of their pins along the edges, each register takes the free sites nearest its pin.
# The rows are already cut at the macro halos.
set free {}
foreach row [[block] getRows] {
  lassign [$row getOrigin] x y
  set height [[$row getSite] getHeight]
  lappend free [list $y $height [$row getOrient] [$row getSpacing] [list [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]]]
}

set order {}
dict for {register bterm} $port_registers {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $register]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]

set farthest 0
foreach entry $order {
  lassign $entry pin_x pin_y register
  set width [[$register getMaster] getWidth]
  set best ""
  set best_distance inf
  set index 0
  foreach row $free {
    lassign $row y height orient site stretches
    set dy [expr {abs($y + $height / 2 - $pin_y)}]
    if {$dy < $best_distance} {
      set part 0
      foreach stretch $stretches {
        lassign $stretch low high
        if {$high - $low >= $width} {
          set left [expr {min(max($pin_x - $width / 2, $low), $high - $width)}]
          set left [expr {$low + ($left - $low) / $site * $site}]
          set distance [expr {abs($left + $width / 2 - $pin_x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $index $part $left $y $orient]
          }
        }
        incr part
      }
    }
    incr index
  }
  if {$best eq ""} { error "no room for port register [$register getName]" }
  lassign $best index part left y orient
  set stretches [lindex $free $index 4]
  lassign [lindex $stretches $part] low high
  set pieces {}
  if {$left > $low} { lappend pieces [list $low $left] }
  if {$high > $left + $width} { lappend pieces [list [expr {$left + $width}] $high] }
  lset free $index 4 [lreplace $stretches $part $part {*}$pieces]
  $register setOrient $orient
  $register setLocation $left $y
  $register setPlacementStatus FIRM
  set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "%d port registers at their pins, farthest %.1f um from its pin" [dict size $port_registers] [microns $farthest]]
foreach line $kept { puts "port register left with its logic: $line" }

# PLACEMENT
# The cells take about a quarter of the free core; a target density of 0.5 keeps each unit compact
# and leaves half of every bin to the wires.
set place_options {}
run_hook global_place
global_placement -timing_driven -density 0.5 {*}$place_options

connect_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
write_verilog $build/$stage.v
