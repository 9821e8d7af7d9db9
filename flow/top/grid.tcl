source [file join [file dirname [info script]] load.tcl]

read_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# OUTLINE
set channel_centre [expr {[lindex [inst_box [$block findInst u_engine0]] 2] + $channel_width / 2}]

# CORE GRID
# TopMetal2 carries the supply across the whole die, west to east, and is fed at both ends of
# every strap. The TopMetal1 straps take it down to the rails in the spine and the channels.
# One TopMetal1 pair stands in each channel, around its centre line, where the clock trunk runs.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set pair_left [expr {$channel_centre - $spine_strap_spacing / 2 - $spine_strap_width}]
set spine_strap_offset [expr {fmod($pair_left, $spine_strap_pitch)}]
add_pdn_stripe -grid core -layer $spine_strap_layer -width $spine_strap_width -spacing $spine_strap_spacing \
  -pitch $spine_strap_pitch -offset $spine_strap_offset
set supply_strap_spacing [expr {$supply_strap_pitch / 2 - $supply_strap_width}]
add_pdn_stripe -grid core -layer $supply_strap_layer -width $supply_strap_width -spacing $supply_strap_spacing \
  -pitch $supply_strap_pitch -offset $supply_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $spine_strap_layer]
add_pdn_connect -grid core -layers [list $spine_strap_layer $supply_strap_layer]

# ENGINES
# An engine brings its own grid up to TopMetal1 pins. The top only drops vias from every
# TopMetal2 strap that crosses them.
define_pdn_grid -name engines -macro -cells $engine_master
add_pdn_connect -grid engines -layers [list $spine_strap_layer $supply_strap_layer]

# STAGING BUFFERS
# The memories' supply pins run upright on Metal4. Metal5 straps cross them and meet the
# spine's TopMetal1 straps above.
define_pdn_grid -name staging -macro -cells $stage_master
add_pdn_stripe -grid staging -layer $memory_strap_layer -width $memory_strap_width -spacing $memory_strap_spacing \
  -pitch $memory_strap_pitch -offset $memory_strap_spacing
add_pdn_connect -grid staging -layers [list Metal4 $memory_strap_layer]
add_pdn_connect -grid staging -layers [list $memory_strap_layer $spine_strap_layer]

# TopMetal1 belongs to the engines' own grids over their outlines, so routing blockages keep
# the core straps off them while the grid is built.
set engine_blockages {}
set spine_layer [[[ord::get_db] getTech] findLayer $spine_strap_layer]
foreach inst [instances_of $engine_master] {
  set box [$inst getBBox]
  lappend engine_blockages [odb::dbObstruction_create $block $spine_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach blockage $engine_blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECKS
# Every supply strap must run from the west edge to the east edge, where it is fed.
set die [$block getDieArea]
set supply_layer [[[ord::get_db] getTech] findLayer $supply_strap_layer]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        error "a $name strap on $supply_strap_layer runs from [microns [$box xMin]] to [microns [$box xMax]] um only"
      }
      incr straps
    }
  }
  puts "grid: $straps $name straps on $supply_strap_layer, fed at both ends"
  check_power_grid -net $name
}

write_stage 4_grid
