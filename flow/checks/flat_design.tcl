source [file join [file dirname [info script]] .. scripts stage.tcl]

# SETTINGS AND FAILURES
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
  return $::env($name)
}

set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# DESIGN
# Reads and links the top with every instance of the block, and leaves the instances in
# ::instances and their parasitics files in ::block_spefs.
proc link_flat_design {} {
  set top [setting FLAT_TOP]
  set block [setting FLAT_BLOCK]
  set tag "[setting FLAT_MODE] [setting FLAT_CORNER]"
  foreach lef [setting FLAT_LEFS] {
    read_lef $lef
  }
  foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
  }
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design -hier $top

  # Linking with the hierarchy kept gives each further instance of the block a module of its own,
  # named after the block and the instance.
  set ::instances {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[string first / $name] >= 0} continue
    set ref [get_property $cell ref_name]
    if {$ref eq $block || $ref eq "${block}_$name"} {
      lappend ::instances $name
    }
  }
  set ::instances [lsort $::instances]
  if {![llength $::instances]} {
    puts "FAIL: $tag: the top holds no instance of $block"
    exit 1
  }
  set ::block_spefs [dict create]
  foreach entry [setting FLAT_BLOCK_SPEFS] {
    if {![regexp {^([^=]+)=(.+)$} $entry -> name file]} {
      puts "FAIL: $tag: unparsed entry '$entry' in FLAT_BLOCK_SPEFS"
      exit 1
    }
    dict set ::block_spefs $name $file
  }
  foreach name $::instances {
    if {![dict exists $::block_spefs $name]} {
      fail "no parasitics given for $name"
    }
  }
  foreach name [dict keys $::block_spefs] {
    if {$name ni $::instances} {
      fail "parasitics given for $name, which is no instance of $block"
    }
  }

}

# The linked design with its wires and the mode's constraints. The wires are read once more after
# the constraints, because a load set after them is timed wrongly until then.
proc read_flat_design {} {
  link_flat_design
  read_wires
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
  set_propagated_clock [all_clocks]
  read_wires
}

proc read_wires {} {
  read_spef [setting FLAT_SPEF]
  dict for {name file} $::block_spefs {
    if {$name in $::instances} {
      read_spef -path $name $file
    }
  }
}

# ANNOTATION
# Every driver whose net has a load must have extracted wires. Memory outputs that drive nothing
# have no net and need none. Returns the report's line.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set listed 0
  set count -1
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
      if {$partial > 0} {
        fail "$partial drivers are only partly annotated"
      }
      continue
    }
    if {![info exists section]} {
      fail "unparsed annotation line '$line'"
      continue
    }
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
      set pin [get_ports -quiet $line]
    }
    if {![llength $pin]} {
      fail "unparsed annotation line '$line'"
      continue
    }
    if {$section eq "unannotated"} {
      incr listed
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $line
    }
  }
  if {$count < 0} {
    fail "the annotation report gave no count of unannotated drivers"
  } elseif {$listed != $count} {
    fail "the annotation report counts $count unannotated drivers and lists $listed"
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no extracted wires, first [lindex $missing 0]"
  }
  format "annotation: %d unannotated drivers, %d of them with loads" $count [llength $missing]
}

# PATHS
# A latch whose data arrives after it opens borrows the difference and shows zero setup slack at
# its data pin, so setup figures leave latch data pins out. The latch is judged by its borrow, and
# the path that it launches carries the borrowed time on to a register or a port.
proc latch_data_pins {} {
  all_registers -level_sensitive -data_pins
}

proc worst_slack_of {options delay} {
  set count [expr {$delay eq "max" ? [llength [latch_data_pins]] + 1 : 1}]
  foreach end [find_timing_paths {*}$options -path_delay $delay -group_path_count $count -sort_by_slack] {
    if {$delay eq "max" && [$end is_latch_check]} continue
    return [ns [$end slack]]
  }
  return ""
}

proc worst_through {pins delay} {
  worst_slack_of [list -through $pins] $delay
}

proc worst_into {name delay} {
  worst_slack_of [list -to [get_cells $name/*]] $delay
}

proc shown {value} {
  if {$value eq ""} {
    return "none"
  }
  format %.3f $value
}

# LATCHES
# The borrow, the clock's pulse width and the latch's setup are read from the timer's borrowing
# report. Past its open phase the timer holds the borrow at its limit and the slack at the data pin
# goes negative, so the borrow that the data asks for is the two together.
proc latch_borrow {pin} {
  with_output_to_variable text { report_checks -to $pin -path_delay max -digits 4 }
  set found {}
  foreach {key pattern} {
    open {nominal pulse width\s+([-0-9.]+)}
    setup {library setup time\s+([-0-9.]+)}
    borrow {actual time borrow\s+([-0-9.]+)}
  } {
    if {![regexp $pattern $text -> value]} {
      fail "no $key in the borrowing report of [get_full_name $pin]"
      return ""
    }
    dict set found $key $value
  }
  return $found
}

# Every latch that is timed at its data pin, each as the pin and its slack.
proc timed_latches {} {
  set latches {}
  foreach pin [latch_data_pins] {
    foreach end [find_timing_paths -to $pin -path_delay max] {
      if {[$end is_latch_check]} {
        lappend latches [list $pin [ns [$end slack]]]
      }
    }
  }
  return $latches
}

# Sets the variable named by lines_name to one line a latch and the one named by largest_name to
# the latch with the largest borrow (name, borrow, limit, data pin) or "", fails a latch that
# borrows past its open phase or launches no timed path, and returns the summary line.
proc report_latches {latches lines_name largest_name} {
  upvar 1 $lines_name latch_lines $largest_name largest
  set latch_lines {}
  set largest ""
  set launched_worst ""
  foreach latch $latches {
    lassign $latch pin slack
    set cell [$pin instance]
    set name [get_full_name $cell]
    set found [latch_borrow $pin]
    if {$found eq ""} continue
    set borrow [expr {[dict get $found borrow] - min($slack, 0.0)}]
    set open [dict get $found open]
    set setup [expr {abs([dict get $found setup])}]
    set limit [expr {$open - $setup}]
    set launched [worst_through [get_pins -of_objects $cell -filter "direction == output"] max]
    if {$launched eq ""} {
      fail "$name launches no timed path"
    } elseif {$launched_worst eq "" || $launched < $launched_worst} {
      set launched_worst $launched
    }
    lappend latch_lines [format "%s: slack at its data pin %.3f ns, borrows %.3f ns of %.3f ns (open %.3f ns less setup %.3f ns),\
 launches setup %s ns" $name $slack $borrow $limit $open $setup [shown $launched]]
    if {round($borrow * 1000) > round($limit * 1000)} {
      fail [format "%s borrows %.3f ns, beyond its open phase of %.3f ns less setup %.3f ns" $name $borrow $open $setup]
    }
    if {$largest eq "" || $borrow > [lindex $largest 1]} {
      set largest [list $name $borrow $limit $pin]
    }
  }
  if {![llength $latches]} {
    return "latches: none timed"
  }
  if {$largest eq ""} {
    return "latches: no borrow read"
  }
  lassign $largest name borrow limit
  format "latches: %d timed, largest borrow %.3f ns of %.3f ns at %s, worst setup of the paths they launch %s ns" \
    [llength $latches] $borrow $limit $name [shown $launched_worst]
}

# CLOCK ARRIVALS
# The rising clk arrival at a pin: midway between early and late, and the late one.
proc arrival {pin} {
  if {[catch {clock_arrival $pin ""} found]} {
    fail $found
    return ""
  }
  return $found
}

# Every register clock pin and memory clock pin of clk, with clock gates left out since they drive
# clocks.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [$pin instance]
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The arrivals at the sinks as a dict: every middle and every late arrival, and the middles of each
# group, which is the block instance that holds the sink or else spine.
proc sink_arrivals {sinks} {
  set middles {}
  set lates {}
  set groups [dict create]
  foreach pin $sinks {
    set found [arrival $pin]
    if {$found eq ""} continue
    lassign $found middle late
    lappend middles $middle
    lappend lates $late
    set name [get_full_name $pin]
    set group spine
    foreach inst $::instances {
      if {[string match $inst/* $name]} {
        set group $inst
      }
    }
    dict lappend groups $group $middle
  }
  dict create middles $middles lates $lates groups $groups
}
