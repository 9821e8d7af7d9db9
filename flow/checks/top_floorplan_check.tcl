source [file join [file dirname [info script]] .. top config.tcl]
source [file join [file dirname [info script]] floorplan_design.tcl]
set tech [ord::get_db_tech]

proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name"
    return -1
  }
  $layer getRoutingLevel
}

# PLANNED FLOORPLAN
# Origins are the lower left corners of the placed engines, in um.
set planned_engines {
  u_engine0 {0 0 R0}
  u_engine1 {1760 0 MY}
  u_engine2 {0 1980 MX}
  u_engine3 {1760 1980 R180}
}
set planned_spine {1540 1980}
set planned_mouth {1700 1760}          ;# channel between the west and east engines
set channel_limit 60.0

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set site_width 0.0
set row_height 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  break
}
if {$row_height == 0.0} {
  fail "the layout has no rows, so the rounding tolerance is unknown"
}
puts [format "check: die %.2f x %.2f um, site %.2f um, row %.2f um" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $site_width $row_height]

# ENGINES
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    dict set engines [$inst getName] $inst
  }
}
if {[lsort [dict keys $engines]] ne [lsort [dict keys $planned_engines]]} {
  fail "engine instances are [lsort [dict keys $engines]], planned [lsort [dict keys $planned_engines]]"
}
set boxes [dict create]
dict for {name place} $planned_engines {
  if {![dict exists $engines $name]} continue
  set inst [dict get $engines $name]
  lassign $place x y orientation
  lassign [microns [$inst getBBox]] left bottom right top
  dict set boxes $name [list $left $bottom $right $top]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is placed [$inst getOrient], planned $orientation"
  }
  if {abs($left - $x) > $site_width || abs($bottom - $y) > $row_height} {
    fail [format "%s is at %.2f, %.2f um, planned %g, %g" $name $left $bottom $x $y]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  puts [format "check: %s %s at %.2f, %.2f um" $name [$inst getOrient] $left $bottom]
}

# CHANNELS AND SPINE
set spine_bottom $die_bottom
set spine_top $die_top
if {[dict size $boxes] == 4} {
  foreach {west east half} {u_engine0 u_engine1 south u_engine2 u_engine3 north} {
    set width [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    if {$width < 0 || $width > $channel_limit} {
      fail [format "%s channel is %.2f um wide, limit %g um" $half $width $channel_limit]
    }
    puts [format "check: %s channel %.2f um" $half $width]
  }
  set spine_bottom [expr {max([lindex [dict get $boxes u_engine0] 3], [lindex [dict get $boxes u_engine1] 3])}]
  set spine_top [expr {min([lindex [dict get $boxes u_engine2] 1], [lindex [dict get $boxes u_engine3] 1])}]
  lassign $planned_spine planned_bottom planned_top
  if {abs($spine_bottom - $planned_bottom) > $row_height || abs($spine_top - $planned_top) > $row_height} {
    fail [format "spine is from y %.2f to %.2f um, planned %g to %g" $spine_bottom $spine_top $planned_bottom $planned_top]
  }
  puts [format "check: spine from y %.2f to %.2f um" $spine_bottom $spine_top]
}

# STAGING BUFFERS
set stage_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stage_master} continue
  incr stage_count
  lassign [microns [$inst getBBox]] left bottom right top
  if {$bottom < $spine_bottom || $top > $spine_top || $left < $die_left || $right > $die_right} {
    fail [format "staging buffer %s at %.2f, %.2f to %.2f, %.2f um is not inside the spine" [$inst getName] $left $bottom $right $top]
  }
}
if {$stage_count != 2} {
  fail "$stage_count staging buffers, planned 2"
}

# PINS
# Each signal port belongs to one group, on its edge and, where planned, within its span.
proc group_of {name} {
  if {[string match cin_* $name]} { return west }
  if {[string match dout_* $name]} { return east }
  if {$name in {clk rst_n hclk hresetn} || [string match ahb_* $name]} { return south }
  if {$name in {scan_en test_mode} || [string match scan_in* $name] || [string match scan_out* $name]} { return north }
  return ""
}

set highest_signal_level [level [lindex [split $signal_layers -] 1]]
set pin_counts [dict create west 0 east 0 south 0 north 0]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set group [group_of $name]
  if {$group eq ""} {
    fail "port $name is in no planned pin group"
    continue
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  dict incr pin_counts $group
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [microns $box] left bottom right top
      switch $group {
        west { set edge [expr {abs($left - $die_left) < 0.01}] }
        east { set edge [expr {abs($right - $die_right) < 0.01}] }
        south { set edge [expr {abs($bottom - $die_bottom) < 0.01}] }
        north { set edge [expr {abs($top - $die_top) < 0.01}] }
      }
      if {!$edge} {
        fail "port $name is not on the $group edge"
      }
      if {$group in {west east} && ($bottom < $spine_bottom || $top > $spine_top)} {
        fail [format "port %s at y %.2f is outside the spine" $name $bottom]
      }
      if {$group eq "south" && ($left < [lindex $planned_mouth 0] || $right > [lindex $planned_mouth 1])} {
        fail [format "port %s at x %.2f is outside the channel mouth" $name $left]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $highest_signal_level} {
        fail "port $name is on [[$box getTechLayer] getName], above the signal layers"
      }
    }
  }
}
puts "check: pins west [dict get $pin_counts west], east [dict get $pin_counts east], south [dict get $pin_counts south], north [dict get $pin_counts north]"

# LAYER SETTINGS
# Signals route on Metal1 to Metal5, the clock adds TopMetal1, and TopMetal2 carries supply only.
lassign [split $signal_layers -] lowest_signal highest_signal
lassign [split $clock_layers -] lowest_clock highest_clock
if {$lowest_signal ne "Metal1" || $highest_signal ne "Metal5"} {
  fail "signal layers are $signal_layers, planned Metal1-Metal5"
}
if {$lowest_clock ne "Metal1" || $highest_clock ne "TopMetal1"} {
  fail "clock layers are $clock_layers, planned Metal1-TopMetal1"
}
if {$supply_strap_layer ne "TopMetal2"} {
  fail "supply straps are on $supply_strap_layer, planned TopMetal2"
}
set supply_level [level TopMetal2]
foreach range [list $signal_layers $clock_layers] {
  if {[level [lindex [split $range -] 1]] >= $supply_level} {
    fail "routing layers $range reach TopMetal2"
  }
}

# LAYERS IN THE LAYOUT
# Special wires on TopMetal2 belong to supply nets. Routed signal wires stay on the signal layers,
# clock wires on the clock layers. A placed layout has no routed wires, which is reported.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} { return buffer }
  if {[string match {sg13g2_inv_*} $master]} { return inverter }
  return ""
}

# Clock nets run from the clock ports through buffers, inverters and clock gates.
set clock_nets [dict create]
set pending {}
foreach name {clk hclk} {
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    lappend pending [$port getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[repeater_kind $inst] ne "" && $pin eq "A"} {
      set next [repeater_output $inst]
    } elseif {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
}

set clock_level [level $highest_clock]
set supply_boxes 0
set routed_nets 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        if {$supply} {
          incr supply_boxes
        } else {
          fail "net [$net getName] has a special wire on TopMetal2"
        }
      }
    }
  }
  if {$supply} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set limit [expr {[dict exists $clock_nets [$net getName]] ? $clock_level : $highest_signal_level}]
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
if {$supply_boxes == 0} {
  fail "no supply strap on TopMetal2"
}
puts "check: $supply_boxes supply wires on TopMetal2, $routed_nets routed signal nets"

# SCAN CHAINS
# Engine chains run from scan_in[2e+c] to chain c of engine e and back to scan_out[2e+c] through
# buffers and pairs of inverters. The top's chains hold its own scan flops, each clocked from the
# chain's one clock port through buffers and clock gates.
proc scan_sinks {net {inversions 0}} {
  set sinks {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
      lappend sinks [list port [$port getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set next [repeater_output $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[scan_sinks $next [expr {$inversions + ($kind eq "inverter")}]]
      }
    } elseif {$pin eq "SCD"} {
      lappend sinks [list flop $iterm $inversions]
    } elseif {[[$inst getMaster] getName] eq $::engine_master && [string match scan_in* $pin]} {
      lappend sinks [list engine $iterm $inversions]
    }
  }
  return $sinks
}

proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return none
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {[repeater_kind $inst] ne ""} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  return loop
}

set chain_count [llength [lmap port [$block getBTerms] { if {![string match {scan_in*} [$port getName]]} continue; set port }]]
if {$chain_count != 11} {
  fail "$chain_count scan inputs, planned 11"
}
set planned_clocks [dict create]
foreach chain $clock_chains {
  dict set planned_clocks $chain clk
}
dict set planned_clocks $hclk_chain hclk
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  if {$chain < 8} {
    set engine "u_engine[expr {$chain / 2}]"
    set engine_chain [expr {$chain % 2}]
    set sinks [scan_sinks [$port getNet]]
    lassign [lindex $sinks 0] kind iterm inversions
    if {[llength $sinks] != 1 || $kind ne "engine" || [[$iterm getInst] getName] ne $engine
        || [[$iterm getMTerm] getName] ne "scan_in\[$engine_chain\]" || $inversions % 2} {
      fail "scan_in\[$chain\] does not feed chain $engine_chain of $engine alone"
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver inversions
    if {$kind ne "pin" || $driver ne "$engine/scan_out\[$engine_chain\]" || $inversions % 2} {
      fail "scan_out\[$chain\] is not driven by chain $engine_chain of $engine"
    }
    puts "check: chain $chain runs through chain $engine_chain of $engine"
    continue
  }
  if {![dict exists $planned_clocks $chain]} {
    fail "chain $chain has no planned clock"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks [dict create]
  set ended 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain has [llength $sinks] scan sinks after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind sink inversions
    if {$inversions % 2} {
      fail "chain $chain is inverted after $length flops"
    }
    if {$kind eq "port"} {
      if {$sink ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $sink"
      }
      set ended 1
      break
    }
    if {$kind ne "flop"} {
      fail "chain $chain enters an engine"
      break
    }
    set inst [$sink getInst]
    if {[dict exists $chained [$inst getName]]} {
      fail "[$inst getName] is in two chains or a loop"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    dict incr clocks [clock_port [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flops"
  }
  if {[dict keys $clocks] ne [list [dict get $planned_clocks $chain]]} {
    fail "chain $chain is clocked from [dict keys $clocks], planned [dict get $planned_clocks $chain] alone"
  }
  puts "check: chain $chain has $length scan flops on [dict keys $clocks]"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}

# SPARE CELLS
# The islands hold the plan's mix in the places that the spare stage gave them, with their inputs
# tied in the island and their outputs free. Spare flops stay outside the chains.
set spare_check_library 1
source [file join [file dirname [info script]] spare_check.tcl]
lassign [check_placed_spares $::env(CHECK_SPARES)] spare_islands spare_list

# VERDICT
foreach failure [lrange $failures 0 29] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "FAIL top floorplan: [llength $failures] failures"
  exit 1
}
puts "PASS top floorplan: engines, channels, spine, staging buffers, [llength [$block getBTerms]] ports, layers, $chain_count scan chains and [dict size $spare_islands] spare islands as planned"
