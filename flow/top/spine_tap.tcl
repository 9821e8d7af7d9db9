source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] tap_delay.tcl]

read_corner_stage 10_route $::tree_layers
read_flow_sdc 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap clock_tap_spine
set work_dir $stage_dir/10_1_spine_tap
set report_dir $stage_dir/reports
file mkdir $report_dir

# OFFSETS
# The spine registers' mean less the engines' at each corner, from the flat sessions on the routed top.
set before {}
foreach corner {slow fast} {
  set in [open $work_dir/before_$corner.txt]
  dict set before $corner [dict get [read $in] offset]
  close $in
}
puts [format "spine tap: flat timing puts the spine %+.4f ns slow and %+.4f ns fast from the engines" \
  [dict get $before slow] [dict get $before fast]]

# WIRES
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set found {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $found
}

set wires [dict create]
foreach net [$block getNets] {
  dict set wires [$net getName] [wire_shapes $net]
}

# The signal nets at the chain's cells and at the tap's input, each with its pins.
proc chain_nets {tap} {
  set tap_inst [$::block findInst $tap]
  set iterms [list [$tap_inst findITerm A]]
  foreach inst [delay_chain $tap] {
    lappend iterms [$inst findITerm A] [$inst findITerm X]
  }
  set found {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    dict set found [$net getName] [lsort [lmap pin [$net getITerms] { $pin getName }]]
  }
  return $found
}

set nets_before [chain_nets $tap]
set chain_before [lmap inst [delay_chain $tap] { [$inst getMaster] getName }]

# ROOM
# The fill cells near the tap make way, and every other cell is held, so that detailed placement
# moves the chain's new cells alone. The rows are filled again once the chain stands.
set room 24.0                            ;# um each way from the tap's centre
set tap_box [[$block findInst $tap] getBBox]
set centre_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
set centre_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
set reach [expr {round($room * $dbu)}]
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x - $reach || [$box xMin] > $centre_x + $reach ||
      [$box yMax] < $centre_y - $reach || [$box yMin] > $centre_y + $reach} continue
  odb::dbInst_destroy $inst
  incr cleared
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "spine tap: $cleared fill cells cleared within $room um of $tap, [llength $held] cells held"

# CHAIN
# Each master's step is measured alone ahead of the tap, as the tree stage does, and the mix whose
# worse offset over the two corners is least is chosen. The spine tap's lead over the engine taps
# is measured directly on the old and the new chain, under the same estimates, to check the sum.
proc spine_lead {tap} {
  set engines [lmap inst [instances_of $::engine_master] { $inst getName }]
  set lead {}
  foreach corner {slow fast} {
    set taps [lmap name $engines { lindex [clock_arrival [get_pins $name/clk] $corner] 0 }]
    set spine [lindex [clock_arrival [get_pins $tap/X] $corner] 0]
    dict set lead $corner [expr {$spine - [tcl::mathop::+ {*}$taps] / [llength $taps]}]
  }
  return $lead
}

global_route -start_incremental
open_chain $tap
estimate_parasitics -placement
set lead_before [spine_lead $tap]
set steps [delay_steps $tap clk $delay_masters]
lassign [chain_delay $chain_before $steps] chain_slow chain_fast
set wanted [dict create slow [expr {$chain_slow - [dict get $before slow]}] fast [expr {$chain_fast - [dict get $before fast]}]]
lassign [best_mix $wanted $steps $delay_masters $delay_cells_max] error chain_after

# The chain keeps its cells up to the first that changes, so that the net from the tree's centre
# keeps its wiring wherever the first cell stays.
set kept 0
set old_cells [delay_chain $tap]
while {$kept < [llength $old_cells] && $kept < [llength $chain_after] &&
       [[[lindex $old_cells $kept] getMaster] getName] eq [lindex $chain_after $kept]} {
  incr kept
}
foreach inst [lreverse [lrange $old_cells $kept end]] {
  remove_delay $tap $inst
}
for {set index $kept} {$index < [llength $chain_after]} {incr index} {
  insert_delay $tap [lindex $chain_after $index] $index
}
close_chain $tap
estimate_parasitics -placement
set lead_after [spine_lead $tap]
set predicted {}
foreach corner {slow fast} {
  dict set predicted $corner [expr {[dict get $before $corner] + [dict get $lead_after $corner] - [dict get $lead_before $corner]}]
}
puts [format "spine tap: chain (%s) becomes (%s), %d cells kept, %+.4f ns slow and %+.4f ns fast expected" \
  [join $chain_before { }] [join $chain_after { }] $kept [dict get $predicted slow] [dict get $predicted fast]]

# PLACEMENT
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ROUTE
# The nets whose pins changed lose their wires and are routed again. Every other net keeps its wiring.
set nets_after [chain_nets $tap]
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/10_1_spine_tap_congestion.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $tree_layers -] 1]
detailed_route -output_drc $report_dir/10_1_spine_tap_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
puts "spine tap: [llength $rerouted] nets routed again: $rerouted"

write_stage 10_1_spine_tap

# CHECKS
set failures [route_failures $report_dir/10_1_spine_tap_drc.rpt $report_dir/10_1_spine_tap_antennas.txt]
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $rerouted} {
    if {[$net getWire] eq "NULL"} {
      lappend failures "chain net $name has no wiring"
    }
    continue
  }
  if {![dict exists $wires $name] || [wire_shapes $net] ne [dict get $wires $name]} {
    lappend changed $name
  }
}
foreach name [dict keys $wires] {
  if {[$block findNet $name] eq "NULL" && ![dict exists $nets_before $name]} {
    lappend changed $name
  }
}
puts "spine tap: [llength $changed] nets outside the chain changed their wiring"
if {[llength $changed]} {
  lappend failures "[llength $changed] nets outside the chain changed their wiring: [lrange $changed 0 9]"
}

set out [open $work_dir/chain.txt w]
puts $out [list before $chain_before after $chain_after kept $kept rerouted $rerouted cleared $cleared \
  expected [dict map {corner offset} $predicted { format %.4f $offset }]]
close $out
finish_stage $failures
