source [file join [file dirname [info script]] .. engine config.tcl]
source [file join [file dirname [info script]] floorplan_design.tcl]

# OUTLINE AND UTILIZATION
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
if {abs($die_right - $die_left - $die_width) > 0.01 || abs($die_top - $die_bottom - $die_height) > 0.01} {
  fail "die is [expr {$die_right - $die_left}] x [expr {$die_top - $die_bottom}] um, planned $die_width x $die_height"
}
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend memories $inst
  }
}
set utilization [expr {100 * $used / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, planned %.1f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
}

# MEMORIES
# No memory is turned. The forward-metric memories lie on the south edge with
# their pin edges facing north, the others on the north edge facing south.
set planned [dict create $forward_master {MX south} $extrinsic_master {R0 north} $llr_master {R0 north}]
set counts [dict create $forward_master 0 $extrinsic_master 0 $llr_master 0]
foreach inst $memories {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $planned $master]} {
    fail "unplanned macro $name ($master)"
    continue
  }
  dict incr counts $master
  lassign [dict get $planned $master] orientation side
  if {[$inst getOrient] ne $orientation} {
    fail "$name is placed [$inst getOrient], planned $orientation"
  }
  lassign [microns [$inst getBBox]] left bottom right top
  if {$side eq "south" && $bottom - $core_bottom > 4.0} {
    fail "$name is not on the south edge"
  }
  if {$side eq "north" && $core_top - $top > 4.0} {
    fail "$name is not on the north edge"
  }
}
dict for {master count} [dict create $forward_master 2 $extrinsic_master 1 $llr_master 1] {
  if {[dict get $counts $master] != $count} {
    fail "[dict get $counts $master] of $master, planned $count"
  }
}

# KEEP-OUTS
# The band in front of each pin edge is free of other macros and inside the
# outline. The pins lie on the master's bottom edge, so the orientation tells
# which way they face.
foreach inst $memories {
  lassign [microns [$inst getBBox]] left bottom right top
  switch [$inst getOrient] {
    R0 { set band [list $left [expr {$bottom - $pin_keepout}] $right $bottom] }
    MX { set band [list $left $top $right [expr {$top + $pin_keepout}]] }
    default { fail "[$inst getName] is turned, so its pin edge has no planned band"; continue }
  }
  lassign $band band_left band_bottom band_right band_top
  if {$band_bottom < $die_bottom || $band_top > $die_top} {
    fail "pin edge of [$inst getName] lies within $pin_keepout um of the outline"
  }
  foreach other $memories {
    if {$other eq $inst} continue
    lassign [microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$band_left < $other_right && $other_left < $band_right && $band_bottom < $other_top && $other_bottom < $band_top} {
      fail "pin edge of [$inst getName] lies within $pin_keepout um of [$other getName]"
    }
  }
}

# PINS
# Every signal pin is on the north edge, east of the LLR memory's keep-out.
set llr_right 0.0
foreach inst $memories {
  if {[[$inst getMaster] getName] eq $llr_master} {
    set llr_right [lindex [microns [$inst getBBox]] 2]
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail "port [$port getName] has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [microns $box] left bottom right top
      if {abs($top - $die_top) > 0.01} {
        fail "port [$port getName] is not on the north edge"
      } elseif {$left < $llr_right + $pin_keepout} {
        fail "port [$port getName] lies over the memories"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port [$port getName] is above $top_signal_layer"
      }
    }
  }
}

# ROUTING LAYERS
lassign [split $signal_layers -] lowest_signal highest_signal
if {$highest_signal ne $top_signal_layer || [lindex [split $clock_layers -] 1] ne $top_signal_layer} {
  fail "signal layers $signal_layers and clock layers $clock_layers do not end at $top_signal_layer"
}
if {[[[ord::get_db_tech] findLayer $lowest_signal] getRoutingLevel] < 1} {
  fail "signal layers start below Metal1"
}

# SUPPLY LAYERS
# The grid uses Metal1 rails, Metal5 straps over the memories and TopMetal1
# straps, which are the only supply pins.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  set strap_boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      if {$layer eq $memory_strap_layer} {
        lappend strap_boxes [microns $box]
      }
    }
  }
  foreach layer [list Metal1 $memory_strap_layer $pin_strap_layer] {
    if {![dict exists $layers $layer]} {
      fail "$name has no wires on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni [list Metal1 $memory_strap_layer $pin_strap_layer]} {
      fail "$name has wires on $layer"
    }
  }
  # Every Metal4 supply pin of every memory is crossed by a strap of its net.
  foreach inst $memories {
    set missed 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "Metal4"} continue
        lassign [microns $rect] pin_left pin_bottom pin_right pin_top
        set crossed 0
        foreach box $strap_boxes {
          lassign $box strap_left strap_bottom strap_right strap_top
          if {$strap_bottom >= $pin_bottom && $strap_top <= $pin_top && $strap_left < $pin_right && $strap_right > $pin_left} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          incr missed
        }
      }
    }
    if {$missed} {
      fail "$missed supply pins of [$inst getName] on $name are crossed by no $memory_strap_layer strap"
    }
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_strap_layer} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SPARE CELLS
# The islands hold the plan's mix in the places that the spare stage gave them, with their inputs
# tied in the island and their outputs free. Spare flops stay outside the chains.
set spare_check_library 1
source [file join [file dirname [info script]] spare_check.tcl]
lassign [check_placed_spares $::env(CHECK_SPARES)] spare_islands spare_list

# SCAN CHAINS
# Each chain runs from scan_in through a lockup latch, the scan flops and a
# second lockup latch to scan_out, possibly through buffers. Every scan flop
# is in exactly one chain, and no chain ends on a synchronizer's first stage.
# Buffers and inverters that repair put into a net are followed, counting
# the inversions.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_buf_*} $master]} { return buffer }
  if {[string match {sg13g2_inv_*} $master]} { return inverter }
  return ""
}

# The scan data sinks that a net reaches, each with its inversion count.
proc scan_sinks {net {inversions 0}} {
  set sinks {}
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
    } elseif {$pin eq "SCD" || ([[$inst getMaster] getName] eq $::lockup_master && $pin eq "D")} {
      lappend sinks [list $iterm $inversions]
    }
  }
  return $sinks
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops [lmap inst [$block getInsts] { if {[$inst findITerm SCD] eq "NULL"} continue; set inst }]
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  set sinks [scan_sinks [$port getNet]]
  set length 0
  set lockups 0
  set last ""
  set ended 0
  while {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] sink inversions
    if {$inversions % 2} {
      fail "chain $chain is inverted before [[$sink getInst] getName]"
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr lockups
      lassign [source_of [[$inst findITerm RESET_B] getNet]] kind driver inversions
      if {$kind ne "pin" || ![string match */L_HI $driver] || $inversions} {
        fail "lockup latch [$inst getName] does not have RESET_B tied high"
      }
      if {[[$inst findITerm GATE_N] getNet] ne $clock_net} {
        fail "lockup latch [$inst getName] is not clocked by clk"
      }
      set out [[$inst findITerm Q] getNet]
      if {$lockups == 2} {
        lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver inversions
        if {$kind ne "pin" || $driver ne "[$inst getName]/Q" || $inversions % 2} {
          fail "chain $chain does not end at scan_out\[$chain\]"
        }
        set ended 1
        break
      }
    } else {
      if {[dict exists $chained [$inst getName]]} {
        fail "[$inst getName] is in two chains or a loop"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set last $inst
      lassign [source_of [[$inst findITerm SCE] getNet]] kind driver inversions
      if {$kind ne "port" || $driver ne "scan_en" || $inversions % 2} {
        fail "scan enable of [$inst getName] does not come from scan_en"
      }
      set out [[$inst findITerm Q] getNet]
    }
    set sinks [expr {$out eq "NULL" ? {} : [scan_sinks $out]}]
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flops and $lockups lockup latches"
  }
  if {$last ne ""} {
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  puts "check: chain $chain has $length scan flops between two lockup latches"
}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCD] eq "NULL" \
      && [$master getName] ni [list $lockup_master $clock_gate_master] && ![dict exists $spare_list [$inst getName]]} {
    fail "[$inst getName] ([$master getName]) is a register without scan"
  }
}

# CLOCK GATES
# Each gate drives at least gate_register_minimum registers and no memory, is
# opened by scan_en, and takes its enable from registers through a short cone
# that no mission port enters. The test ports may: test_mode reaches the gates
# that open in reset through the reset synchronizer's bypass, and the
# constraints hold it constant in every mode.
set gate_register_minimum 16
set enable_cone_depth 8
set enable_test_ports {test_mode scan_en}

# The ports in the fanin cone of a net, up to the registers, and the cone's depth in logic cells.
# Buffers and inverters that repair put into a net add no depth.
proc cone_ports {net depth} {
  set ports {}
  set deepest $depth
  foreach port [$net getBTerms] {
    lappend ports [$port getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    set step [expr {[repeater_kind $inst] eq "" ? 1 : 0}]
    if {$depth + $step > $::enable_cone_depth} {
      return [list $ports [expr {$depth + $step}]]
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      lassign [cone_ports [$input getNet] [expr {$depth + $step}]] more reached
      lappend ports {*}$more
      set deepest [expr {max($deepest, $reached)}]
    }
  }
  return [list [lsort -unique $ports] $deepest]
}

set clock_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master || [dict exists $spare_list [$inst getName]]} continue
  incr clock_gates
  set name [$inst getName]
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      fail "memory [[$iterm getInst] getName] is clocked below the clock gate $name"
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {$registers < $gate_register_minimum} {
    fail "clock gate $name drives $registers registers, fewer than $gate_register_minimum"
  }
  lassign [source_of [[$inst findITerm SCE] getNet]] kind source
  if {$kind ne "port" || $source ne "scan_en"} {
    fail "clock gate $name is opened by $kind $source, not by the port scan_en"
  }
  lassign [cone_ports [[$inst findITerm GATE] getNet] 0] ports depth
  set ports [lmap port $ports { expr {$port in $enable_test_ports ? [continue] : $port} }]
  if {[llength $ports]} {
    fail "clock gate $name has the port [join $ports {, }] in its enable"
  }
  if {$depth > $enable_cone_depth} {
    fail "clock gate $name has an enable cone deeper than $enable_cone_depth cells"
  }
}

# VERDICT
puts [format "check: utilization %.1f%%, %d memories, %d scan flops, %d clock gates" $utilization [llength $memories] \
  [llength $scan_flops] $clock_gates]
foreach failure [lrange $failures 0 24] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: all floorplan, scan and spare targets met"
