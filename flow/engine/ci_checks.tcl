source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
set stage $::env(CHECK_STAGE)
set failures {}

read_kit slow
read_db $stage_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC that comes back empty is recorded. A query with
# -quiet is allowed to find nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_$mode)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command {}
  rename ::original_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
set_corner_rc {}
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Apart from the asynchronous reset, whose bound is a set_max_delay, every
# input has a delay, and every endpoint is timed. The spare flops' clock pins,
# tied low in their islands, are the only unclocked ones allowed.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_text] \n] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> name] && [tied_spare_clock $name]} continue
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: [string trim $line]"
  }
}
with_output_to_variable input_text { check_setup -verbose -no_input_delay }
foreach line [split $input_text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> port] && $port ni $asynchronous_inputs} {
    lappend failures "input without a delay: $port"
  }
}

# MACROS
# Each memory is placed and fixed inside the core, on the manufacturing grid,
# in its planned orientation, and overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set planned [expr {[[$inst getMaster] getName] eq $forward_master ? "MX" : "R0"}]
  if {[$inst getOrient] ne $planned} {
    lappend failures "macro $name is [$inst getOrient], planned $planned"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 4} {
  lappend failures "[llength $macros] macros, planned 4"
}

# STANDARD CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLY
# Every supply pin is on its net, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "checks: $stage in $mode mode: [llength $failures] failures"
  exit 1
}
puts "checks: $stage in $mode mode: all passed"
