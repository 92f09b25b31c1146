set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

source $platform/setRC.tcl
run_hook parasitics
set_layers
set_thread_count $::env(ROUTER_THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The router follows every edit from here, so that only the nets touched are routed again.
remove_fillers
global_route -start_incremental

source $::env(PATCH)
set db [ord::get_db]
set dbu [[block] getDbUnitsPerMicron]
set start_cells [llength [[block] getInsts]]

# Each net that gains or loses a pin loses its wires, and is routed again.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} { dict set ::touched [$net getName] $net }
}

# The reset trees' nets are dont_touch against the repairs; the ECO's own connections to them
# are made on purpose.
proc connect {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  list $x $y
}

# Synthesis names a register of a bus "name[3]$...", and the database keeps the bracket escaped,
# as the DEF and SPEF writers expect.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

# The database's net for a reference of the patch: a register's pin, a net that the start
# design already has, an input port, or a net of the copied cones.
set cone_nets {}
set new_nets 0
proc net_of {reference} {
  global cone_nets new_nets
  set kind [lindex [dict keys $reference] 0]
  switch $kind {
    existing {
      set net [[block] findNet [dict get $reference existing]]
      if {$net eq "NULL"} { error "net [dict get $reference existing] is not in the database" }
      return $net
    }
    register - new_register {
      set name [db_name [dict get $reference $kind]]
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} { error "register $name is not in the database" }
      set iterm [$inst findITerm [dict get $reference pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] eco1_net_[incr new_nets]]
        connect $iterm $net
      }
      return $net
    }
    port {
      return [[[block] findBTerm [dict get $reference port]] getNet]
    }
    cone {
      set name [dict get $reference cone]
      if {![dict exists $cone_nets $name]} {
        dict set cone_nets $name [odb::dbNet_create [block] eco1_net_[incr new_nets]]
      }
      return [dict get $cone_nets $name]
    }
    default { error "unknown reference $reference" }
  }
}

# NEW REGISTERS
# Scan twins, as the swap after the floorplan made of every register.
set registers {}
foreach register [dict get $patch registers] {
  regsub {^sg13g2_dfrbp(q?)_(\d)$} [dict get $register master] {sg13g2_sdfrbp\1_\2} twin
  set inst [odb::dbInst_create [block] [$db findMaster $twin] [db_name [dict get $register name]]]
  lappend registers $inst
}

# COPIED CONES
set cells {}
set index 0
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create [block] [$db findMaster [dict get $cell master]] eco1_cell_[incr index]]
  dict for {pin reference} [dict get $cell pins] {
    set net [net_of $reference]
    connect [$inst findITerm $pin] $net
    touch $net
  }
  lappend cells $inst
}
foreach register [dict get $patch registers] inst $registers {
  dict for {pin reference} [dict get $register pins] {
    if {$pin in {CLK RESET_B} || [[$inst findITerm $pin] isOutputSignal]} continue
    set net [net_of $reference]
    connect [$inst findITerm $pin] $net
    touch $net
  }
}

# ENDPOINTS
set old_nets {}
foreach endpoint [dict get $patch endpoints] {
  set iterm [[[block] findInst [db_name [dict get $endpoint name]]] findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    touch $old
  }
  set net [net_of [dict get $endpoint source]]
  connect $iterm $net
  touch $net
}

# DEAD LOGIC
# Cells whose outputs no longer reach anything go, back through their inputs, a reset tree's
# buffer too once it drives nothing. Registers, macros and clock gates stay.
set removed {}
proc sweep {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dll)} [$master getName]]} return
  if {[$inst isDoNotTouch] && ![string match sg13g2_buf_* [$master getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend ::removed [$inst getName]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set held [$iterm getNet]
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      $iterm disconnect
      $held setDoNotTouch 1
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    sweep $input
  }
}
foreach net $old_nets { sweep $net }
set ::touched [dict filter $::touched script {name net} { expr {[[block] findNet $name] ne "NULL"} }]

# PLACES
# Each new cell goes to the mean of the pins it meets: the start cells' where they are, the new
# cells' where the last round put them.
set new_cells [concat $cells $registers]
set placed {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] < 0} {
          lassign [centre $other] x y
        } elseif {[dict exists $placed $neighbour]} {
          lassign [dict get $placed $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} { dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { error "no place found for [$inst getName]" }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# Each takes the nearest leaf of its own tree that drives fewer than eight pins, so the trees'
# fanout limit and balance hold.
proc leaves_below {net pin_name} {
  set leaves {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend open [[lindex [lmap o [$inst getITerms] { if {![$o isOutputSignal]} continue; set o }] 0] getNet]
      } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
        set direct 1
      }
    }
    if {$direct} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_leaf {leaves inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach net $leaves {
    set loads [llength [lmap i [$net getITerms] { if {[$i isOutputSignal]} continue; set i }]]
    if {$loads >= 8} continue
    lassign [centre [driver_of $net]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf with room near [$inst getName]" }
  return $best
}

set clock_leaves [leaves_below [[[[block] findInst u_core_gate.u_cell] findITerm GCLK] getNet] CLK]
set reset_root [net_of [dict get [lindex [dict get $patch registers] 0] pins RESET_B]]
set reset_leaves [leaves_below $reset_root RESET_B]
set enable_leaves [leaves_below [[[block] findBTerm scan_en] getNet] SCE]
foreach inst $registers {
  foreach {pin leaves} [list CLK $clock_leaves RESET_B $reset_leaves SCE $enable_leaves] {
    set net [nearest_leaf $leaves $inst]
    connect [$inst findITerm $pin] $net
    touch $net
  }
}

# SCAN CHAINS
# Chains are followed from their scan inputs through the buffers and inverter pairs between
# registers. Each new
# register goes into the core chain of the nearest register that is not its chain's last, one
# register a chain, just ahead of that register's successor, so the chains stay balanced.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [lindex [lmap o [$inst getITerms] { if {![$o isOutputSignal]} continue; set o }] 0]
      lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found $iterm
    }
  }
  return $found
}

set chain_of {}
set successor {}
for {set chain 0} {$chain < 8} {incr chain} {
  set loads [scan_loads [[[block] findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    dict set chain_of $inst $chain
    set loads [scan_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1} { dict set successor $inst [lindex $loads 0] }
  }
}
if {[dict size $chain_of] < 7000} { error "only [dict size $chain_of] registers found on the core chains" }

set chains [read [set file [open $::env(START_CHAINS)]]]
close $file
set lengths {}
foreach line [split $chains \n] {
  if {[regexp {^(\d+)\s+core_clk\s+(\d+)} $line -> chain flops]} { dict set lengths $chain $flops }
}

set used {}
set stitched {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set shortest [tcl::mathfunc::min {*}[dict values [dict filter $lengths script {chain flops} { expr {![dict exists $used $chain]} }]]]
  set best ""
  set best_distance inf
  dict for {other next} $successor {
    set chain [dict get $chain_of $other]
    if {[dict exists $used $chain] || [dict get $lengths $chain] > $shortest + 1} continue
    if {[string match *first_stage* [$other getName]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best [list $other $next $chain]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no chain found for [$inst getName]" }
  lassign $best other next chain
  dict set used $chain [$inst getName]
  set link [$next getNet]
  $next disconnect
  connect [$inst findITerm SCD] $link
  set out [[$inst findITerm Q] getNet]
  connect $next $out
  touch $link
  touch $out
  lappend stitched "chain $chain: [$inst getName] after [$other getName], [microns $best_distance] um away"
}

set report [open $build/reports/scan_chains.txt w]
foreach line [split [string trimright $chains] \n] {
  if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(.*)$} $line -> chain clock flops rest] && [dict exists $used $chain]} {
    set line [format "%-6s %-12s %5d %s" $chain [string trim $clock] [expr {$flops + 1}] [string trim $rest]]
  }
  puts $report $line
}
close $report

# FANOUT
# A start net that the copied cones join may now drive more than the library's eight pins. A
# buffer then takes the new pins, and as many of the old as it must.
set fanout_buffers 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count <= 8} continue
  set new_first [concat [lmap i $loads { if {[lsearch -exact $new_cells [$i getInst]] < 0} continue; set i }] \
                        [lmap i $loads { if {[lsearch -exact $new_cells [$i getInst]] >= 0} continue; set i }]]
  set moving [lrange $new_first 0 [expr {$count - 8}]]
  set inst [odb::dbInst_create [block] [$db findMaster sg13g2_buf_2] eco1_fanout_[incr fanout_buffers]]
  set out [odb::dbNet_create [block] eco1_net_[incr new_nets]]
  set sum_x 0
  set sum_y 0
  foreach iterm $moving {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    connect $iterm $out
  }
  connect [$inst findITerm A] $net
  connect [$inst findITerm X] $out
  $inst setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
  $inst setPlacementStatus PLACED
  dict set placed $inst [list [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]]
  lappend cells $inst
  touch $out
}

# LEGALISATION
# Every start cell is locked, so only the new ones move.
set statuses {}
foreach inst [[block] getInsts] {
  if {[dict exists $placed $inst]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
    dict set statuses $inst $status
    $inst setPlacementStatus LOCKED
  }
}
connect_supplies
detailed_placement
check_placement -verbose
dict for {inst status} $statuses { $inst setPlacementStatus $status }

set moved 0
dict for {inst point} $placed {
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
}

# ROUTING
# Nets whose pins changed lose their wires; the incremental global route gives them guides, and
# the detailed router rebuilds them around the fixed wires of the rest.
dict for {name net} $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

set antennas [check_antennas -report_file $build/reports/antenna.rpt]
if {$antennas} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $build/reports/antenna.rpt]
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

# REPORT
set markers [read [set file [open $build/reports/route_drc.rpt]]]
close $file
set file [open $build/reports/$stage.txt w]
puts $file "new registers [llength $registers], copied cells [expr {[llength $cells] - $fanout_buffers}], fanout buffers $fanout_buffers, removed cells [llength $removed]"
puts $file "nets rewired [dict size $touched], farthest legalisation move [microns $moved] um"
puts $file "router violations [regexp -all {violation type:} $markers], antenna violations $antennas"
foreach line $stitched { puts $file $line }
puts $file "removed: $removed"
close $file

save_stage
