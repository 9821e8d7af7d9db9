source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] tap_delay.tcl]

read_corner_stage 6_detail_place $::tree_layers
read_flow_sdc 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set engine_figures [engine_clock_figures $::env(ENGINE_CLOCK_FIGURES)]

# SINKS
# Every sink leaves clk. The engines get the H-tree, the spine's registers its own tree below the
# fifth tap, and the memories join that tree's leaves afterwards.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set engine_pins {}
set memory_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $engine_master} {
    dict set engine_pins [[$iterm getInst] getName] $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[lsort [dict keys $engine_pins]] ne [lsort [dict keys $engine_places]]} {
  error "clk reaches the engines [dict keys $engine_pins], expected [dict keys $engine_places]"
}
if {[llength $memory_pins] != 2} {
  error "expected the two staging buffers' clock pins on clk, found [llength $memory_pins]"
}
foreach iterm [concat [dict values $engine_pins] $memory_pins $register_pins] {
  $iterm disconnect
}
puts "clock: [llength $register_pins] spine registers, [llength $memory_pins] memory clock pins, 4 engines"

# GEOMETRY
set engine0_box [inst_box [$block findInst u_engine0]]
set channel_centre [expr {[lindex $engine0_box 2] + $channel_width / 2}]
set spine_centre [expr {[lindex $engine0_box 3] + $spine_height / 2}]
lassign [centre_of [$clock_port getBBox]] port_x port_y

# The engines are mirror images, so their clock pins must stand on two columns, equally far from
# the channel's centre line, and equally far above and below the spine's centre line.
set pin_places {}
dict for {name iterm} $engine_pins {
  dict set pin_places $name [centre_of [$iterm getBBox]]
}
lassign [dict get $pin_places u_engine0] west_x south_y
lassign [dict get $pin_places u_engine3] east_x north_y
foreach {name expected} [list u_engine0 [list $west_x $south_y] u_engine1 [list $east_x $south_y] \
  u_engine2 [list $west_x $north_y] u_engine3 [list $east_x $north_y]] {
  lassign [dict get $pin_places $name] x y
  if {abs($x - [lindex $expected 0]) > 0.5 || abs($y - [lindex $expected 1]) > 0.5} {
    error "clock pin of $name at $x $y breaks the symmetry of the taps"
  }
}
set reach_west [expr {$channel_centre - $west_x}]
set reach_east [expr {$east_x - $channel_centre}]
set drop_south [expr {$spine_centre - $south_y}]
set drop_north [expr {$north_y - $spine_centre}]
if {abs($reach_west - $reach_east) > 1.0 || abs($drop_south - $drop_north) > 1.0} {
  error "clock pins lie [format %.2f/%.2f %.2f/%.2f $reach_west $reach_east $drop_south $drop_north] um from the spine centre"
}
puts [format "clock: branches %.2f um west and east, drops %.2f um south and north" $reach_west $drop_south]

# BUFFERS
# Each buffer is placed with its centre on the given point. Detailed placement then moves it to the
# nearest free site, and it is fixed there.
set tree_cells {}
proc tree_buffer {name master_name x y input_net} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $output
}

# TRUNK
# The root stands at the clk pin and the repeaters climb the south channel to the spine centre.
set first_row [expr {$port_y + 5.0}]
set net [tree_buffer clock_root $trunk_master $channel_centre $first_row $clock_net]
set rise [expr {$spine_centre - $first_row}]
set steps [expr {int(ceil($rise / $trunk_step - 1e-6))}]
for {set step 1} {$step < $steps} {incr step} {
  set y [expr {$first_row + $rise * $step / $steps}]
  set net [tree_buffer clock_trunk$step $trunk_master $channel_centre $y $net]
}
set centre_net [tree_buffer clock_centre $trunk_master $channel_centre $spine_centre $net]

# BRANCHES AND TAPS
# Each tap buffer stands just inside the spine in front of its engine's clock pin.
set west_net [tree_buffer clock_west $branch_master $west_x $spine_centre $centre_net]
set east_net [tree_buffer clock_east $branch_master $east_x $spine_centre $centre_net]
foreach {name branch_net x y} [list \
  u_engine0 $west_net $west_x [expr {$south_y + $tap_offset}] \
  u_engine1 $east_net $east_x [expr {$south_y + $tap_offset}] \
  u_engine2 $west_net $west_x [expr {$north_y - $tap_offset}] \
  u_engine3 $east_net $east_x [expr {$north_y - $tap_offset}]] {
  set tap_net [tree_buffer clock_tap_$name $tap_master $x $y $branch_net]
  [dict get $engine_pins $name] connect $tap_net
}

# SPINE TAP
# The fifth tap takes the spine's registers. Delay cells go in ahead of it once its tree is built.
set spine_net [tree_buffer clock_tap_spine $tap_master $channel_centre [expr {$spine_centre + 4 * $tap_offset}] $centre_net]
foreach iterm $register_pins {
  $iterm connect $spine_net
}

# HCLK TAPS
# hclk reaches the table's clock gates and the free registers through a tap buffer each, so that
# the free registers can be delayed to meet the gated ones, which sit a gate and a tree deeper.
set hclk_net [[$block findBTerm hclk] getNet]
set gate_pins {}
set free_pins {}
foreach iterm [$hclk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}
proc pins_centre {iterms} {
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getBBox]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getBBox]] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lassign [pins_centre $gate_pins] gates_x gates_y
lassign [pins_centre $free_pins] free_x free_y
foreach iterm [concat $gate_pins $free_pins] {
  $iterm disconnect
}
set gates_net [tree_buffer clock_hclk_gates $tap_master $gates_x $gates_y $hclk_net]
set free_net [tree_buffer clock_hclk_free $tap_master $free_x $free_y $hclk_net]
foreach iterm $gate_pins {
  $iterm connect $gates_net
}
foreach iterm $free_pins {
  $iterm connect $free_net
}
puts "clock: hclk reaches [llength $gate_pins] clock gates and [llength $free_pins] free registers"

detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  lassign [inst_box $inst] left bottom right top
  puts [format "clock: %-22s %-16s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $left $bottom]
}

# SPINE AND HCLK TREES
# The trees are built on the spine tap and on the hclk nets alone, so that the H-tree stays as
# placed. The hclk port's net is listed for its long climb to the taps, and the nets behind the
# table's clock gates, or they would get no tree.
set tree_nets [list [$spine_net getName] [$hclk_net getName] [$gates_net getName] [$free_net getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size

# MEMORY CLOCK PINS
# The tree builder would give the staging buffers a short branch of their own and clock them early.
# Each joins the nearest leaf net of the spine tree that has room below the fanout limit instead.
# The leaves are found by walking the spine tree down from its tap through the buffers.
proc leaf_nets {net} {
  set leaves {}
  set loads 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::clock_buffers} {
      lappend leaves {*}[leaf_nets [[$inst findITerm X] getNet]]
      set registers 0
    } else {
      incr loads
      if {![$master isSequential] || [$master isBlock]} {
        set registers 0
      }
    }
  }
  if {$registers && $loads > 0 && $loads < $::fanout_limit} {
    lappend leaves $net
  }
  return $leaves
}

join_nearest_leaf $memory_pins [list leaf_nets $spine_net]
detailed_placement

# TAP DELAYS
# The spine's registers must meet the engines' at the same mean arrival, and hclk's free registers
# its gated ones. Each delay master is tried alone ahead of a tap to learn what it adds at both
# corners, and the mix whose worse error over the two corners is least then goes in.
read_flow_sdc 1
estimate_parasitics -placement
foreach {tap clock} {clock_tap_spine clk clock_hclk_free hclk} {
  set wanted [tap_offsets $tap $engine_figures]
  lassign [size_chain $tap $clock $wanted] before mix
  estimate_parasitics -placement
  set left [tap_offsets $tap $engine_figures]
  puts [format "clock: %d delay cells ahead of %s (%s), %.3f ns slow and %.3f ns fast wanted, %+.3f and %+.3f left" \
    [llength $mix] $tap [join $mix { }] [dict get $wanted slow] [dict get $wanted fast] [dict get $left slow] [dict get $left fast]]
  foreach inst [delay_chain $tap] {
    lappend tree_cells $inst
  }
}

# The H-tree and the delay cells stay as built through every repair.
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
}

# REPAIR
# The port budgets follow the tree, so the constraints are read again first.
read_flow_sdc 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage 8_cts

# REPORT
estimate_parasitics -placement
set report_dir $stage_dir/reports
file mkdir $report_dir
set failures [report_tree $report_dir/8_cts_clock.txt $engine_figures]
lappend failures {*}[report_corner_timing $report_dir/8_cts_timing.txt {slow fast} engine_hold_note]
finish_stage $failures
