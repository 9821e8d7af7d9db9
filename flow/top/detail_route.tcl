source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_corner_stage 9_groute $::tree_layers
read_flow_sdc 1
set report_dir $stage_dir/reports
file mkdir $report_dir

# FILL
# The rows are filled before routing, because the router must see the decap cells' Metal1.
# Placed after routing they break rule M1.b.
filler_placement $fill_masters
global_connect
check_placement

# ROUTE
# TopMetal1 is open to the router for the tree's inner nets alone, which the global routes already
# hold to the clock layers. The router may still lift a signal net onto it to mend an antenna, so
# such a net loses its wires and is routed again with TopMetal1 blocked over its extent.
set block [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $tree_layers -] 1]
set top_metal [[[ord::get_db] getTech] findLayer $top_layer]

proc signal_nets_on {layer} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

detailed_route -output_drc $report_dir/10_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

set blockages {}
for {set round 1} {$round <= 3} {incr round} {
  set strays [signal_nets_on $top_metal]
  if {![llength $strays]} break
  puts "route: round $round, [llength $strays] signal nets on $top_layer: [lmap net $strays { $net getName }]"
  global_route -start_incremental
  foreach net $strays {
    set box [[$net getWire] getBBox]
    set margin 20000
    lappend blockages [odb::dbObstruction_create $block $top_metal [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/10_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

write_stage 10_route

# CHECKS
set failures [route_failures $report_dir/10_route_drc.rpt $report_dir/10_route_antennas.txt]

# TopMetal1 must carry clock nets alone.
set strays [signal_nets_on $top_metal]
puts "route: [llength $strays] signal nets on $top_layer"
if {[llength $strays]} {
  lappend failures "signal nets on $top_layer: [lmap net [lrange $strays 0 9] { $net getName }]"
}
finish_stage $failures
