# Sourced by the detailed placement stage, after global placement and before the design repair.
#
# Each synchronized reset leaves its reset_sync through the scan bypass mux and reaches every
# flop of its domain that has a clear. Synthesis and the repairs buffered that net as one string
# of several hundred buffers, whose delay moved with every repair. Here the string is taken out
# and a tree is built by unit: leaf buffers drive at most eight pins that lie together, the leaves
# of one unit meet in that unit's own driver, and the units' drivers meet at the synchronizer.
# The tree's nets and buffers are then marked dont_touch, so later repairs leave them as built.

set reset_fanout 8

proc reset_root_net {sync} {
  foreach inst [[block] getInsts] {
    if {![string match "$sync.second_stage*" [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set load [$iterm getInst]
      if {[string match sg13g2_mux2_* [[$load getMaster] getName]]} {
        return [[$load findITerm X] getNet]
      }
    }
  }
  error "no scan bypass mux after $sync"
}

# Loads reached through buffers only; the buffers are removed.
proc collect_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      lappend loads {*}[collect_loads $next]
      $iterm disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
      incr ::reset_removed
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# Groups of at most reset_fanout points, by halving the box around them across its longer side.
# Port registers far from their unit then get leaves of their own.
proc split_groups {points} {
  if {[llength $points] <= $::reset_fanout} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set values [expr {$axis == 1 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] <= $middle} { lappend low $point } else { lappend high $point }
  }
  # Points on one spot are split by count.
  if {[llength $high] == 0} {
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
  }
  concat [split_groups $low] [split_groups $high]
}

# One buffer per group, at the group's centre, driving the group's pins; returns the buffers'
# input pins as the points of the next level.
proc buffer_groups {points level prefix master} {
  set next {}
  set index 0
  foreach group [split_groups $points] {
    set name "${prefix}_l${level}_$index"
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::reset_nets $net
    lappend ::reset_buffers $inst
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  return $next
}

proc unit_of {iterm} {
  set name [[$iterm getInst] getName]
  if {[regexp {^(u_chain\d\.(?:g_lane\d\.)?u_[a-z0-9]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
  return top
}

set reset_nets {}
set reset_port_nets {}
set reset_buffers {}
set reset_report {}

# RESET PINS
# The wire from a reset pin to its first buffer is as exposed as the tree's, and the port
# registers around the pin push the repair's port buffer out by about 90 um. A strong buffer is
# set at the pin first.
foreach port {core_rst_n fabric_rst_n} {
  set bterm [[block] findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] ${port}_buffer]
  set inner [odb::dbNet_create [block] ${port}_buffered]
  foreach iterm [$net getITerms] { $iterm connect $inner }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $inner
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend reset_port_nets $net
  lappend reset_buffers $inst
}
foreach {sync prefix} {u_core_rst reset_core u_fabric_rst reset_fabric} {
  set root [reset_root_net $sync]
  set reset_removed 0
  set loads [collect_loads $root]

  # Leaves and a driver for each unit
  set units {}
  foreach iterm $loads { dict lappend units [unit_of $iterm] [list $iterm {*}[pin_location $iterm]] }
  set drivers {}
  set levels 0
  dict for {unit points} $units {
    set level 1
    set tag [string map {. _} $unit]
    while {[llength $points] > 1 || $level == 1} {
      set points [buffer_groups $points $level ${prefix}_$tag [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_16"}]]
      incr level
    }
    set levels [expr {max($levels, $level - 1)}]
    lappend drivers {*}$points
  }

  # Trunk from the synchronizer to the units
  set level 1
  while {[llength $drivers] > $reset_fanout} {
    set drivers [buffer_groups $drivers $level ${prefix}_trunk sg13g2_buf_16]
    incr level
  }

  # The bypass mux is a small cell, so one strong buffer beside it drives the trunk.
  set mux [[lindex [lmap iterm [$root getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getInst]
  lassign [$mux getLocation] x y
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_root]
  set net [odb::dbNet_create [block] ${prefix}_root_net]
  foreach point $drivers { [lindex $point 0] connect $net }
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $root
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend reset_nets $net
  lappend reset_buffers $inst
  lappend reset_nets $root
  lappend reset_report [format "%-12s %5d loads in %2d units, %4d buffers removed, unit depth %d, trunk depth %d" \
    $sync [llength $loads] [dict size $units] $reset_removed $levels [expr {$level - 1}]]
}

# REPEATERS
# A long wire into a set or reset pin picks up its neighbours' switching, so every load farther
# than reset_reach from its driver gets a string of repeaters along the route's two legs.
set reset_reach [expr {250 * [[block] getDbUnitsPerMicron]}]
set repeaters 0
foreach net $reset_nets {
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  lassign [pin_location $driver] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_location $iterm] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $reset_reach)) - 1}]
    if {$count < 1} continue
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1)}]
      set leg [expr {abs($x1 - $x0)}]
      if {$along <= $leg} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg)}]
      }
      set name "[$net getName]_repeater$step"
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_8] [string map {_net_ _} $name]_[incr repeaters]]
      set next [odb::dbNet_create [block] ${name}_[set repeaters]_net]
      [$inst findITerm A] connect $feed
      [$inst findITerm X] connect $next
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      lappend reset_buffers $inst
      lappend reset_nets $next
      set feed $next
    }
    $iterm connect $feed
  }
}
lappend reset_report "$repeaters repeaters on loads farther than [microns $reset_reach] um"

foreach net [concat $reset_port_nets $reset_nets] { $net setDoNotTouch 1 }
foreach inst $reset_buffers { $inst setDoNotTouch 1 }
foreach line $reset_report { puts $line }
puts "[llength $reset_buffers] reset tree buffers, nets and buffers dont_touch"
