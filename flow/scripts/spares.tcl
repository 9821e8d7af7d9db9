# Spare-cell islands, for the engine's and the top's spare stages. Each level's config.tcl
# gives the plan: spare_mix (master and count in one island), spare_tie_master and
# spare_tie_fanout for the ties that hold the spares' inputs, spare_constants (tie cells left free
# for an ECO), spare_rows, spare_pitch and spare_offset of the grid, spare_island_count and
# spare_reach.

# ISLAND CELLS
# The function part of a master's name, such as nand2 for sg13g2_nand2_1.
proc spare_function {master} {
  regsub {^sg13g2_} $master {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc spare_inputs {master} {
  set found {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

# The cells of one island, as master and name suffix: the spares, the spare tie cells and enough
# input ties that none drives more than spare_tie_fanout pins.
proc island_cells {} {
  set cells {}
  set inputs 0
  foreach {master count} $::spare_mix {
    set function [spare_function $master]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${function}_$index]
      incr inputs [llength [spare_inputs $master]]
    }
  }
  foreach {master count} $::spare_constants {
    set function [spare_function $master]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master ${function}_$index]
    }
  }
  set ties [expr {int(ceil(double($inputs) / $::spare_tie_fanout))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list $::spare_tie_master tie_$index]
  }
  return $cells
}

# Packs the island's cells into spare_rows rows, widest first, each into the row that is
# shortest so far. Returns the rows as lists of cells and the island's width in microns.
proc pack_island {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set db [ord::get_db]
  set sized [lmap cell $cells {
    list {*}$cell [expr {double([[$db findMaster [lindex $cell 0]] getWidth]) / $dbu}]
  }]
  set rows [lrepeat $::spare_rows {}]
  set widths [lrepeat $::spare_rows 0.0]
  foreach cell [lsort -real -decreasing -index 2 $sized] {
    set shortest 0
    for {set row 1} {$row < $::spare_rows} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2]}]
  }
  list $rows [tcl::mathfunc::max {*}$widths]
}

# PLACES
# Row spans by height, in dbu, for the search below.
proc row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  return $spans
}

proc row_at {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return NULL
  }
  foreach span [dict get $spans $y] {
    lassign $span left right row
    if {$left <= $x0 && $x1 <= $right} {
      return $row
    }
  }
  return NULL
}

# The lower left corner and rows of the island nearest to the grid point (x, y), in dbu, on whole
# sites and rows that hold it entirely and clear of hard blockages, within half a pitch each way,
# or an empty list. An island whose point falls on a memory moves to the rows beside it, and a
# point with no rows within reach is left out.
proc island_place {spans x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set span [expr {int(ceil(double($width) / $site_width)) * $site_width}]
  set height [expr {$::spare_rows * $row_height}]
  set left0 [expr {[$core xMin] + round(($x - $span / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set bottom0 [expr {[$core yMin] + round(($y - $height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  lassign $::spare_pitch pitch_x pitch_y
  set step [expr {10 * $site_width}]
  set reach_x [expr {int($pitch_x * $dbu / 2 / $step)}]
  set reach_y [expr {int($pitch_y * $dbu / 2 / $row_height)}]
  set candidates {}
  for {set row_step -$reach_y} {$row_step <= $reach_y} {incr row_step} {
    for {set site_step -$reach_x} {$site_step <= $reach_x} {incr site_step} {
      lappend candidates [list [expr {hypot($site_step * $step, $row_step * $row_height)}] \
        [expr {$left0 + $site_step * $step}] [expr {$bottom0 + $row_step * $row_height}]]
    }
  }
  set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    $blockage getBBox
  }]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left bottom
    set rows {}
    for {set index 0} {$index < $::spare_rows} {incr index} {
      set row [row_at $spans [expr {$bottom + $index * $row_height}] $left [expr {$left + $span}]]
      if {$row eq "NULL"} break
      lappend rows $row
    }
    if {[llength $rows] < $::spare_rows} continue
    set clear 1
    foreach box $blockages {
      if {[$box xMin] < $left + $span && $left < [$box xMax] && [$box yMin] < $bottom + $height && $bottom < [$box yMax]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $left $bottom $rows]
    }
  }
  return {}
}

# STAGE
# Creates every island on the grid, ties the spares' inputs, holds the combinational spares, the
# ties and their nets with dont_touch and fixes every spare in place. The spare flops stay free of
# dont_touch, which would stop the clock tree builder. Writes the list of spares to REPORT.
proc add_spare_islands {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [pack_island [island_cells]] island_rows island_width
  set width [expr {round($island_width * $dbu)}]
  lassign $::spare_pitch pitch_x pitch_y
  lassign $::spare_offset offset_x offset_y

  set lines {}
  set island 0
  set spans [row_spans]
  for {set y [expr {[$core yMin] + round($offset_y * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round($pitch_y * $dbu)}]} {
    for {set x [expr {[$core xMin] + round($offset_x * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round($pitch_x * $dbu)}]} {
      set place [island_place $spans $x $y $width]
      if {![llength $place]} {
        lappend lines [format "grid point %.2f %.2f: no free rows within half a pitch, left out" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
      }
      lassign $place left bottom rows
      set prefix [format spare%02d $island]
      lappend lines [format "island %s %.2f %.2f" $prefix [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]

      # CELLS
      set ties {}
      set spares {}
      set held {}
      foreach cells $island_rows row $rows {
        set cell_x $left
        foreach cell $cells {
          lassign $cell master suffix
          set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          incr cell_x [[$inst getMaster] getWidth]
          if {[string match tie_* $suffix]} {
            lappend ties $inst
          } elseif {$master ni $::spare_constants} {
            lappend spares $inst
          }
          if {[$inst findITerm CLK] eq "NULL"} {
            lappend held $inst
          }
          lappend lines [format "spare %s %s %.2f %.2f %s" [$inst getName] $master \
            [expr {double($cell_x - [[$inst getMaster] getWidth]) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}] [$row getOrient]]
        }
      }

      # INPUT TIES
      set pins {}
      foreach inst $spares {
        foreach name [spare_inputs [[$inst getMaster] getName]] {
          lappend pins [$inst findITerm $name]
        }
      }
      foreach tie $ties {
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        foreach mterm [[$tie getMaster] getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $net
          }
        }
        foreach pin [lrange $pins 0 [expr {$::spare_tie_fanout - 1}]] {
          $pin connect $net
        }
        set pins [lrange $pins $::spare_tie_fanout end]
        $net setDoNotTouch 1
      }
      if {[llength $pins]} {
        error "island $prefix has [llength $pins] spare inputs left without a tie"
      }

      # Held only once wired, since a dont_touch cell takes no new connection.
      foreach inst $held {
        $inst setDoNotTouch 1
      }
      incr island
    }
  }
  global_connect

  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  if {$island != $::spare_island_count} {
    error "the grid gives $island spare islands, the plan $::spare_island_count"
  }
  puts "spares: $island islands of [llength [concat {*}$island_rows]] cells, [format %.2f $island_width] um wide in $::spare_rows rows"
}
