# CLOCK ARRIVALS
# The rising clock's arrival at every register clock pin and memory clock pin,
# midway between early and late, and the late arrival for insertion. Clock
# gates drive clocks and are no sinks, and the spare flops, with their clock
# pins tied low, are none either.
proc clock_sinks {} {
  set registers {}
  set memories {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock clk -clock_pins] {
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

# The middle and late arrivals of each group of sinks at one corner, as {pins middles lates}.
proc sink_arrivals {corner} {
  lassign [clock_sinks] registers memories
  set found {}
  foreach group {registers memories} {
    set middles {}
    set lates {}
    foreach pin [set $group] {
      lassign [clock_arrival $pin $corner] middle late
      lappend middles $middle
      lappend lates $late
    }
    dict set found $group [list [set $group] $middles $lates]
  }
  return $found
}

# A clock net is free-running when the tree buffers above it lead back to the
# clk port with no clock gate between.
proc free_running {net} {
  set clock_name [[[[ord::get_db_block] findBTerm clk] getNet] getName]
  while {$net ne "NULL"} {
    if {[$net getName] eq $clock_name} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Writes the arrivals and returns a list of failures against the limits. A
# memory below a clock gate is a failure too.
proc report_clock_arrivals {file corners} {
  set failures {}
  set lines [list [format "%-6s %-9s %6s %8s %8s %8s %10s" corner sinks count min mean max "late max"]]
  foreach corner $corners {
    set all_mid {}
    set all_late {}
    dict for {group arrivals} [sink_arrivals $corner] {
      lassign $arrivals pins mid late
      set all_late [concat $all_late $late]
      if {$group eq "memories"} {
        foreach pin $pins middle $mid late_arrival $late {
          set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
          if {$corner eq [lindex $corners 0] && ![free_running [$iterm getNet]]} {
            lappend failures "memory clock pin [get_full_name $pin] is not on a free-running clock net"
          }
          lappend lines [format "%-6s %-9s %6s %8.3f %8s %8s %10.3f" $corner memory "" $middle "" [get_full_name $pin] $late_arrival]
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
  write_report $file clock $lines
  return $failures
}

