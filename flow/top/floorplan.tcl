source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_kit slow
read_verilog $stage_dir/synth/$design.v
link_design $design
set scan_en_free 1
read_sdc $::env(FLOW_SDC)

# SYNTHESIS BUFFERS
# Synthesis chose its buffers before the cells had places. Repair after placement puts in its own.
remove_buffers

# OUTLINE
# The die is two engines wide and two high, with the channel and the spine between them.
set db [ord::get_db]
set engine_lib_master [$db findMaster $engine_master]
set stage_lib_master [$db findMaster $stage_master]
set tech_dbu [[$db getTech] getDbUnitsPerMicron]
set engine_width [expr {double([$engine_lib_master getWidth]) / $tech_dbu}]
set engine_height [expr {double([$engine_lib_master getHeight]) / $tech_dbu}]
set stage_width [expr {double([$stage_lib_master getWidth]) / $tech_dbu}]
set stage_height [expr {double([$stage_lib_master getHeight]) / $tech_dbu}]

# The outline is rounded up to whole sites and rows, so that the east and north engines stay
# inside the core.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $tech_dbu}]
set row_height [expr {double([$site_master getHeight]) / $tech_dbu}]
set die_width [expr {ceil((2 * $engine_width + $channel_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil((2 * $engine_height + $spine_height) / $row_height - 1e-6) * $row_height}]
set spine_bottom $engine_height
set spine_top [expr {$engine_height + $spine_height}]
set channel_left $engine_width
set channel_right [expr {$engine_width + $channel_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site

set block [ord::get_db_block]

proc snap_x {x} {
  expr {floor($x / $::site_width + 1e-6) * $::site_width}
}

proc snap_y {y} {
  expr {floor($y / $::row_height + 1e-6) * $::row_height}
}

# TRACKS
# Tracks follow the cells' pin grid, 0.48 um across and 0.42 um up, on every
# signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_track_pitch -y_offset 0 -y_pitch $horizontal_track_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# ENGINES
# Each engine's port edge faces the spine and its port group faces the channel.
set engines [instances_of $engine_master]
if {[lsort [lmap inst $engines { $inst getName }]] ne [lsort [dict keys $engine_places]]} {
  error "expected the engines [dict keys $engine_places]"
}
foreach inst $engines {
  lassign [dict get $engine_places [$inst getName]] side half orientation
  set x [expr {$side eq "west" ? 0.0 : $channel_right}]
  set y [expr {$half eq "south" ? 0.0 : $spine_top}]
  place_macro -exact -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  $inst setPlacementStatus FIRM
}

# Every signal pin of an engine must lie on the edge that it turns to the spine.
proc signal_pin_boxes {inst} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
  return $boxes
}

set port_group_left $die_width
foreach inst $engines {
  set half [lindex [dict get $engine_places [$inst getName]] 1]
  set edge [expr {$half eq "south" ? $spine_bottom : $spine_top}]
  foreach box [signal_pin_boxes $inst] {
    lassign $box left bottom right top
    if {$bottom > $edge + 0.01 || $top < $edge - 0.01} {
      error "[$inst getName] has a pin at $box, off its edge on the spine"
    }
    set port_group_left [expr {min($port_group_left, $left)}]
  }
}

# STAGING BUFFERS
# Both buffers lie along the north side of the spine, west of the engines' port groups, with
# their pin edges facing south into the spine's logic row. The depuncturer keeps a column at the
# west edge.
set stage_buffers [instances_of $stage_master]
if {[llength $stage_buffers] != 2} {
  error "expected two staging buffers, found [llength $stage_buffers]"
}
set stage_y [snap_y [expr {$spine_top - $stage_height}]]
set stage_x [snap_x $depuncturer_width]
foreach inst $stage_buffers {
  place_macro -exact -macro_name [$inst getName] -orientation R0 -location [list $stage_x $stage_y]
  $inst setPlacementStatus FIRM
  set stage_x [snap_x [expr {$stage_x + $stage_width + $stage_gap + $site_width}]]
}

foreach inst $stage_buffers {
  lassign [inst_box $inst] left bottom right top
  if {$bottom - $pin_keepout < $spine_bottom} {
    error "pin edge of [$inst getName] lies within $pin_keepout um of the engines"
  }
  if {$right + $pin_keepout > $port_group_left} {
    error "[$inst getName] reaches within $pin_keepout um of the engines' port groups"
  }
  foreach other $engines {
    lassign [inst_box $other] other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ROWS
cut_rows -halo_width_x $row_side_halo -halo_width_y $row_halo -row_min_width 10

# The core is the whole die, so the channels' first and last rows would put their supply rails
# on the outline. Those rows go.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

# CHANNEL BLOCKAGES
# The channels between the engines carry the south and north pin groups and the clock trunk.
# Soft blockages keep the placer's cells in the spine but leave room for repair buffers on
# the long nets that climb the channels.
foreach {bottom top} [list 0.0 $spine_bottom $spine_top $die_height] {
  set blockage [odb::dbBlockage_create $block [expr {round($channel_left * $tech_dbu)}] [expr {round($bottom * $tech_dbu)}] \
    [expr {round($channel_right * $tech_dbu)}] [expr {round($top * $tech_dbu)}]]
  $blockage setSoft
}

# PINS
proc bits {base} {
  set found {}
  foreach port [$::block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$port getName] -> name bit] && $name eq $base} {
      lappend found $bit
    }
  }
  lmap bit [lsort -integer $found] { format {%s[%d]} $base $bit }
}

# Spreads the pins along one edge, centred on a point, one track apart and on alternate layers,
# so that each layer takes every second track.
proc place_edge_pins {names edge centre layers track_pitch size} {
  set count [llength $names]
  set first [expr {round($centre / $track_pitch) - $count / 2}]
  set index 0
  foreach name $names {
    set along [expr {($first + $index) * $track_pitch}]
    switch $edge {
      south { set location [list $along [expr {[lindex $size 1] / 2}]] }
      north { set location [list $along [expr {$::die_height - [lindex $size 1] / 2}]] }
      west { set location [list [expr {[lindex $size 0] / 2}] $along] }
      east { set location [list [expr {$::die_width - [lindex $size 0] / 2}] $along] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  list [expr {$first * $track_pitch}] [expr {($first + $count - 1) * $track_pitch}]
}

# The AHB group meets the slave at the spine's centre. The decoder clock takes the middle of
# the channel mouth, where its trunk starts.
set south_pins [concat [bits ahb_hwdata] [bits ahb_haddr] [bits ahb_htrans] ahb_hwrite ahb_hsel \
  clk rst_n hclk hresetn [bits ahb_hsize] [bits ahb_hburst] [bits ahb_hprot] ahb_hready \
  [bits ahb_hrdata] ahb_hreadyout ahb_hresp]

# Chains of the west engines and the top's west chain lie west of the channel's centre line,
# those of the east engines east of it.
set north_pins {}
foreach chain {0 1 4 5 8} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north_pins test_mode scan_en
foreach chain {10 9 2 3 6 7} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set west_pins [concat cin_valid cin_sop [bits cin_data] cin_ready]
set east_pins [concat dout_ready dout_valid dout_last [bits dout_data]]

set signal_ports [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  $port getName
}]
set planned [concat $south_pins $north_pins $west_pins $east_pins]
if {[lsort $signal_ports] ne [lsort $planned]} {
  error "ports differ from the planned pin list: [lsort $signal_ports]"
}

set channel_centre [expr {($channel_left + $channel_right) / 2}]
set south_span [place_edge_pins $south_pins south $channel_centre $vertical_pin_layers $vertical_track_pitch $vertical_pin_size]
set north_span [place_edge_pins $north_pins north $channel_centre $vertical_pin_layers $vertical_track_pitch $vertical_pin_size]
foreach span [list $south_span $north_span] {
  if {[lindex $span 0] < $channel_left || [lindex $span 1] > $channel_right} {
    error "a pin group spans $span and leaves the channel mouth"
  }
}

# The couple input reaches the depuncturer in the logic row under the staging buffers; the
# output leaves from the spine's middle.
set logic_row_centre [expr {($spine_bottom + $stage_y) / 2}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
place_edge_pins $west_pins west $logic_row_centre $horizontal_pin_layers $horizontal_track_pitch $horizontal_pin_size
place_edge_pins $east_pins east $spine_centre $horizontal_pin_layers $horizontal_track_pitch $horizontal_pin_size

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spine_area [expr {$die_width * $spine_height - 2 * $stage_width * $stage_height}]
puts [format "floorplan: die %.2f x %.2f um, spine %.2f x %.2f um" $die_width $die_height $die_width $spine_height]
puts [format "floorplan: cells %.0f um2 in %.0f um2 of spine beside the staging buffers (%.1f%%)" \
  $cell_area $spine_area [expr {100 * $cell_area / $spine_area}]]
foreach inst [concat $engines $stage_buffers] {
  puts [format "floorplan: %-24s %-34s %-5s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [inst_box $inst]]
}
puts [format "floorplan: south pins %s, north pins %s" $south_span $north_span]

write_stage 2_floorplan
