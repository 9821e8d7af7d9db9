# Holds a level's layout to its spare-cell plan. CHECK_CONFIG names the level's config.tcl,
# CHECK_DB the database (or CHECK_DEF a DEF, which carries no dont_touch) and CHECK_SPARES the
# list that the spare stage wrote. CHECK_SPARE_TIES=0 leaves out the ties and loads, for a layout
# on which an ECO has used spares. The procs serve the placed checks of CI too.
set spare_failures {}
proc spare_fail {text} {
  lappend ::spare_failures $text
}

proc spare_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# THE STAGE'S LIST
# Islands as name {left bottom}, spares as name {master left bottom orientation}.
proc read_spare_list {file} {
  set islands [dict create]
  set spares [dict create]
  set in [open $file]
  foreach line [split [read $in] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      island { dict set islands [lindex $words 1] [lrange $words 2 3] }
      spare { dict set spares [lindex $words 1] [lrange $words 2 5] }
      grid {}
      "" {}
      default { close $in; error "unparsed line in $file: $line" }
    }
  }
  close $in
  list $islands $spares
}

proc output_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set iterm
  }
}

proc input_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# PLAN, PLACES AND SIZES
# Every island holds the plan's mix, constants and at least enough ties, each spare on the
# master and in the place that the stage gave it.
proc check_spare_plan {list_file held} {
  set block [ord::get_db_block]
  lassign [read_spare_list $list_file] islands listed
  if {[dict size $islands] != $::spare_island_count} {
    spare_fail "the spare stage made [dict size $islands] islands, the plan $::spare_island_count"
  }
  set inputs 0
  foreach {master count} $::spare_mix {
    incr inputs [expr {$count * [llength [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]]}]
  }
  set ties_needed [expr {int(ceil(double($inputs) / $::spare_tie_fanout))}]
  dict for {island place} $islands {
    foreach {master count} [concat $::spare_mix $::spare_constants] {
      regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {} function
      for {set index 0} {$index < $count} {incr index} {
        set name ${island}_${function}_$index
        if {![dict exists $listed $name] || [lindex [dict get $listed $name] 0] ne $master} {
          spare_fail "the spare list has no $name of $master"
        }
      }
    }
    set ties [llength [dict keys $listed ${island}_tie_*]]
    if {$ties < $ties_needed} {
      spare_fail "$island has $ties input ties, $ties_needed needed"
    }
  }

  set found 0
  dict for {name entry} $listed {
    lassign $entry master left bottom orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      spare_fail "spare $name is missing"
      continue
    }
    incr found
    if {[[$inst getMaster] getName] ne $master} {
      spare_fail "spare $name is [[$inst getMaster] getName], planned $master"
    }
    lassign [$inst getLocation] x y
    if {abs([spare_microns $x] - $left) > 0.005 || abs([spare_microns $y] - $bottom) > 0.005 || [$inst getOrient] ne $orientation} {
      spare_fail [format "spare %s is at %.2f %.2f %s, placed at %.2f %.2f %s" $name [spare_microns $x] [spare_microns $y] \
        [$inst getOrient] $left $bottom $orientation]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      spare_fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    if {$held} {
      set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
      if {$sequential && [$inst isDoNotTouch]} {
        spare_fail "spare flop $name is dont_touch, which stops the clock tree builder"
      } elseif {!$sequential && ![$inst isDoNotTouch]} {
        spare_fail "spare $name is not dont_touch"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      spare_fail "[$inst getName] is no planned spare"
    }
  }
  return [list $islands $listed $found]
}

# TIES AND LOADS
# Every spare input hangs on a net driven by an input tie of its own island and read by spares
# alone, and no spare output, constants included, has a load.
proc check_spare_ties {listed} {
  set block [ord::get_db_block]
  set used 0
  dict for {name entry} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    regexp {^(spare[0-9]+)_(.*)$} $name -> island suffix
    if {[string match tie_* $suffix]} {
      foreach pin [output_pins $inst] {
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $::spare_tie_fanout} {
          spare_fail "tie $name drives $loads pins, limit $::spare_tie_fanout"
        }
        foreach other [$net getITerms] {
          if {![string match ${island}_* [[$other getInst] getName]]} {
            spare_fail "tie $name drives [[$other getInst] getName], which is not a spare of $island"
          }
        }
        if {[llength [$net getBTerms]]} {
          spare_fail "tie $name drives a port"
        }
      }
      continue
    }
    foreach pin [input_pins $inst] {
      set net [$pin getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match ${island}_tie_* $driver]} {
        spare_fail "input [[$pin getMTerm] getName] of $name is not tied in its island"
      }
    }
    foreach pin [output_pins $inst] {
      set net [$pin getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        spare_fail "output [[$pin getMTerm] getName] of $name is loaded"
      }
    }
    incr used
  }
  return $used
}

# PLACED CHECKS
# The floorplan checks' part: plan, places and ties, each failure passed to their fail proc.
proc check_placed_spares {list_file} {
  if {[catch {check_spare_plan $list_file 0} result]} {
    spare_fail $result
    set result {{} {} 0}
  }
  lassign $result islands listed count
  check_spare_ties $listed
  foreach failure $::spare_failures {
    fail "spares: $failure"
  }
  puts "check: [dict size $islands] spare islands, $count spare cells"
  return $result
}

# REACH
# The largest distance from a standard cell's centre to the nearest island's centre. Fill, decap
# and spare cells do not count.
proc spare_reach {islands listed} {
  set block [ord::get_db_block]
  set centres {}
  dict for {island place} $islands {
    set right 0.0
    set top 0.0
    dict for {name entry} [dict filter $listed key ${island}_*] {
      set master [[ord::get_db] findMaster [lindex $entry 0]]
      set right [expr {max($right, [lindex $entry 1] + [spare_microns [$master getWidth]])}]
      set top [expr {max($top, [lindex $entry 2] + [spare_microns [$master getHeight]])}]
    }
    lassign $place left bottom
    lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  }
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare* [$inst getName]]} continue
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set box [$inst getBBox]
    set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  list $worst $worst_cell
}

# STANDALONE RUN
# The placed checks set spare_check_library and source this file for its procs alone.
if {![info exists ::spare_check_library]} {
  source $::env(CHECK_CONFIG)
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set held 1
    set layout $::env(CHECK_DB)
  } else {
    read_def $::env(CHECK_DEF)
    set held 0
    set layout $::env(CHECK_DEF)
  }
  set design [[ord::get_db_block] getName]
  if {[catch {check_spare_plan $::env(CHECK_SPARES) $held} result]} {
    spare_fail $result
    set result {{} {} 0}
  }
  lassign $result islands listed found
  set tied [expr {[info exists ::env(CHECK_SPARE_TIES)] ? $::env(CHECK_SPARE_TIES) : 1}]
  if {$tied} {
    check_spare_ties $listed
  }
  lassign [spare_reach $islands $listed] reach reach_cell
  if {$reach > $spare_reach} {
    spare_fail [format "%s lies %.1f um from the nearest island, planned at most %.1f um" $reach_cell $reach $spare_reach]
  }
  foreach failure $spare_failures {
    puts "FAIL spares of $design: $failure"
  }
  set summary [format "%d islands, %d spare cells, reach %.1f um (plan %d islands, at most %.1f um)" \
    [dict size $islands] $found $reach $spare_island_count $spare_reach]
  if {[llength $spare_failures]} {
    puts "FAIL spares of $design: $summary, [llength $spare_failures] failures in $layout"
    exit 1
  }
  puts "PASS spares of $design: $summary, [expr {$tied ? "every input tied and no output loaded, " : ""}][expr {$held ? "dont_touch as planned, " : ""}]in $layout"
}
