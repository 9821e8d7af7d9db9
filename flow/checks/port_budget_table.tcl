source [file join [file dirname [info script]] flat_design.tcl]

proc stop {text} {
  puts "FAIL port budget table: $text"
  exit 1
}

# FIGURES
# One file a mode and corner, mode:corner=file, in the order of the tables and their columns. Every
# mode must be measured at the same corners.
set modes {}
set corners {}
foreach entry [setting BUDGET_FIGURES] {
  if {![regexp {^([^:=]+):([^=]+)=(.+)$} $entry -> mode corner path]} {
    stop "unparsed entry '$entry' in BUDGET_FIGURES"
  }
  if {![file exists $path]} {
    stop "no figures for $mode mode at the $corner corner ($path)"
  }
  if {$mode ni $modes} {
    lappend modes $mode
  }
  if {$corner ni $corners} {
    lappend corners $corner
  }
  dict lappend mode_corners $mode $corner
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    switch [lindex $line 0] {
      mode {
        if {[lindex $line 1] ne $mode} {
          stop "$path holds figures of [lindex $line 1] mode, not $mode"
        }
      }
      clock {
        lassign $line - clock period mean
        dict set periods [list $clock $mode] $corner $period
        dict set means [list $clock $mode] $corner $mean
      }
      ports {
        lassign $line - pattern direction share names
        dict set groups [list $mode $pattern $direction] $corner [list $share $names]
      }
      engine {
        lassign $line - name pattern direction budget use slack port
        dict set engine_rows [list $mode $name $pattern $direction] $corner [list $budget $use $slack $port]
      }
      top {
        lassign $line - label patterns direction clock budget inside use slack port
        dict set top_rows [list $mode $label $patterns $direction $clock] $corner [list $budget $inside $use $slack $port]
      }
      default {
        stop "unparsed line '$line' in $path"
      }
    }
  }
  close $file
}
dict for {mode measured} $mode_corners {
  if {$measured ne $corners} {
    stop "$mode mode is measured at the corners [join $measured {, }], not [join $corners {, }]"
  }
}

# Every row must be there at every corner, with the same budget.
foreach table {periods groups engine_rows top_rows} {
  if {![info exists $table]} {
    stop "no $table in the figures"
  }
  dict for {key values} [set $table] {
    if {[dict size $values] != [llength $corners]} {
      stop "$key is missing at a corner"
    }
    if {$table ne "periods" && [llength [lsort -unique [lmap corner $corners {
        lindex [dict get $values $corner] 0}]]] > 1} {
      stop "the budget of $key differs between corners"
    }
  }
}
dict for {key values} $periods {
  if {[llength [lsort -unique [dict values $values]]] > 1} {
    stop "the period of $key differs between corners"
  }
}

# TABLES
proc signed {value} {
  format %+.3f $value
}

proc literal {names} {
  join [lmap name $names {string cat `` $name ``}] ", "
}

# A simple reStructuredText table under a table directive with its title.
proc rst_table {title header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
  set lines [list ".. table:: $title" "" $rule]
  foreach row [linsert $rows 0 $header] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright "   [join $cells {  }]"]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule ""
  join $lines \n
}

proc period {clock mode} {
  lindex [dict values [dict get $::periods [list $clock $mode]]] 0
}

set columns {}
foreach corner $corners {
  lappend columns "$corner use" "$corner slack"
}

set rows {}
dict for {key values} $means {
  lassign $key clock mode
  lappend rows [concat [list $clock $mode [format %.3f [period $clock $mode]]] \
    [lmap corner $corners {format %.3f [dict get $values $corner]}]]
}
set clock_table [rst_table "Clock periods and mean arrivals over the registers of both levels (ns)" \
  [concat {clock mode period} [lmap corner $corners {string cat "mean, $corner"}]] $rows]

set rows {}
dict for {key values} $groups {
  lassign $key mode pattern direction
  lassign [dict get $values [lindex $corners 0]] share names
  set clk_period [period clk $mode]
  set outside [expr {$share / 100.0 * $clk_period}]
  lappend rows [list [literal [list $pattern]] $mode $direction [literal [lsort $names]] \
    [format "%.3f (%g%%)" $outside $share] [format "%.3f (%g%%)" [expr {$clk_period - $outside}] [expr {100 - $share}]]]
}
set split_table [rst_table "Split of the engine port budgets (ns)" \
  {group mode direction ports "top side" "engine"} $rows]

set engine_tables {}
foreach table_mode $modes {
  set rows {}
  dict for {key values} $engine_rows {
    lassign $key mode name pattern direction
    if {$mode ne $table_mode} continue
    set row [list "``$name``" [literal [list $pattern]] $direction [format %.3f [lindex [dict get $values [lindex $corners 0]] 0]]]
    foreach corner $corners {
      lassign [dict get $values $corner] budget use slack
      lappend row [format %.3f $use] [signed $slack]
    }
    lappend rows $row
  }
  lappend engine_tables [rst_table "Top-side use of the engine budgets in flat timing, $table_mode mode (ns)" \
    [concat {instance group direction budget} $columns] $rows]
}

set top_tables {}
foreach table_mode $modes {
  set rows {}
  dict for {key values} $top_rows {
    lassign $key mode label patterns direction clock
    if {$mode ne $table_mode} continue
    lassign [dict get $values [lindex $corners 0]] budget inside
    set row [list [literal $patterns] $direction "``$clock``" [format %.3f $budget] [format %.3f $inside]]
    foreach corner $corners {
      lassign [dict get $values $corner] budget inside use slack
      lappend row [format %.3f $use] [signed $slack]
    }
    lappend rows $row
  }
  if {[llength $rows]} {
    lappend top_tables [rst_table "Inside use of the top's own port budgets in flat timing, $table_mode mode (ns)" \
      [concat {ports direction clock outside inside} $columns] $rows]
  }
}

# FILE
set stages {}
foreach stamp [setting BUDGET_STAMPS] {
  if {![file exists $stamp]} {
    stop "no stage stamp $stamp"
  }
  set file [open $stamp]
  lappend stages "[file tail [file dirname $stamp]] [string range [string trim [read $file]] 0 11]"
  close $file
}
set out [open [setting BUDGET_TABLE] w]
puts $out ".. Generated by make port-budgets, which runs flow/checks/port_budgets.tcl in each mode at each corner and"
puts $out "   flow/checks/port_budget_table.tcl. Do not edit. Digests of the final stages read: [join $stages {, }]."
puts $out ""
puts -nonewline $out [join [concat [list $clock_table $split_table] $engine_tables $top_tables] \n]
close $out
puts "port budget table: [setting BUDGET_TABLE] written for the modes [join $modes {, }] at the corners [join $corners {, }]"
