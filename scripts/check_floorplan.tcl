set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
read_def $::env(DEF)
set placed [expr {$::env(STAGE) eq "placed"}]

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::unit} }

set failures 0
proc judge {ok what} {
  if {$ok} { puts "PASS  $what" } else { puts "FAIL  $what"; incr ::failures }
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
judge [near [expr {$width / $height}] 2.0 0.02] [format "core %.2f x %.2f um, aspect %.3f (2 wanted)" $width $height [expr {$width / $height}]]
# The outline frozen at RTL freeze: core 3,931.2 x 1,965.6 um, die 7,856,410 um2.
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
judge [expr {[near $width 3931.2 0.01] && [near $height 1965.6 0.01]}] [format "core is the frozen outline 3931.20 x 1965.60 um"]
judge [expr {$die_area >= 7780000 && $die_area <= 7900000}] [format "die %.0f um2 (7,780,000 to 7,900,000 wanted)" $die_area]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $macro_masters} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {$placed} {
  judge [expr {$utilization <= 60.0}] [format "placed utilization %.2f %% (60 at most before the tree)" $utilization]
} else {
  # 52 % at freeze; a later RTL change moves it, and 60 % leaves room for the tree and repairs.
  judge [expr {$utilization <= 60.0}] [format "starting utilization with scan flops %.2f %% (52 at freeze, 60 at most)" $utilization]
}

# MACROS
# Two rows west to east: halo 20, kern0, channel 40, kern1, gap 150, buf0, channel 40, buf1, east strip.
judge [expr {[llength $macros] == 8}] "[llength $macros] macros found by master name (8 wanted)"
set rows {}
foreach inst $macros {
  if {![regexp {u_chain(\d)\..*u_(kern|buf)(\d)\.} [$inst getName] -> chain kind index]} {
    judge 0 "macro [$inst getName] belongs to no chain"
    continue
  }
  dict set rows $chain $kind$index $inst
}
set order {kern0 kern1 buf0 buf1}
set gaps {20.0 40.0 150.0 40.0}
foreach chain {0 1} {
  set orient [expr {$chain == 0 ? "R0" : "MX"}]
  set edge [expr {$chain == 0 ? "north" : "south"}]
  set x $core_x0
  foreach role $order gap $gaps {
    if {![dict exists $rows $chain $role]} { judge 0 "chain $chain has no $role"; continue }
    set inst [dict get $rows $chain $role]
    set box [$inst getBBox]
    set name [$inst getName]
    judge [expr {[$inst getOrient] eq $orient}] "$name in [$inst getOrient] ($orient wanted)"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    set left [expr {[um [$box xMin]] - $x}]
    judge [near $left $gap 0.5] [format "%s starts %.2f um east of its neighbour (%.0f wanted)" $name $left $gap]
    if {$chain == 0} {
      judge [near [um [$box yMax]] $core_y1 0.01] "$name flush with the north core edge"
    } else {
      judge [near [um [$box yMin]] $core_y0 0.01] "$name flush with the south core edge"
    }
    # The pins of these macros lie on one edge, which must face the centre channel.
    set pin [[$inst findITerm A_CLK] getBBox]
    set facing [expr {$chain == 0 ? [near [um [$pin yMin]] [um [$box yMin]] 1.0] : [near [um [$pin yMax]] [um [$box yMax]] 1.0]}]
    judge $facing "$name pin edge faces the centre channel"
    set x [um [$box xMax]]
  }
  judge [expr {$core_x1 - $x >= 40.0}] [format "chain %d east strip %.2f um" $chain [expr {$core_x1 - $x}]]
}

# KEEP-OUTS
# Each macro needs a hard placement blockage 20 um around it, cut to the core, and no cell inside it.
set halo 20.0
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max($core_x0, [um [$box xMin]] - $halo)}] [expr {max($core_y0, [um [$box yMin]] - $halo)}] \
                 [expr {min($core_x1, [um [$box xMax]] + $halo)}] [expr {min($core_y1, [um [$box yMax]] + $halo)}]]
  lappend keepouts $want
  set covered 0
  foreach area $blockages {
    lassign $area x0 y0 x1 y1
    if {$x0 <= [lindex $want 0] + 0.01 && $y0 <= [lindex $want 1] + 0.01 && $x1 >= [lindex $want 2] - 0.01 && $y1 >= [lindex $want 3] - 0.01} {
      set covered 1
    }
  }
  judge $covered "[$inst getName] has a 20 um placement halo"
}
if {$placed} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach area $keepouts {
      lassign $area x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 + 0.01 && [um [$box xMin]] < $x1 - 0.01 && [um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01} {
        if {$intruders < 5} { puts "      [$inst getName] lies in a macro halo" }
        incr intruders
      }
    }
  }
  judge [expr {$intruders == 0}] "$intruders cells inside macro halos"
}

# PINS
# Each group of ports lies on its edge and in its span, from the macro rows.
set die [$block getDieArea]
proc edge_of {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {none 0} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} { return [list west [um $y]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [um $y]] }
  if {[$box yMax] >= [$die yMax]} { return [list north [um $x]] }
  if {[$box yMin] <= [$die yMin]} { return [list south [um $x]] }
  return [list inside 0]
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set gap_x0 [um [[[dict get $rows 0 kern1] getBBox] xMax]]
set gap_x1 [um [[[dict get $rows 0 buf0] getBBox] xMin]]
set north_kern [um [[[dict get $rows 0 kern0] getBBox] yMin]]
set south_kern [um [[[dict get $rows 1 kern0] getBBox] yMax]]
set north_buf [um [[[dict get $rows 0 buf0] getBBox] yMin]]
set south_buf [um [[[dict get $rows 1 buf0] getBBox] yMax]]
set rules [list \
  {cell0_*}                         west  $middle $north_kern \
  {cell1_*}                         west  $south_kern $middle \
  {carrier0_* ifft0_* gi0_*}        east  $middle $north_buf \
  {carrier1_* ifft1_* gi1_*}        east  $south_buf $middle \
  {core_clk core_rst_n symbol_strobe} north $gap_x0 $gap_x1 \
  {fabric_clk fabric_rst_n s_axi_* scan_*} south $gap_x0 $gap_x1]
set ruled {}
foreach {patterns side low high} $rules {
  set wrong 0
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    dict set ruled $name 1
    incr count
    lassign [edge_of $bterm] at where
    if {$at ne $side || $where < $low || $where > $high} {
      if {$wrong < 3} { puts "      $name at $at [format %.2f $where]" }
      incr wrong
    }
  }
  judge [expr {$count > 0 && $wrong == 0}] [format "%d ports %s on the %s edge between %.1f and %.1f um (%d astray)" $count $patterns $side $low $high $wrong]
}
set stray [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [dict exists $ruled [$bterm getName]]} continue
  $bterm getName
}]
judge [expr {![llength $stray]}] "every signal port has a side ([llength $stray] without: [lrange $stray 0 4])"

# LAYERS
# Signals on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2.
set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
      if {(!$supply && [$layer getRoutingLevel] > $top_signal) || ($supply && [$layer getName] ne "TopMetal1")} { incr high }
    }
  }
}
judge [expr {$high == 0}] "$high port shapes off their layers (signals up to Metal5, supply on TopMetal1)"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
judge [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"
set settings [read [set file [open [file join [file dirname [info script]] .. flow load.tcl]]]]
close $file
set ranges [regexp -all -inline {set_routing_layers -signal (\w+)-(\w+)} $settings]
set within [expr {[llength $ranges] > 0}]
foreach {match low top} $ranges {
  if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > $top_signal} { set within 0 }
}
judge $within "the flow routes signals no higher than Metal5 ([lmap {m l t} $ranges {string cat $l-$t}])"

# SCAN CHAINS
# Nine chains from scan_in to scan_out through buffers and inverter pairs: 0 to 7 on core_clk, 8 on fabric_clk,
# at most 1,000 flops each, every scan flop on one chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc clock_port {net} {
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { return [clock_port [[$inst findITerm CLK] getNet]] }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} { return [clock_port [[$inst findITerm A] getNet]] }
  return ""
}
# Loads of a net, looking through buffers, and through inverters in pairs, which the routed
# layout's repairs put on some scan links.
proc loads_of {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [lindex [lmap i [$inst getITerms] { if {![$i isOutputSignal]} continue; set i }] 0]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_of [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    } elseif {!$inverted} {
      lappend found $iterm
    }
  }
  if {!$inverted} { foreach bterm [$net getBTerms] { lappend found $bterm } }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
if {!$placed} {
  judge [expr {[dict size $scan_flops] > 0}] "[dict size $scan_flops] flops are scan twins"
}
if {$placed} {
  set synchronizers {}
  set file [open $::env(SYNCHRONIZERS)]
  while {[gets $file line] >= 0} { if {$line ne ""} { lappend synchronizers $line } }
  close $file

  foreach chain {0 1 2 3 4 5 6 7 8} {
    set want [expr {$chain < 8 ? "core_clk" : "fabric_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set ends ""
    set broken ""
    while {$broken eq "" && $ends eq ""} {
      set next {}
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set ends [$load getName] }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {$ends ne ""} break
      if {[llength $next] != 1} { set broken "[llength $next] scan inputs after $length flops"; break }
      set inst [lindex $next 0]
      if {[dict get $scan_flops [$inst getName]]} { set broken "[$inst getName] on two chains"; break }
      dict set scan_flops [$inst getName] 1
      dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} { set broken "[$inst getName] drives nothing"; break }
    }
    judge [expr {$broken eq ""}] "chain $chain reaches scan_out\[$chain\] $broken"
    judge [expr {[dict keys $domains] eq [list $want]}] "chain $chain: $length flops on [dict keys $domains] ($want wanted)"
    judge [expr {$length <= 1000}] "chain $chain: $length flops (1,000 at most)"
  }
  set unchained [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
  judge [expr {![llength $unchained]}] "[llength $unchained] scan flops on no chain [lrange $unchained 0 2]"

  # A synchronizer stage that feeds a further stage may feed nothing else, the scan path included.
  set bad 0
  set checked 0
  foreach prefix $synchronizers {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $prefix.* [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { lappend members $inst }
    }
    foreach inst $members {
      set q [[$inst findITerm Q] getNet]
      if {$q eq "NULL"} continue
      set loads [loads_of $q]
      set stages [lmap load $loads { if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "D"} continue; $load getInst }]
      set inner [lmap stage $stages { if {$stage ni $members} continue; set stage }]
      if {![llength $inner]} continue
      incr checked
      foreach load $loads {
        if {[string match *dbBTerm* $load] || [$load getInst] ni $inner} {
          incr bad
          puts "      [$inst getName] feeds more than its next stage"
          break
        }
      }
    }
  }
  judge [expr {$bad == 0 && $checked > 0}] "$checked synchronizer stages feed only their next stage ($bad do not)"
}

# PORT REGISTERS
# A register that takes an input, or drives an output, through buffers, inverters or delay cells
# alone lies within 100 um of its pin. Clock, reset and scan pins have none, and a register that
# also captures another interface's port through logic is not counted. The register bus sets the
# limit: its 109 registers share the 110 um between the halos of the south gap, six to a row, so
# the last of 19 rows lies 81 um above the pins, and a register may sit up to 15 um to the side of
# its pin. The other groups have longer edges of free rows.
if {$placed} {
  set limit 100.0
  proc passes {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
  proc is_flop {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }
  proc interface {port} { regsub {_.*} $port {} }
  proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
      if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return ""
  }
  proc ends_after {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set next [[signal_pin $inst output] getNet]
        if {$next ne "NULL"} { lappend found {*}[ends_after $next] }
      } else {
        lappend found $iterm
      }
    }
    return $found
  }
  proc start_before {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [passes [$driver getInst]]} {
      set net [[signal_pin [$driver getInst] input] getNet]
      if {$net eq "NULL"} { return "" }
      set driver [driver_of $net]
    }
    return $driver
  }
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
  proc centre {box} { list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] }

  set buses {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* $port]} continue
    set registers {}
    if {[$bterm getIoType] eq "INPUT"} {
      set ends [ends_after $net]
      if {[lsearch -regexp [lmap iterm $ends { [$iterm getMTerm] getName }] {^(CLK|RESET_B|SET_B)$}] >= 0} continue
      foreach iterm $ends {
        if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} { lappend registers [$iterm getInst] }
      }
    } else {
      set driver [start_before $net]
      if {$driver ne "" && [is_flop [$driver getInst]]} { lappend registers [$driver getInst] }
    }
    set bus [regsub {\[\d+\]$} $port {}]
    if {![dict exists $buses $bus]} { dict set buses $bus {ports 0 count 0 sum 0.0 farthest -1.0 worst ""} }
    dict with buses $bus { incr ports }
    lassign [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] pin_x pin_y
    foreach register $registers {
      set foreign [lmap other [ports_behind [[$register findITerm D] getNet]] {
        if {[interface $other] eq [interface $port]} continue
        set other
      }]
      if {[llength $foreign]} continue
      lassign [centre [$register getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      dict with buses $bus {
        incr count
        set sum [expr {$sum + $distance}]
        if {$distance > $farthest} { set farthest $distance; set worst [$register getName] }
      }
    }
  }
  set unregistered {}
  foreach bus [lsort -dictionary [dict keys $buses]] {
    dict with buses $bus {
      if {$count == 0} { lappend unregistered $bus; continue }
      judge [expr {$farthest <= $limit}] [format "%-15s %2d ports, %2d registers, mean %6.1f um, farthest %6.1f um from its pin (%.0f at most)%s" \
        $bus $ports $count [expr {$sum / $count}] $farthest $limit [expr {$farthest > $limit ? " $worst" : ""}]]
    }
  }
  judge [expr {[dict size $buses] > [llength $unregistered]}] "port groups without a pin register: $unregistered"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
