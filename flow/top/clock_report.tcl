# Hold buffers that drive an engine pin, which the spine's own clock arrival should make needless.
proc engine_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::engine_master} {
        incr count
        break
      }
    }
  }
  return $count
}

proc engine_hold_note {} {
  format "%d at engine inputs" [engine_hold_buffers]
}

# Register clock pins of one clock, without the engines, the memories and the clock gates.
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match *slgcp* [[$inst getMaster] getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [instances_of $::stage_master] {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Returns {min mean max late} over pins.
proc arrival_spread {pins corner {clock clk}} {
  set middles {}
  set lates {}
  foreach pin $pins {
    lassign [clock_arrival $pin $corner $clock] middle late
    lappend middles $middle
    lappend lates $late
  }
  if {![llength $middles]} {
    error "no $clock sinks to measure at the $corner corner"
  }
  list [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
    [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]
}

# ENGINE FIGURES
# The engine's own arrivals from its clk pin at each corner, as its view stage writes them in one
# session a corner and without the port's driving cell: {min mean max late} per corner, with min
# and max over its registers and memory clock pins and the mean over its registers.
proc engine_clock_figures {files} {
  set text ""
  foreach file $files {
    set in [open $file]
    append text [read $in] \n
    close $in
  }
  set figures {}
  foreach corner {slow fast} {
    set pattern "^$corner\\s+%s\\s+(\\d+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s*$"
    if {![regexp -line [format $pattern registers] $text -> count low mean high]} {
      error "no $corner register arrivals in $files"
    }
    if {![regexp -line [format $pattern memories] $text -> memory_count memory_low memory_mean memory_high]} {
      error "no $corner memory clock arrivals in $files"
    }
    if {![regexp -line "^$corner\\s+insertion (\[0-9.\]+) ns\\s*$" $text -> late]} {
      error "no $corner insertion in $files"
    }
    dict set figures $corner [list [expr {min($low, $memory_low)}] $mean [expr {max($high, $memory_high)}] $late]
    set ::engine_register_count [expr {$count + $memory_count}]
  }
  return $figures
}

# TREE TABLE
# Arrivals at the five taps, the spine's registers and memories, and the engines' registers as tap
# arrival plus the engine's own figures. Writes the table and returns the failures.
proc report_tree {file engine_figures} {
  set engines [lmap inst [instances_of $::engine_master] { $inst getName }]
  set registers [register_clock_pins clk]
  set memories [memory_clock_pins]
  set hclk_registers [register_clock_pins hclk]
  set failures {}
  set lines [list [format "%-6s %-22s %7s %8s %8s %8s %8s" corner sinks count min mean max late]]
  foreach corner {slow fast} {
    lassign [dict get $engine_figures $corner] engine_low engine_mean engine_high engine_late
    set taps {}
    set lows {}
    set highs {}
    set lates {}
    foreach name $engines {
      lassign [clock_arrival [get_pins $name/clk] $corner] middle late
      lappend taps $middle
      lappend lines [format "%-6s %-22s %7s %8s %8.3f %8s %8.3f" $corner "tap $name" "" "" $middle "" $late]
      lappend lows [expr {$middle + $engine_low}]
      lappend highs [expr {$middle + $engine_high}]
      lappend lates [expr {$late + $engine_late}]
    }
    lassign [clock_arrival [get_pins $::spine_tap_pin] $corner] middle late
    lappend lines [format "%-6s %-22s %7s %8s %8.3f %8s %8.3f" $corner "tap spine" "" "" $middle "" $late]
    set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set tap_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]

    set engine_sinks [list [tcl::mathfunc::min {*}$lows] [expr {$tap_mean + $engine_mean}] \
      [tcl::mathfunc::max {*}$highs] [tcl::mathfunc::max {*}$lates]]
    lappend lines [format "%-6s %-22s %7d %8.3f %8.3f %8.3f %8.3f" $corner "engine sinks" \
      [expr {4 * $::engine_register_count}] {*}$engine_sinks]
    set spine [arrival_spread $registers $corner]
    lappend lines [format "%-6s %-22s %7d %8.3f %8.3f %8.3f %8.3f" $corner "spine registers" [llength $registers] {*}$spine]
    set memory [arrival_spread $memories $corner]
    lappend lines [format "%-6s %-22s %7d %8.3f %8.3f %8.3f %8.3f" $corner "spine memories" [llength $memories] {*}$memory]
    set hclk [arrival_spread $hclk_registers $corner hclk]
    lappend lines [format "%-6s %-22s %7d %8.3f %8.3f %8.3f %8.3f" $corner "hclk registers" [llength $hclk_registers] {*}$hclk]

    set low [tcl::mathfunc::min [lindex $engine_sinks 0] [lindex $spine 0] [lindex $memory 0]]
    set high [tcl::mathfunc::max [lindex $engine_sinks 2] [lindex $spine 2] [lindex $memory 2]]
    set insertion [tcl::mathfunc::max [lindex $engine_sinks 3] [lindex $spine 3] [lindex $memory 3]]
    set skew [expr {$high - $low}]
    set offset [expr {[lindex $spine 1] - [lindex $engine_sinks 1]}]
    dict set ::tree_figures $corner [list $tap_spread $insertion $skew $offset]
    lappend lines [format "%-6s tap spread %.3f ns, insertion %.3f ns, skew %.3f ns over both levels, spine mean %+.3f ns from the engines'" \
      $corner $tap_spread $insertion $skew $offset]
    if {$tap_spread > $::tap_spread_limit} {
      lappend failures [format "engine taps spread %.3f ns at the %s corner, limit %.2f ns" $tap_spread $corner $::tap_spread_limit]
    }
    if {$skew > $::skew_limit} {
      lappend failures [format "skew %.3f ns at the %s corner, limit %.2f ns" $skew $corner $::skew_limit]
    }
    if {$insertion > $::insertion_limit} {
      lappend failures [format "insertion %.3f ns at the %s corner, limit %.2f ns" $insertion $corner $::insertion_limit]
    }
  }
  write_report $file clock $lines
  return $failures
}
