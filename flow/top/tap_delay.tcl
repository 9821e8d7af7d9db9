# TAP DELAY
# A chain of delay cells stands ahead of a tap buffer, each cell named after the tap with _delay and a
# number. The chain is sized so that the registers below the tap meet another group of registers
# at the same mean arrival.

# The registers below a net, through buffers and, where asked, through clock gates.
proc registers_below {net {through_gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::clock_buffers || [$master getName] in $::delay_masters} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet] $through_gates]
    } elseif {[$master getName] eq $::clock_gate_master} {
      if {$through_gates} {
        lappend found {*}[registers_below [[$inst findITerm GCLK] getNet] 1]
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc tap_net {tap} {
  [[[ord::get_db_block] findInst $tap] findITerm X] getNet
}

proc tap_arrivals {tap clock} {
  lmap corner {slow fast} { lindex [clock_arrival [get_pins $tap/X] $corner $clock] 0 }
}

proc delay_chain {tap} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${tap}_delay(\\d+)\$" [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  lmap pair [lsort -integer -index 0 $chain] { lindex $pair 1 }
}

# Each new cell goes in right ahead of the tap buffer.
proc insert_delay {tap master_name index} {
  set block [ord::get_db_block]
  set tap_inst [$block findInst $tap]
  set tap_input [$tap_inst findITerm A]
  set before [$tap_input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${tap}_delay$index]
  set after [odb::dbNet_create $block ${tap}_delay${index}_clock]
  $after setSigType CLOCK
  [$inst findITerm A] connect $before
  [$inst findITerm X] connect $after
  $tap_input disconnect
  $tap_input connect $after
  set box [$tap_inst getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  detailed_placement
  return $inst
}

proc remove_delay {tap inst} {
  set tap_input [[[ord::get_db_block] findInst $tap] findITerm A]
  set before [[$inst findITerm A] getNet]
  set after [[$inst findITerm X] getNet]
  $tap_input disconnect
  $tap_input connect $before
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $after
}

# What each master adds alone at the end of the chain, per corner, on placement estimates.
proc delay_steps {tap clock masters} {
  estimate_parasitics -placement
  lassign [tap_arrivals $tap $clock] base_slow base_fast
  set steps {}
  foreach master $masters {
    set inst [insert_delay $tap $master 999]
    estimate_parasitics -placement
    lassign [tap_arrivals $tap $clock] slow fast
    remove_delay $tap $inst
    dict set steps $master [list [expr {$slow - $base_slow}] [expr {$fast - $base_fast}]]
    puts [format "clock: %-22s adds %.3f ns slow, %.3f ns fast ahead of %s" $master [expr {$slow - $base_slow}] \
      [expr {$fast - $base_fast}] $tap]
  }
  return $steps
}

proc chain_delay {masters steps} {
  set slow 0.0
  set fast 0.0
  foreach master $masters {
    lassign [dict get $steps $master] step_slow step_fast
    set slow [expr {$slow + $step_slow}]
    set fast [expr {$fast + $step_fast}]
  }
  list $slow $fast
}

# Every mix of up to the allowed count of cells is scored by its worse error over the two corners,
# and the shorter of two equal mixes wins.
proc best_mix {wanted steps masters left {chosen {}}} {
  if {![llength $masters]} {
    lassign [chain_delay $chosen $steps] slow fast
    set error [expr {max(abs([dict get $wanted slow] - $slow), abs([dict get $wanted fast] - $fast))}]
    return [list $error $chosen]
  }
  set best {1e9 {}}
  set master [lindex $masters 0]
  for {set count 0} {$count <= $left} {incr count} {
    set tried [best_mix $wanted $steps [lrange $masters 1 end] [expr {$left - $count}] [concat $chosen [lrepeat $count $master]]]
    if {[lindex $tried 0] < [lindex $best 0] - 1e-6 ||
        (abs([lindex $tried 0] - [lindex $best 0]) < 1e-6 && [llength [lindex $tried 1]] < [llength [lindex $best 1]])} {
      set best $tried
    }
  }
  return $best
}

# The chain's cells and nets, from the net that feeds it to the tap's input, and the tap itself are
# kept from repair. They are opened for a change of the chain and closed again after it.
proc chain_objects {tap} {
  set tap_inst [[ord::get_db_block] findInst $tap]
  set chain [delay_chain $tap]
  set first [expr {[llength $chain] ? [lindex $chain 0] : $tap_inst}]
  set nets [list [[[$first findITerm A] getNet] getName]]
  foreach inst $chain {
    lappend nets [[[$inst findITerm X] getNet] getName]
  }
  list [concat [lmap inst $chain { $inst getName }] $tap] $nets
}

proc open_chain {tap} {
  lassign [chain_objects $tap] cells nets
  foreach name $cells {
    unset_dont_touch [get_cells $name]
  }
  foreach name $nets {
    unset_dont_touch [get_nets $name]
  }
}

proc close_chain {tap} {
  lassign [chain_objects $tap] cells nets
  foreach name $cells {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
  }
  foreach name $nets {
    set_dont_touch [get_nets $name]
  }
}

# Replaces the chain by the given masters. The chain must be open.
proc build_chain {tap masters} {
  foreach inst [lreverse [delay_chain $tap]] {
    remove_delay $tap $inst
  }
  set index 0
  foreach master $masters {
    insert_delay $tap $master $index
    incr index
  }
}

# Sizes the chain ahead of a tap for the delay that is still wanted, per corner, and returns the
# masters before and after.
proc size_chain {tap clock left} {
  set chain [lmap inst [delay_chain $tap] { [$inst getMaster] getName }]
  open_chain $tap
  set steps [delay_steps $tap $clock $::delay_masters]
  lassign [chain_delay $chain $steps] chain_slow chain_fast
  set wanted [dict create slow [expr {$chain_slow + [dict get $left slow]}] fast [expr {$chain_fast + [dict get $left fast]}]]
  lassign [best_mix $wanted $steps $::delay_masters $::delay_cells_max] error mix
  if {$mix ne $chain} {
    build_chain $tap $mix
  }
  close_chain $tap
  list $chain $mix
}

# GROUP MEANS
proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The delay still wanted ahead of the spine tap, per corner: the engines' registers, as their taps
# plus the engine's own mean, less the spine's registers.
proc spine_offsets {engine_figures} {
  set registers [registers_below [tap_net clock_tap_spine]]
  set wanted {}
  foreach corner {slow fast} {
    set engine_mean [lindex [dict get $engine_figures $corner] 1]
    set taps [lmap inst [instances_of $::engine_master] { lindex [clock_arrival [get_pins [$inst getName]/clk] $corner] 0 }]
    set spine_mean [lindex [arrival_spread $registers $corner] 1]
    dict set wanted $corner [expr {[mean_of $taps] + $engine_mean - $spine_mean}]
  }
  return $wanted
}

# The delay still wanted ahead of the free hclk tap: the registers behind the table's clock gates
# less the free ones.
proc hclk_offsets {} {
  set free [registers_below [tap_net clock_hclk_free]]
  set gated [registers_below [tap_net clock_hclk_gates] 1]
  set wanted {}
  foreach corner {slow fast} {
    dict set wanted $corner [expr {[lindex [arrival_spread $gated $corner hclk] 1] - [lindex [arrival_spread $free $corner hclk] 1]}]
  }
  return $wanted
}

proc tap_offsets {tap engine_figures} {
  if {$tap eq "clock_tap_spine"} {
    return [spine_offsets $engine_figures]
  }
  return [hclk_offsets]
}
