source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_kit slow
read_verilog $stage_dir/synth/$design.v
link_design $design
set scan_en_free 1
read_sdc $::env(FLOW_SDC)

# OUTLINE
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# TRACKS
# Tracks follow the cells' pin grid, 0.48 um across and 0.42 um up, on every
# signal layer.
set track_x_pitch 0.48
set track_y_pitch 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Places snap to whole sites and rows from the core's corner.
proc snap_x {x {round floor}} {
  set sites [expr {round(($x - $::core_left) / $::site_width * 1e6) / 1e6}]
  set sites [expr {$round eq "ceil" ? ceil($sites) : floor($sites)}]
  expr {$::core_left + $sites * $::site_width}
}

proc snap_y {y} {
  set rows [expr {round(($y - $::core_bottom) / $::row_height * 1e6) / 1e6}]
  expr {$::core_bottom + floor($rows) * $::row_height}
}

set forward [macros_of $forward_master]
set extrinsic [macros_of $extrinsic_master]
set llr [macros_of $llr_master]
if {[llength $forward] != 2 || [llength $extrinsic] != 1 || [llength $llr] != 1} {
  error "expected two forward-metric, one extrinsic and one LLR memory"
}

# The forward-metric memories sit at the outer (south) corners, mirrored so
# that their pin edges face north into the logic.
lassign [master_size [lindex $forward 0]] forward_width forward_height
place_macro -exact -macro_name [[lindex $forward 0] getName] -orientation MX \
  -location [list $core_left $core_bottom]
place_macro -exact -macro_name [[lindex $forward 1] getName] -orientation MX \
  -location [list [snap_x [expr {$core_right - $forward_width}]] $core_bottom]

# The extrinsic memory takes the north-west corner and the LLR memory follows
# it to the east, both with their pin edges facing south. The rest of the
# north edge, toward the channel, is left to the ports.
lassign [master_size $extrinsic] extrinsic_width extrinsic_height
lassign [master_size $llr] llr_width llr_height
set extrinsic_x $core_left
place_macro -exact -macro_name [$extrinsic getName] -orientation R0 \
  -location [list $extrinsic_x [snap_y [expr {$core_top - $extrinsic_height}]]]
set llr_x [snap_x [expr {$extrinsic_x + $extrinsic_width + $macro_gap}] ceil]
place_macro -exact -macro_name [$llr getName] -orientation R0 \
  -location [list $llr_x [snap_y [expr {$core_top - $llr_height}]]]

foreach inst [concat $forward $extrinsic $llr] {
  $inst setPlacementStatus FIRM
}

# Rows under the memories go, with one row and a few sites of halo.
cut_rows -halo_width_x $row_side_halo -halo_width_y $row_halo -row_min_width 10

# PIN EDGE KEEP-OUT
# Every pin edge needs a free band in front of it, inside the core, for the
# capture registers and the routes into its pins.
proc inst_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

proc pin_band {inst} {
  lassign [inst_box $inst] left bottom right top
  if {[$inst getOrient] eq "MX"} {
    return [list $left $top $right [expr {$top + $::pin_keepout}]]
  }
  return [list $left [expr {$bottom - $::pin_keepout}] $right $bottom]
}

set memories [concat $forward $extrinsic $llr]
foreach inst $memories {
  lassign [pin_band $inst] left bottom right top
  if {$bottom < $core_bottom || $top > $core_top} {
    error "pin edge of [$inst getName] lies within $pin_keepout um of the outline"
  }
  foreach other $memories {
    if {$other eq $inst} continue
    lassign [inst_box $other] other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      error "pin edge of [$inst getName] lies within $pin_keepout um of [$other getName]"
    }
  }
}

# PINS
# Ports and the clock are grouped on the north edge east of the LLR memory,
# at the channel side. The order runs from the input link over the clock to
# the output link and scan.
proc bus {name} {
  set bits {}
  foreach port [$::block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
      lappend bits $bit
    }
  }
  lmap bit [lsort -integer -decreasing $bits] { format {%s[%d]} $name $bit }
}
set pin_order [concat in_valid in_ready [bus in_data] rst_n clk test_mode \
  out_valid out_ready [bus out_data] scan_en [bus scan_in] [bus scan_out]]

set signal_ports [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  $port getName
}]
if {[lsort $signal_ports] ne [lsort $pin_order]} {
  error "ports differ from the planned pin list: [lsort $signal_ports]"
}

set llr_right [lindex [inst_box $llr] 2]
set free_left [expr {$llr_right + $pin_keepout}]
set free_right [expr {$die_width - $pin_group_margin}]
set group_width [expr {([llength $pin_order] - 1) * $pin_pitch}]
if {$free_left + $group_width > $free_right} {
  error "the pin group needs $group_width um and the free edge has [expr {$free_right - $free_left}] um"
}
set group_left [expr {($free_left + $free_right - $group_width) / 2}]
set index 0
foreach name $pin_order {
  set x [expr {round(($group_left + $index * $pin_pitch) / $track_x_pitch) * $track_x_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - [lindex $pin_size 1] / 2}]] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORT
set macro_area 0.0
foreach inst $memories {
  lassign [master_size $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, macros %.0f um2 (%.1f%% of the core)" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $macro_area [expr {100 * $macro_area / $core_area}]]
foreach inst $memories {
  puts [format "floorplan: %-20s %-34s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [inst_box $inst]]
}

write_stage 2_floorplan
