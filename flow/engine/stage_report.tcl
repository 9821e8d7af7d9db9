# AREAS
# Standard cells without fill, and the macros apart.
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
# The rising clock's arrival at every register clock pin and memory clock pin,
# midway between early and late, and the late arrival for insertion. Clock
# gates drive clocks and are no sinks.
proc clock_sinks {} {
  set registers {}
  set memories {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {!$drives_clock} {
      lappend registers $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend memories $pin
      }
    }
  }
  list $registers $memories
}

proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  list [expr {($early + $late) / 2}] $late
}

# Writes the arrivals and returns a list of failures against the limits.
proc report_clock_arrivals {file corners} {
  lassign [clock_sinks] registers memories
  set failures {}
  set lines [list [format "%-6s %-9s %6s %8s %8s %8s %10s" corner sinks count min mean max "late max"]]
  foreach corner $corners {
    set all_mid {}
    set all_late {}
    foreach group {registers memories} {
      set mid {}
      foreach pin [set $group] {
        lassign [clock_arrival $pin $corner] middle late
        lappend mid $middle
        lappend all_late $late
        if {$group eq "memories"} {
          lappend lines [format "%-6s %-9s %6s %8.3f %8s %8s %10.3f" $corner memory "" $middle "" [get_full_name $pin] $late]
        }
      }
      if {![llength $mid]} {
        lappend failures "no $group found on the clock"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}]
      lappend lines [format "%-6s %-9s %6d %8.3f %8.3f %8.3f" $corner $group [llength $mid] \
        [tcl::mathfunc::min {*}$mid] $mean [tcl::mathfunc::max {*}$mid]]
      set all_mid [concat $all_mid $mid]
      dict set means $corner $group $mean
    }
    if {![llength $all_mid]} continue
    set skew [expr {[tcl::mathfunc::max {*}$all_mid] - [tcl::mathfunc::min {*}$all_mid]}]
    set insertion [tcl::mathfunc::max {*}$all_late]
    dict set ::clock_figures $corner [list $insertion $skew]
    lappend lines [format "%-6s insertion %.3f ns, skew %.3f ns over registers and memory clock pins" $corner $insertion $skew]
    if {$skew > $::engine_skew_limit} {
      lappend failures [format "skew %.3f ns at the %s corner, limit %.2f ns" $skew $corner $::engine_skew_limit]
    }
    if {$insertion > $::insertion_limit} {
      lappend failures [format "insertion %.3f ns at the %s corner, limit %.2f ns" $insertion $corner $::insertion_limit]
    }
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  foreach line $lines {
    puts "clock: $line"
  }
  return $failures
}

# TIMING
proc report_corner_timing {file corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  lassign [cell_areas] count cells macros
  lappend lines [format "cells %d, cell area %.0f um2, macro area %.0f um2" $count $cells $macros]
  lassign [hold_buffers] hold_count hold_area
  if {$cells > 0} {
    lappend lines [format "hold buffers %d, %.0f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100 * $hold_area / $cells}]]
  }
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
  expr {100 * $hold_area / max($cells, 1.0)}
}
