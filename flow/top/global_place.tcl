source [file join [file dirname [info script]] load.tcl]

read_stage 4_grid
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set scan_master [lindex $scan_masters 1]

# OUTPUT STAGE
# The output and skid registers of the collector sit at the east end of the spine, beside the
# dout pins, so that the long way from the collector to the pins is a register-to-register path
# and the output budget keeps only the last few microns. An inclusive region holds them there.
set die [$block getDieArea]
set spine_bottom [tcl::mathfunc::max {*}[lmap inst [instances_of $engine_master] {
  expr {[lindex [inst_box $inst] 1] < [microns [$die yMax]] / 2 ? [lindex [inst_box $inst] 3] : 0}
}]]
set region_box [list [expr {[microns [$die xMax]] - $output_stage_width}] [expr {$spine_bottom + $row_halo}] \
  [expr {[microns [$die xMax]] - $output_stage_margin}] [expr {$spine_bottom + $spine_height - $row_halo}]]
set output_stage {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  foreach pattern $output_stage_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend output_stage $inst
      break
    }
  }
}
if {[llength $output_stage] != $output_stage_count} {
  error "found [llength $output_stage] output stage registers, expected $output_stage_count"
}
set region [odb::dbRegion_create $block output_stage]
odb::dbBox_create $region {*}[lmap value $region_box { expr {round($value * [$block getDbUnitsPerMicron])} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region output_stage]
foreach inst $output_stage {
  $group addInst $inst
}
puts "output stage: [llength $output_stage] registers in [format {%.1f %.1f %.1f %.1f} {*}$region_box]"

# FIRST PLACEMENT
global_placement -density $place_density

# CLOCK DOMAINS
# The clock of a flop is found by walking back from its clock pin through buffers, inverters
# and clock gates to a port.
proc signal_inputs {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend found $pin
    }
  }
  return $found
}

proc driver_of_net {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [list inst [$candidate getInst]]
    }
  }
  return {}
}

proc clock_root {iterm} {
  while 1 {
    lassign [driver_of_net [$iterm getNet]] kind source
    switch $kind {
      port {
        return $source
      }
      inst {
        set clock_input [$source findITerm CLK]
        set inputs [signal_inputs $source]
        if {$clock_input ne "NULL"} {
          set iterm $clock_input
        } elseif {[llength $inputs] == 1} {
          set iterm [lindex $inputs 0]
        } else {
          error "a clock passes through [$source getName], which is not a buffer or a clock gate"
        }
      }
      default {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
      }
    }
  }
}

set flops [instances_of $scan_master]
set domain {}
foreach inst $flops {
  dict lappend domain [clock_root [$inst findITerm CLK]] $inst
}
if {[lsort [dict keys $domain]] ne {clk hclk}} {
  error "scan flops are clocked from [dict keys $domain], not from clk and hclk"
}

# SYNCHRONIZER FIRST STAGES
# No chain may end on the first stage of a synchronizer, whose output can be metastable. Such a
# stage takes its data straight from a flop of the other clock or from a reset port.
set flop_clock {}
dict for {clock members} $domain {
  foreach inst $members {
    dict set flop_clock [$inst getName] $clock
  }
}

proc first_stage {inst} {
  lassign [driver_of_net [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n hresetn}}]
  }
  if {$kind eq "inst" && [dict exists $::flop_clock [$source getName]]} {
    return [expr {[dict get $::flop_clock [$source getName]] ne [dict get $::flop_clock [$inst getName]]}]
  }
  return 0
}

# CHAIN ORDER
# A chain leaves from the end of its area nearest the channel, sweeps out along the northern
# half of its flops and comes back along the southern half, so that it ends near where it
# began.
proc centre {inst} {
  lassign [inst_box $inst] left bottom right top
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc chain_order {members home} {
  set xs [lmap inst $members { lindex [centre $inst] 0 }]
  set ys [lmap inst $members { lindex [centre $inst] 1 }]
  set middle [median $ys]
  set outward [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < $home ? "-decreasing" : "-increasing"}]
  set north {}
  set south {}
  foreach inst $members x $xs y $ys {
    if {$y >= $middle} {
      lappend north [list $x $inst]
    } else {
      lappend south [list $x $inst]
    }
  }
  set back [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
  set order [concat [lsort -real -index 0 $outward $north] [lsort -real -index 0 $back $south]]
  set order [lmap pair $order { lindex $pair 1 }]

  # Moves the last flop that is no first stage to the end of the chain.
  if {[first_stage [lindex $order end]]} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $order $index]]} break
    }
    if {$index < 0} {
      error "every flop of a chain is a synchronizer's first stage"
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
  }
  return $order
}

# The two clk chains take the western and the eastern half of the clk flops.
set clk_flops [lmap pair [lsort -real -index 0 [lmap inst [dict get $domain clk] { list [lindex [centre $inst] 0] $inst }]] { lindex $pair 1 }]
set half [expr {[llength $clk_flops] / 2}]
set chains [dict create \
  [lindex $clock_chains 0] [lrange $clk_flops 0 [expr {$half - 1}]] \
  [lindex $clock_chains 1] [lrange $clk_flops $half end] \
  $hclk_chain [dict get $domain hclk]]

# STITCHING
# The scan input port drives the first flop's scan data, each flop's Q the next one's, and the
# last Q reaches the scan output through the cell that tied the port low in synthesis.
proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc drive_output {name net} {
  set port [$::block findBTerm $name]
  lassign [driver_of_net [$port getNet]] kind driver
  if {$kind eq "inst"} {
    set inputs [signal_inputs $driver]
    if {[llength $inputs] == 1} {
      set input [lindex $inputs 0]
      $input disconnect
      $input connect $net
      return
    }
  }
  $port disconnect
  $port connect $net
}

set home [expr {[lindex [inst_box [$block findInst u_engine0]] 2] + $channel_width / 2}]
dict for {chain members} $chains {
  set order [chain_order $members $home]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }
  drive_output "scan_out\[$chain\]" $previous
  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan: chain %d, %s, %d flops from %s to %s" $chain [dict get $flop_clock [$first getName]] \
    [llength $order] [$first getName] [$last getName]]
}

# CHAIN CHECK
# Each chain is walked again from its scan input, through every flop's scan data, to its scan
# output.
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] drives the scan data of [llength $found] flops"
  }
  return $found
}

proc has_port {net name} {
  expr {$name in [lmap port [$net getBTerms] { $port getName }]}
}

# The scan output hangs on the last Q directly or behind the one buffer that synthesis gave it.
proc reaches_port {net name} {
  if {[has_port $net $name]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [has_port [$out getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

dict for {chain members} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {[set inst [next_flop $net]] ne ""} {
    incr count
    set net [[$inst findITerm Q] getNet]
  }
  if {$count != [llength $members] || ![reaches_port $net "scan_out\[$chain\]"]} {
    error "chain $chain holds $count of [llength $members] flops or does not reach its scan output"
  }
}

# The engines' chains pass through the top: scan_in[2e+c] feeds chain c of engine e, whose end
# drives scan_out[2e+c], with nothing but buffers and pairs of inverters on the way.
proc repeater {inst} {
  expr {[llength [signal_inputs $inst]] == 1 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}
}

proc inverts {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The pins that a net reaches through repeaters, each with the count of inversions on the way.
proc loads_through {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend found {*}[loads_through [[output_of $inst] getNet] [expr {$inversions + [inverts $inst]}]]
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName] $inversions]
    }
  }
  return $found
}

# The pin that drives a net through repeaters, with the count of inversions on the way.
proc source_through {net} {
  set inversions 0
  while 1 {
    lassign [driver_of_net $net] kind inst
    if {$kind ne "inst"} {
      return {}
    }
    if {![repeater $inst]} break
    incr inversions [inverts $inst]
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      return [list $inst [[$iterm getMTerm] getName] $inversions]
    }
  }
}

foreach inst [instances_of $engine_master] {
  regexp {(\d+)$} [$inst getName] -> engine
  foreach chain {0 1} {
    set port [expr {2 * $engine + $chain}]
    set loads [loads_through [[$block findBTerm "scan_in\[$port\]"] getNet]]
    lassign [lindex $loads 0] load pin inversions
    if {[llength $loads] != 1 || $load ne $inst || $pin ne "scan_in\[$chain\]" || $inversions % 2} {
      error "scan_in\[$port\] does not feed chain $chain of [$inst getName] alone"
    }
    lassign [source_through [[$block findBTerm "scan_out\[$port\]"] getNet]] source pin inversions
    if {$source ne $inst || $pin ne "scan_out\[$chain\]" || $inversions % 2} {
      error "scan_out\[$port\] is not driven by chain $chain of [$inst getName]"
    }
  }
}

# SECOND PLACEMENT
global_placement -incremental -density $place_density

write_stage 5_global_place
