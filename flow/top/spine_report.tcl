source [file join [file dirname [info script]] .. checks flat_design.tcl]

set limit [setting SPINE_TAP_LIMIT]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "FAIL spine tap: limit '$limit' is no positive time in ns"
  exit 1
}
set report [setting SPINE_TAP_REPORT]

# FIGURES
# Each side's flat figures at both corners, and the chain as the stage left it.
proc read_dict {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {[catch {dict size $text}]} {
    puts "FAIL spine tap: $file holds no figures"
    exit 1
  }
  return $text
}

set keys {spine engines offset setup hold boundary_hold}
set figures {}
foreach side {before after} {
  set stem [setting SPINE_TAP_[string toupper $side]]
  foreach corner {slow fast} {
    set found [read_dict ${stem}_$corner.txt]
    foreach key [concat corner $keys] {
      if {![dict exists $found $key]} {
        puts "FAIL spine tap: no $key in ${stem}_$corner.txt"
        exit 1
      }
    }
    if {[dict get $found corner] ne $corner} {
      puts "FAIL spine tap: ${stem}_$corner.txt holds the [dict get $found corner] corner"
      exit 1
    }
    dict set figures $side $corner $found
  }
}
set chain [read_dict [setting SPINE_TAP_CHAIN]]

# TABLE
set lines [list "Spine against engines in flat timing, func mode, ns" ""]
lappend lines [format "%-6s %-30s %9s %9s" corner figure before after]
foreach corner {slow fast} {
  set rows [list \
    spine "spine sinks mean" engines "engine sinks mean" offset "spine from the engines" \
    setup "setup WNS" hold "hold WNS" boundary_hold "hold across the engines"]
  foreach {key label} $rows {
    set values {}
    foreach side {before after} {
      lappend values [lindex [dict get $figures $side $corner $key] end]
    }
    if {$key in {spine engines}} {
      append label " ([lindex [dict get $figures after $corner $key] 0])"
    }
    lappend lines [format "%-6s %-30s %9.4f %9.4f" $corner $label {*}$values]
  }
}
lappend lines "" "chain before: [dict get $chain before]" "chain after: [dict get $chain after]"
lappend lines [format "cells kept %d, expected on estimates %+.4f ns slow and %+.4f ns fast" [dict get $chain kept] \
  [dict get $chain expected slow] [dict get $chain expected fast]]
lappend lines "nets routed again: [dict get $chain rerouted]" [format "limit %.3f ns at either corner" $limit]

# VERDICT
set failures {}
foreach corner {slow fast} {
  set after [dict get $figures after $corner]
  set offset [dict get $after offset]
  if {abs($offset) > $limit} {
    lappend failures [format "%s: spine mean %+.4f ns from the engines', beyond %.3f ns" $corner $offset $limit]
  }
  foreach key {setup hold} {
    if {round([dict get $after $key] * 1000) < 0} {
      lappend failures [format "%s: %s WNS %.3f ns" $corner $key [dict get $after $key]]
    }
  }
}

set out [open $report w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "spine tap: $line"
}
foreach failure $failures {
  puts "FAIL spine tap $failure"
}
if {[llength $failures]} {
  exit 1
}
foreach corner {slow fast} {
  puts [format "PASS spine tap %s: spine mean %+.4f ns from the engines', within %.3f ns" $corner \
    [dict get $figures after $corner offset] $limit]
}
