# Procedures that the engine's and the top's stage scripts and the flat-timing checks share. Each
# level's load.tcl sources this file after its own config.tcl, and flow/checks/flat_design.tcl sources it too.

# READING AND WRITING STAGES
# Reads the technology, the cells and the level's macros, with the Liberty
# views of one corner.
proc read_kit {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

# Reads a stage's database with the flow's constraints and the slow corner's wire values.
proc read_stage {name} {
  read_kit slow
  read_db $::stage_dir/$name.odb
  set ::scan_en_free 1
  read_sdc $::env(FLOW_SDC)
  set_corner_rc {}
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
}

# Reads a stage's database with the slow and fast views in one session, since
# hold is repaired at both corners once the tree stands. The caller reads the
# constraints after the wires, so that the port budgets find the mean arrival.
proc read_corner_stage {name clock_layers} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::stage_dir/$name.odb
  set_corner_rc {slow fast}
  set_routing_layers -signal $::signal_layers -clock $clock_layers
  set_dont_use $::layout_dont_use
}

proc read_flow_sdc {tree_built} {
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
}

# RC CORNERS
# Sign-off times the slow corner with max RC and the fast one with min RC: the nominal extraction
# with its capacitance scaled by the factors below, and every via at the technology LEF's
# resistance. The flow estimates and extracts on the same corners. A session with one corner
# loaded ({} below) has the slow Liberty views and takes the slow factor.
set ::rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc rc_scale {corner} {
  dict get $::rc_capacitance_scale [expr {$corner eq "" ? "slow" : $corner}]
}

# Via resistances in ohms a cut, from the technology LEF.
proc lef_via_resistances {} {
  set in [open $::env(TECH_LEF)]
  set text [read $in]
  close $in
  set found {}
  set layer {}
  set cut 0
  foreach line [split $text \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne ""} {
          dict set found $layer [lindex $words 1]
        }
      }
      END { set layer {} }
    }
  }
  if {![dict size $found]} {
    error "no via resistance in $::env(TECH_LEF)"
  }
  return $found
}

# The platform's wire values for estimates, with each corner's capacitance scale and the LEF's vias.
# The platform's script also writes its via values into the database, which the extraction reads,
# so the LEF's are put back there at the end.
proc set_corner_rc {corners} {
  set vias [lef_via_resistances]
  set in [open $::env(RC_SETTINGS)]
  set lines [split [read $in] \n]
  close $in
  if {![llength $corners]} {
    set corners {{}}
  }
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach line $lines {
      set line [string trim [regsub {#.*} $line {}]]
      if {$line eq ""} continue
      set command [lindex $line 0]
      if {$command ni {set_layer_rc set_wire_rc}} {
        error "unexpected line in $::env(RC_SETTINGS): $line"
      }
      set options [lrange $line 1 end]
      set flags {}
      set values {}
      foreach word $options {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          dict set values [lindex $flags end] $word
          set flags [lrange $flags 0 end-1]
        }
      }
      if {[dict exists $values -via]} {
        set via [dict get $values -via]
        if {![dict exists $vias $via]} {
          error "no LEF resistance for via layer $via"
        }
        # The session's resistance unit is the kilohm.
        dict set values -resistance [expr {[dict get $vias $via] * 1e-3}]
      } elseif {[dict exists $values -capacitance]} {
        dict set values -capacitance [expr {[dict get $values -capacitance] * [rc_scale $corner]}]
      }
      set arguments $flags
      dict for {option value} $values {
        lappend arguments $option $value
      }
      $command {*}$arguments {*}$scene
    }
  }
  set tech [ord::get_db_tech]
  dict for {via ohms} $vias {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
}

# Writes the nominal extraction once for each corner, named STEM.CORNER.spef, with the corner's
# capacitance scale in its unit, as sign-off derives its corners.
proc write_corner_spefs {stem corners} {
  set in [open $stem.spef]
  set text [read $in]
  close $in
  foreach corner $corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [rc_scale $corner] PF" scaled]} {
      error "no *C_UNIT 1 PF line in $stem.spef"
    }
    set out [open $stem.$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}

proc read_corner_spefs {stem corners} {
  foreach corner $corners {
    read_spef -corner $corner $stem.$corner.spef
  }
}

# AREAS
# Standard cells without fill, and the macros (memories and hardened blocks) apart.
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  list $count $cells $macros
}

# HOLD BUFFERS
# The resizer names every cell that it adds for hold with the prefix hold,
# also where setup repair pads hold.
proc hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  list $count $area
}

# CLOCK ARRIVALS
# The rising clock's arrival at a pin, midway between early and late, and the late arrival. A
# session with one corner loaded gives an empty corner.
proc clock_arrival {pin corner {clock clk}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text { report_arrival {*}$scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] ($corner)"
  }
  list [expr {($early + $late) / 2}] $late
}

# REPORTS
# Writes a report's lines to its file and to the log, each line in the log
# with the tag in front.
proc write_report {file tag lines} {
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "$tag: $line"
  }
}

# TIMING
# Writes slack at each corner, the areas and the hold-buffer share, and the
# worst endpoints and path. Returns a failure where the hold buffers take more
# than hold_buffer_limit percent of cell area. A level may add a note to the
# hold-buffer line: note_command is run and its result appended.
proc report_corner_timing {file corners {note_command {}}} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  lassign [cell_areas] count cells macros
  lappend lines [format "cells %d, cell area %.0f um2, macro area %.0f um2" $count $cells $macros]
  lassign [hold_buffers] hold_count hold_area
  set share [expr {100 * $hold_area / max($cells, 1.0)}]
  set hold_line [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $hold_count $hold_area $share]
  if {$note_command ne ""} {
    append hold_line ", " [{*}$note_command]
  }
  lappend lines $hold_line
  foreach line $lines {
    puts "timing: $line"
  }
  set out [open $file w]
  puts $out [join $lines \n]
  foreach corner $corners {
    with_output_to_variable ends { report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -format end }
    with_output_to_variable hold { report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end }
    with_output_to_variable path { report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 3 }
    puts $out "\nWORST SETUP ENDPOINTS, [string toupper $corner]\n$ends"
    puts $out "\nWORST HOLD ENDPOINTS, [string toupper $corner]\n$hold"
    puts $out "\nWORST SETUP PATH, [string toupper $corner]\n$path"
  }
  close $out
  if {$share > $::hold_buffer_limit} {
    return [list [format "hold buffers take %.2f%% of cell area, limit %.0f%%" $share $::hold_buffer_limit]]
  }
  return {}
}

# One failure for each corner where setup or hold fails.
proc slack_failures {corners} {
  set failures {}
  foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < 0} {
      lappend failures "setup fails at the $corner corner"
    }
    if {[sta::worst_slack -min -corner $corner] < 0} {
      lappend failures "hold fails at the $corner corner"
    }
  }
  return $failures
}

# CLOCK TREE
proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Hangs each memory clock pin on the leaf net whose driver is nearest.
# leaves_command lists the leaf nets, and it runs again for every pin, since a
# leaf that has taken a memory pin no longer holds registers alone.
proc join_nearest_leaf {iterms leaves_command} {
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] x y
    set best ""
    set best_distance 1e9
    foreach net [{*}$leaves_command] {
      lassign [centre_of [[net_driver $net] getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "clock: %s/%s joins %s, driver %.0f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] $best_distance]
  }
}

# GLOBAL ROUTE
# Routes with the level's layer adjustments, then repairs timing on the global
# routes, with the placement kept legal and the touched routes updated.
proc global_route_and_repair {congestion_report} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $congestion_report -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin $::hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}

# ROUTING CHECKS
# Counts the markers that the router left in its report, checks antennas on the
# routed wires, and returns the failures.
proc route_failures {drc_report antenna_report} {
  set failures {}
  set markers 0
  if {[file exists $drc_report]} {
    set in [open $drc_report]
    foreach line [split [read $in] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr markers
      }
    }
    close $in
  }
  puts "route: $markers markers left by the router"
  if {$markers} {
    lappend failures "$markers routing markers, listed in $drc_report"
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "route: $antennas antenna violations"
  if {$antennas} {
    lappend failures "$antennas antenna violations"
  }
  return $failures
}

# SPARE FLOPS
# The clock pin of a spare flop, tied low in its island, which timing lists as unclocked.
proc tied_spare_clock {name} {
  if {![regexp {^((spare[0-9]+)_[a-z0-9]+_[0-9]+)/CLK$} $name -> spare island]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $spare]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [string match ${island}_tie_* [$net getName]]}
}

# VERDICT
# Fails the stage on the listed failures, after its reports are written.
proc finish_stage {failures} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
}
