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

# The signal nets at the chain's cells and at the tap's input, each with its pins and their cells'
# masters and places, since a new cell may take an old one's name.
proc chain_nets {tap} {
  set tap_inst [$::block findInst $tap]
  set iterms [list [$tap_inst findITerm A]]
  foreach inst [delay_chain $tap] {
    lappend iterms [$inst findITerm A] [$inst findITerm X]
  }
  set found {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$pin getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set nets_before [chain_nets $tap]
set chain_before [lmap inst [delay_chain $tap] { [$inst getMaster] getName }]
set cells_before [lmap inst [delay_chain $tap] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] }]

# ROOM
# The fill cells near the tap make way, and every other cell is held, so that detailed placement
# moves the chain's new cells alone. The fill cells go back where the chain leaves them room.
set room 40.0                            ;# um each way from the tap's centre
set tap_box [[$block findInst $tap] getBBox]
set centre_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
set centre_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
set reach [expr {round($room * $dbu)}]
set window [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] [expr {$centre_x + $reach}] \
  [expr {$centre_y + $reach}]]

proc overlaps {box left bottom right top} {
  expr {[lindex $box 0] < $right && [lindex $box 2] > $left && [lindex $box 1] < $top && [lindex $box 3] > $bottom}
}

set cleared {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  if {![overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  lappend cleared [list [$inst getName] [$inst getMaster] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $inst
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "spine tap: [llength $cleared] fill cells cleared within $room um of $tap, [llength $held] cells held"

# SITES
# Detailed placement would put a new cell on the nearest free site, which can lie under another
# net's wiring. Each new cell goes instead on the free site nearest the tap where no other net's
# wiring on the lowest metal or its vias overlaps it, and none on the next metal or its vias comes
# within a track of its pins. Elsewhere the router would move that net's wiring.
set wiring_low {}
set wiring_pins {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets_before [$net getName]]} continue
  set box [$wire getBBox]
  if {![overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set level [[expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$level == 1} {
      lappend wiring_low $box
    }
    if {$level <= 2} {
      lappend wiring_pins $box
    }
  }
}
set track [[[ord::get_db_tech] findRoutingLayer 2] getPitch]

proc hits {box boxes} {
  foreach other $boxes {
    if {[overlaps $other {*}$box]} {
      return 1
    }
  }
  return 0
}

proc place_by_tap {inst} {
  lassign $::window left bottom right top
  set taken {}
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {$other ne $inst && [overlaps $::window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set sites {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < $bottom || $row_y + $height > $top} continue
    set step [[$row getSite] getWidth]
    set first [expr {max(0, int(ceil(double($left - $row_x) / $step)))}]
    set last [expr {min([$row getSiteCount] - 1, int(floor(double($right - $width - $row_x) / $step)))}]
    for {set index $first} {$index <= $last} {incr index} {
      set x [expr {$row_x + $index * $step}]
      set distance [expr {abs($x + $width / 2 - $::centre_x) + abs($row_y + $height / 2 - $::centre_y)}]
      lappend sites [list $distance $x $row_y [$row getOrient]]
    }
  }
  foreach site [lsort -real -index 0 $sites] {
    lassign $site distance x y orient
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[hits $box $taken] || [hits $box $::wiring_low]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    set clear 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set reach [list [expr {[$pin xMin] - $::track}] [expr {[$pin yMin] - $::track}] \
        [expr {[$pin xMax] + $::track}] [expr {[$pin yMax] + $::track}]]
      if {[hits $reach $::wiring_pins]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setPlacementStatus FIRM
      return 1
    }
  }
  return 0
}

# CHAIN
# Each master's step is measured alone ahead of the tap, as the tree stage does, and the mix whose
# worse offset over the two corners is least is chosen. The offsets that a chain gives are then
# measured as the tap's arrival less the engine taps' mean, against the old chain's, under the
# same estimates.
proc tap_gap {tap} {
  set engines [lmap inst [instances_of $::engine_master] { $inst getName }]
  set gap {}
  foreach corner {slow fast} {
    set taps [lmap name $engines { lindex [clock_arrival [get_pins $name/clk] $corner] 0 }]
    set spine [lindex [clock_arrival [get_pins $tap/X] $corner] 0]
    dict set gap $corner [expr {$spine - [tcl::mathop::+ {*}$taps] / [llength $taps]}]
  }
  return $gap
}

# Rebuilds the chain as the masters given, with its cells up to the first that differs left in
# place, and returns the offsets expected, or nothing where a cell finds no site.
proc build_chain_and_measure {masters} {
  set cells [delay_chain $::tap]
  set same 0
  while {$same < [llength $cells] && $same < [llength $masters] &&
         [[[lindex $cells $same] getMaster] getName] eq [lindex $masters $same]} {
    incr same
  }
  foreach inst [lreverse [lrange $cells $same end]] {
    remove_delay $::tap $inst
  }
  for {set index $same} {$index < [llength $masters]} {incr index} {
    if {![place_by_tap [insert_delay $::tap [lindex $masters $index] $index]]} {
      return {}
    }
  }
  estimate_parasitics -placement
  set gap [tap_gap $::tap]
  set expected {}
  foreach corner {slow fast} {
    dict set expected $corner [expr {[dict get $::before $corner] + [dict get $gap $corner] -
      [dict get $::gap_before $corner]}]
  }
  return $expected
}

proc worse_of {expected} {
  expr {max(abs([dict get $expected slow]), abs([dict get $expected fast]))}
}

global_route -start_incremental
open_chain $tap
estimate_parasitics -placement
set gap_before [tap_gap $tap]
set steps [delay_steps $tap clk $delay_masters]
lassign [chain_delay $chain_before $steps] chain_slow chain_fast
set wanted [dict create slow [expr {$chain_slow - [dict get $before slow]}] \
  fast [expr {$chain_fast - [dict get $before fast]}]]

# The first cell stays, so that the net from the tree's centre, which also feeds the engines'
# branches, keeps its wiring. The rest of the chain is sized around it, and the old cells stay in
# their order for as long as the mix holds their masters.
proc sized_chain {wanted} {
  if {[llength $::chain_before]} {
    set first [lindex $::chain_before 0]
    lassign [dict get $::steps $first] first_slow first_fast
    set rest [dict create slow [expr {[dict get $wanted slow] - $first_slow}] \
      fast [expr {[dict get $wanted fast] - $first_fast}]]
    lassign [best_mix $rest $::steps $::delay_masters [expr {$::delay_cells_max - 1}]] error mix
    set mix [linsert $mix 0 $first]
  } else {
    lassign [best_mix $wanted $::steps $::delay_masters $::delay_cells_max] error mix
  }
  set chain {}
  foreach master $::chain_before {
    set at [lsearch -exact $mix $master]
    if {$at < 0} break
    lappend chain $master
    set mix [lreplace $mix $at $at]
  }
  concat $chain $mix
}

# The steps add up only roughly once several cells stand in a row, so a second mix is sized for
# the wanted delay less what the first one missed by, and the better of the two measured is kept.
set chain_after [sized_chain $wanted]
set expected [build_chain_and_measure $chain_after]
if {$expected eq ""} {
  error "no room within $room um of $tap for the chain ($chain_after)"
}
set sums [chain_delay $chain_after $steps]
set corrected {}
foreach corner {slow fast} sum $sums chain_sum [list $chain_slow $chain_fast] {
  set miss [expr {[dict get $expected $corner] - ([dict get $before $corner] + $sum - $chain_sum)}]
  dict set corrected $corner [expr {[dict get $wanted $corner] - $miss}]
}
set second [sized_chain $corrected]
if {$second ne $chain_after} {
  set found [build_chain_and_measure $second]
  if {$found ne "" && [worse_of $found] < [worse_of $expected]} {
    set chain_after $second
    set expected $found
  }
}
puts [format "spine tap: the steps give (%s), %+.4f ns slow and %+.4f ns fast expected" \
  [join $chain_after { }] [dict get $expected slow] [dict get $expected fast]]

# TAIL
# The cells after the old ones are then changed one at a time, added, dropped or swapped at the
# end, for as long as that lessens the worse of the two offsets measured. The last cell drives the
# tap buffer's input, where a buf_1 step is about 80 ps at the slow corner, wider than the window
# of twice the limit, so the end may also take the stronger buffers, whose steps there are finer.
set tail_masters [concat $delay_masters {sg13g2_buf_2 sg13g2_buf_4}]
set fixed 0
while {$fixed < [llength $chain_before] && $fixed < [llength $chain_after] &&
       [lindex $chain_before $fixed] eq [lindex $chain_after $fixed]} {
  incr fixed
}
set fixed [expr {max($fixed, min([llength $chain_before], 1))}]
for {set round 0} {$round < $delay_cells_max} {incr round} {
  set trials {}
  if {[llength $chain_after] < $delay_cells_max} {
    foreach master $tail_masters {
      lappend trials [concat $chain_after [list $master]]
    }
  }
  if {[llength $chain_after] > $fixed} {
    lappend trials [lrange $chain_after 0 end-1]
    foreach master $tail_masters {
      if {$master ne [lindex $chain_after end]} {
        lappend trials [lreplace $chain_after end end $master]
      }
    }
  }
  set best $chain_after
  set best_expected $expected
  foreach trial $trials {
    set found [build_chain_and_measure $trial]
    puts [format "spine tap: trial (%s) %s" [join $trial { }] [expr {$found eq "" ? "finds no site" : $found}]]
    if {$found ne "" && [worse_of $found] < [worse_of $best_expected] - 1e-4} {
      set best $trial
      set best_expected $found
    }
  }
  if {$best eq $chain_after} break
  set chain_after $best
  set expected $best_expected
}
# NEAR CHAINS
# Where the tail still leaves the worse offset beyond half the limit, every chain of the first cell
# and one to three more is measured, since each cell here moves the spine by 50 to 90 ps at the
# slow corner and the best lies off the path of single changes.
set aim [expr {$::env(SPINE_TAP_LIMIT) / 2.0}]
if {[worse_of $expected] > $aim} {
  set heads [list [list [lindex $chain_after 0]]]
  for {set length 1} {$length <= 3} {incr length} {
    set longer {}
    foreach head $heads {
      foreach master $tail_masters {
        set trial [concat $head [list $master]]
        lappend longer $trial
        set found [build_chain_and_measure $trial]
        puts [format "spine tap: near chain (%s) %s" [join $trial { }] [expr {$found eq "" ? "finds no site" : $found}]]
        if {$found ne "" && [worse_of $found] < [worse_of $expected] - 1e-4} {
          set chain_after $trial
          set expected $found
        }
      }
    }
    set heads $longer
  }
}

set predicted [build_chain_and_measure $chain_after]
if {$predicted eq ""} {
  error "no room within $room um of $tap for the chain ($chain_after)"
}
close_chain $tap
set cells_after [lmap inst [delay_chain $tap] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] }]
set kept 0
while {$kept < min([llength $cells_before], [llength $cells_after]) &&
       [lindex $cells_before $kept] eq [lindex $cells_after $kept]} {
  incr kept
}
puts [format "spine tap: chain (%s) becomes (%s), %d cells kept, %+.4f ns slow and %+.4f ns fast expected" \
  [join $chain_before { }] [join $chain_after { }] $kept [dict get $predicted slow] [dict get $predicted fast]]

# PLACEMENT
# A decap cell put back after routing can meet another net's wire on Metal1 (rule M1.b), so the
# gaps at the chain's cells take plain fill cells alone.
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set chain_boxes {}
foreach inst [delay_chain $tap] {
  set box [$inst getBBox]
  lappend chain_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach fill $cleared {
  lassign $fill name master orient left bottom right top
  if {[hits [list $left $bottom $right $top] $chain_boxes]} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement [lsearch -all -inline $fill_masters sg13g2_fill_*]
global_connect
check_placement -verbose
puts "spine tap: $restored of [llength $cleared] fill cells put back"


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
puts $out [list before $chain_before after $chain_after kept $kept rerouted $rerouted \
  expected [dict map {corner offset} $predicted { format %.4f $offset }]]
close $out
finish_stage $failures
