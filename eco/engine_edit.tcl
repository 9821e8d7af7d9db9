source [file join [file dirname [info script]] .. flow engine load.tcl]

# The released engine's final database, read from the release build, is never written.
read_kit slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set lines {}

proc plain {name} {
  string map {\\ {}} $name
}

# The one register whose name, without the database's escapes, starts with PREFIX.
proc register_named {prefix} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {![string equal -length [string length $prefix] $prefix $name] || [$inst findITerm CLK] eq "NULL"} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "[llength $found] registers are named $prefix*"
  }
  return [lindex $found 0]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CONE FUNCTIONS
# A net is a function of the leaves of its cone: registers, macros, ports and cells without a
# Liberty function. Gates are evaluated by their Liberty functions, and the input pin in
# ::inverted_pin reads the inverse of its net, as it will once the spare drives it.
set inverted_pin NULL
set cone_limit 16

proc pin_function {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_functions($key)]} {
    set function ""
    set lib_pins [get_lib_pins -quiet */$key]
    if {[llength $lib_pins] > 0} {
      set function [get_property [lindex $lib_pins 0] function]
    }
    if {[regexp {'} $function]} {
      error "$key: the function $function is not read here"
    }
    set ::pin_functions($key) $function
  }
  return $::pin_functions($key)
}

# The output pin that makes INST a gate of the cone, or NULL for a leaf.
proc gate_output {inst} {
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return NULL
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $outputs] != 1 || [pin_function [lindex $outputs 0]] eq ""} {
    return NULL
  }
  return [lindex $outputs 0]
}

proc net_leaf {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return "net [plain [$net getName]]"
  }
  return [plain [[$driver getInst] getName]]
}

proc cone_leaves {net} {
  if {[info exists ::leaves($net)]} {
    return $::leaves($net)
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [gate_output [$driver getInst]] eq "NULL"} {
    set found [list [net_leaf $net]]
  } else {
    set found {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend found {*}[cone_leaves [$iterm getNet]]
    }
    set found [lsort -unique $found]
  }
  if {[llength $found] > $::cone_limit} {
    error "the cone of [plain [$net getName]] has more than $::cone_limit leaves"
  }
  set ::leaves($net) $found
  return $found
}

# The value of NET with the leaves set as in ::leaf_values.
proc net_value {net} {
  if {[info exists ::values($net)]} {
    return $::values($net)
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [gate_output [$driver getInst]] eq "NULL"} {
    set value $::leaf_values([net_leaf $net])
  } else {
    set inst [$driver getInst]
    set function [pin_function $driver]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        set input($pin) 0
        continue
      }
      set input($pin) [net_value [$iterm getNet]]
      if {$iterm eq $::inverted_pin} {
        set input($pin) [expr {!$input($pin)}]
      }
    }
    set code [string map {* " && " & " && " + " || " | " || "} $function]
    set code [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $code {$input(&)}]
    set value [expr $code ? 1 : 0]
  }
  set ::values($net) $value
  return $value
}

# NET's truth table over LEAVES, the first leaf the most significant bit of the row number.
proc truth_table {net leaves} {
  set table {}
  set count [llength $leaves]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    array unset ::values
    array unset ::leaf_values
    for {set bit 0} {$bit < $count} {incr bit} {
      set ::leaf_values([lindex $leaves $bit]) [expr {($row >> ($count - 1 - $bit)) & 1}]
    }
    lappend table [net_value $net]
  }
  return $table
}

# THE EXCHANGE FLAG
# The flag of a step is registered in u_control.exchange[2] from second_code, which is
# half_iteration[0], and bit 0 of the step's address, address[1][0]. The released logic sets it
# for an even address. The gate is the cell nearest the flag's D pin whose cone holds these two
# registers alone, reads the address on exactly one pin and computes the released flag. The
# derivative sets the flag for an odd address: that pin reads its net through a spare inverter.
set flag [register_named {u_control.exchange[2]$}]
set address_bit [register_named {u_control.address[1][0]$}]
set code_bit [register_named {u_control.half_iteration[0]$}]
set address_leaf [plain [$address_bit getName]]
set code_leaf [plain [$code_bit getName]]
set flag_net [[$flag findITerm D] getNet]
set pair [list $address_leaf $code_leaf]
set released_table {0 1 0 0}
set eco_table {0 0 0 1}

set flag_gate NULL
set queue [list $flag_net]
set seen {}
while {$flag_gate eq "NULL" && [llength $queue] > 0} {
  set queue [lassign $queue net]
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [dict exists $seen $net] || [gate_output [$driver getInst]] eq "NULL"} continue
  dict set seen $net 1
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  foreach iterm $inputs {
    lappend queue [$iterm getNet]
  }
  if {[lsort [cone_leaves $net]] ne [lsort $pair]} continue
  set address_pins [lmap iterm $inputs {
    if {[cone_leaves [$iterm getNet]] ne [list $address_leaf]} continue
    set iterm
  }]
  if {[llength $address_pins] != 1} continue
  set inverted_pin NULL
  if {[truth_table $net $pair] ne $released_table} continue
  set inverted_pin [lindex $address_pins 0]
  if {[truth_table $net $pair] ne $eco_table} {
    error "[plain [$inst getName]] does not set the flag for an odd address with its address pin inverted"
  }
  set flag_gate $inst
  set gate_pin $inverted_pin
}
if {$flag_gate eq "NULL"} {
  error "no gate in the cone of [plain [$flag getName]]/D computes the released exchange flag"
}

# With the pin inverted, the flag's D pin must read as with the address bit inverted, whatever
# the other leaves of its cone are.
set flag_leaves [cone_leaves $flag_net]
set address_index [lsearch -exact $flag_leaves $address_leaf]
set flipped [expr {1 << ([llength $flag_leaves] - 1 - $address_index)}]
set inverted_pin NULL
set before [truth_table $flag_net $flag_leaves]
set inverted_pin $gate_pin
set after [truth_table $flag_net $flag_leaves]
set inverted_pin NULL
for {set row 0} {$row < [llength $before]} {incr row} {
  if {[lindex $after $row] != [lindex $before [expr {$row ^ $flipped}]]} {
    error "the address bit reaches [plain [$flag getName]]/D by another path than [plain [$flag_gate getName]]"
  }
}

set address_net [$gate_pin getNet]
set code_pins [lmap iterm [$flag_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $gate_pin} continue
  set iterm
}]
lappend lines "flag register: [plain [$flag getName]], D pin's cone [join $flag_leaves {, }]"
lappend lines "gate: [plain [$flag_gate getName]] ([[$flag_gate getMaster] getName], [pin_function [gate_output $flag_gate]])"
lappend lines "gate function: second code and even address, as released; second code and odd address with [[$gate_pin getMTerm] getName] inverted"
lappend lines "address bit: $address_leaf on [plain [$flag_gate getName]]/[[$gate_pin getMTerm] getName], net [plain [$address_net getName]]"
lappend lines "code bit: $code_leaf on [join [lmap iterm $code_pins {string cat [plain [$flag_gate getName]]/[[$iterm getMTerm] getName] ", net " [plain [[$iterm getNet] getName]]}] {; }]"

# NEAREST FREE SPARE INVERTER
# The router reaches a spare's pin only where no other net's Metal2 or Via1 lies over it or
# beside it, since the ECO's route holds every net but its own fixed. A spare whose pins have
# such a neighbour within a Metal2 pitch is passed over, for the next nearest. Its own tie net
# is routed again and counts as none.
set pin_clearance [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set fixed_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      if {![string match Via1* $layer]} continue
    } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    lappend fixed_shapes [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}

proc pin_neighbours {inst tie_net} {
  set found {}
  foreach pin {A Y} {
    set box [[$inst findITerm $pin] getBBox]
    set left [expr {[$box xMin] - $::pin_clearance}]
    set bottom [expr {[$box yMin] - $::pin_clearance}]
    set right [expr {[$box xMax] + $::pin_clearance}]
    set top [expr {[$box yMax] + $::pin_clearance}]
    foreach item $::fixed_shapes {
      lassign $item net x0 y0 x1 y1
      if {$net eq $tie_net || $x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} continue
      lappend found "[plain [$net getName]] at $pin"
    }
  }
  lsort -unique $found
}

lassign [centre_of [$flag_gate getBBox]] gate_x gate_y
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_inv_[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL" || ![string match spare*_tie_* [$input_net getName]]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  lassign [centre_of [$inst getBBox]] x y
  lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $inst]
}
set spare NULL
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance inst
  set neighbours [pin_neighbours $inst [[$inst findITerm A] getNet]]
  if {[llength $neighbours]} {
    lappend lines [format "spare passed over: %s, %.1f um from %s, other wiring by its pins: %s" [$inst getName] \
      $distance [plain [$flag_gate getName]] [join $neighbours {, }]]
    continue
  }
  set spare $inst
  set best $distance
  break
}
if {$spare eq "NULL"} {
  error "no free spare inverter with its pins clear of other wiring"
}
set tie_net [[$spare findITerm A] getNet]
lappend lines [format "spare: %s (%s), %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
  $best [plain [$flag_gate getName]]]
lappend lines "tie net: [plain [$tie_net getName]]"

# CELLS BEFORE THE EDIT
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set released_cells [cell_places]

# REWIRING
# The spare and its tie net are released from dont_touch for the edit and held again after it.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $address_net
$gate_pin disconnect
set eco_net [odb::dbNet_create $block eco_exchange_odd]
[$spare findITerm Y] connect $eco_net
$gate_pin connect $eco_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
lappend lines "new net: [plain [$eco_net getName]]"

# The wires of every net whose pins changed go, and only these nets are routed again.
set changed [list $address_net $eco_net $tie_net]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}

# CELLS AFTER THE EDIT
set eco_cells [cell_places]
set count(added) [llength [lmap name [dict keys $eco_cells] { if {[dict exists $released_cells $name]} continue; set name }]]
set count(removed) [llength [lmap name [dict keys $released_cells] { if {[dict exists $eco_cells $name]} continue; set name }]]
set count(moved) 0
set count(resized) 0
dict for {name place} $released_cells {
  if {![dict exists $eco_cells $name]} continue
  set eco_place [dict get $eco_cells $name]
  if {[lindex $place 0] ne [lindex $eco_place 0]} {
    incr count(resized)
  }
  if {[lrange $place 1 end] ne [lrange $eco_place 1 end]} {
    incr count(moved)
  }
}
lappend lines "cells changed: [plain [$spare getName]] [plain [$flag_gate getName]]"
foreach kind {added removed moved resized} {
  lappend lines "cells $kind: $count($kind)"
}
lappend lines "nets rerouted: [join [lmap net $changed { plain [$net getName] }]]"

# The changed nets by their names without the database's escapes, for the route and the splice.
set out [open $stage_dir/eco_nets.txt w]
puts $out [join [lmap net $changed { plain [$net getName] }] \n]
close $out

set out [open $report_dir/eco_edit.txt w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "eco: $line"
}

write_db $stage_dir/eco_edit.odb
write_def $stage_dir/eco_edit.def
