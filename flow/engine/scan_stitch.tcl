source [file join [file dirname [info script]] load.tcl]

read_stage 5_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Orders flops down one half of a region in bands and up the other half, so
# that a chain starts and ends at the north edge near the scan ports.
proc sweep {flops} {
  set by_x [lsort -real -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {int([lindex $entry 2] / $::chain_band)}] $entry
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_order [lreverse $band_order]
    }
    set flip 0
    foreach band $band_order {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# FLOPS BY CHAIN
# Repair may have resized scan flops, so they are found by their scan data pin.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set by_x [lsort -real -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]

set clock_net [[$block findBTerm clk] getNet]
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]

# A lockup latch is placed at its scan port, so that the half period that it
# adds is not spent on a wire across the engine.
proc add_lockup {name port data_net} {
  set latch [odb::dbInst_create $::block $::lockup $name]
  set tie [odb::dbInst_create $::block $::tie_high "$name.tie"]
  set pin [$port getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2.0, [$core xMin]), [$core xMax]) / $::dbu}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2.0, [$core yMin]), [$core yMax] - 10 * $::dbu) / $::dbu}]
  foreach inst [list $latch $tie] {
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $::block "$name.reset_b"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $::clock_net
  [$latch findITerm D] connect $data_net
  return $latch
}

# STITCHING
# Each chain starts and ends on a latch that opens while the clock is low, so
# the top's registers see scan data half a period after the engine's edge.
set report {}
set released {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lmap entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 0 }]
  set order [sweep $members]

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $order] - 1}]
  if {[is_first_stage [lindex $order $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index]]} break
    }
    set moved [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $last]]
    set order [lreplace $order $last $last $moved]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set head [add_lockup "scan_lockup_in_$chain" $scan_in $in_net]
  set previous [output_net $head Q]
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail [add_lockup "scan_lockup_out_$chain" $scan_out $previous]

  # The RTL ties scan_out low. Its driver lets go of the port, and the tail
  # latch takes it.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend released [[$iterm getInst] getName]
    }
  }
  [$tail findITerm Q] connect $out_net

  lappend report "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# The cells that drove the scan outputs, and those that only fed them, go.
proc loaded {net} {
  expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}
}
while {[llength $released]} {
  set inst [$block findInst [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$inst eq "NULL"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [loaded [$iterm getNet]]} {
      set used 1
    }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![loaded $net]} {
        lappend released [[$driver getInst] getName]
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
global_connect

foreach line $report {
  puts "scan: $line"
}
write_stage 6_stitch
