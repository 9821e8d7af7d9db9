proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {name} {
  set file [setting $name]
  if {![file readable $file]} {
    puts "FAIL: $name names $file, which cannot be read"
    exit 1
  }
  return $file
}

# KIT AND LAYOUT
# Setup is judged at the slow corner and hold at the fast one, so a session reports the checks of
# the corners that it holds.
set corners [setting CORRELATION_CORNERS]
foreach corner $corners {
  if {$corner ni {slow fast}} {
    puts "FAIL: corner $corner is neither slow nor fast"
    exit 1
  }
}
foreach lef [setting CORRELATION_LEFS] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting CORRELATION_LIBS_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db [input_file CORRELATION_DB]
if {[info exists ::env(CORRELATION_RC_SETTINGS)] && $::env(CORRELATION_RC_SETTINGS) ne ""} {
  source [input_file CORRELATION_RC_SETTINGS]
}

# WIRES AND CONSTRAINTS
# The wires are read once more after the constraints, because a load set after them is timed
# wrongly until then.
proc read_wires {corners} {
  foreach corner $corners {
    read_spef -corner $corner [input_file CORRELATION_SPEF_$corner]
  }
}

read_wires $corners
if {[setting CORRELATION_SCAN_EN_FREE]} {
  set ::scan_en_free 1
}
set ::clock_tree_built 1
read_sdc [input_file CORRELATION_SDC]
read_wires $corners
if {[setting CORRELATION_PROPAGATE]} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

set out_file [setting CORRELATION_OUT]
write_sdc -digits 6 [file rootname $out_file].sdc

# PATHS
# Each path is reported on its own, and its figures are read from the report, since the path ends
# give no launch clock arrival.
proc report_value {text pattern} {
  if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+$pattern" $text -> delay time]} {
    return [list $delay $time]
  }
  if {[regexp -line "^\\s+(-?\[0-9.\]+)\\s+$pattern" $text -> time]} {
    return [list {} $time]
  }
  return {}
}

proc path_line {check corner origin start end} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set from [expr {[llength [get_ports -quiet $start]] ? "-from" : "-through"}]
  set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  set found [expr {$from eq "-from" ? [get_ports $start] : [get_pins -quiet $start]}]
  if {![llength $found] || ![llength $to]} {
    return [join [list missing $check $corner $origin $start $end] \t]
  }
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner $from $found -to $to -format full -digits 6
  }
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return [join [list missing $check $corner $origin $start $end] \t]
  }
  set arrival [lindex [report_value $text {data arrival time}] 1]
  set required [lindex [report_value $text {data required time}] 1]
  set clocks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set launch [expr {[llength $clocks] >= 2 ? [lindex $clocks 1] : "-"}]
  set capture [expr {[llength $clocks] >= 4 ? [lindex $clocks 3] : "-"}]
  set uncertainty [lindex [report_value $text {clock uncertainty}] 0]
  set pessimism [lindex [report_value $text {clock reconvergence pessimism}] 0]
  set margin [lindex [report_value $text {library (setup|hold|recovery|removal) time}] 0]
  set values [lmap value [list $uncertainty $pessimism $margin] { expr {$value eq "" ? "-" : $value} }]
  join [list path $check $corner $origin $start $end $slack $arrival $required $launch $capture {*}$values] \t
}

# Each session reports its own worst paths and the listed ones, which are those of the other timer.
set count [setting CORRELATION_COUNT]
set listed {}
set paths_in [open [input_file CORRELATION_PATHS]]
foreach line [split [read $paths_in] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] check corner start end
  lappend listed [list $check $corner $start $end]
}
close $paths_in

set lines {}
foreach {check corner} {setup slow hold fast} {
  if {$corner ni $corners} continue
  set side [expr {$check eq "setup" ? "max" : "min"}]
  lappend lines [join [list worst $check $corner [sta::worst_slack -$side -corner $corner]] \t]
  set own {}
  foreach path_end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend own [list [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end startpoint]] \
      [get_full_name [$path_end pin]]]
  }
  foreach path [lrange [lsort -real -index 0 $own] 0 [expr {$count - 1}]] {
    lassign $path slack start end
    lappend lines [path_line $check $corner own $start $end]
  }
  foreach path $listed {
    lassign $path listed_check listed_corner start end
    if {$listed_check eq $check && $listed_corner eq $corner} {
      lappend lines [path_line $check $corner listed $start $end]
    }
  }
}

set out [open $out_file w]
puts $out [join $lines \n]
close $out
puts "correlation: [llength $lines] lines in $out_file"
