source [file join [file dirname [info script]] .. flow engine load.tcl]

# The released engine's final database, read from the release build, is never written.
read_kit slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set lines {}

# THE EXCHANGE FLAG
# The flag of a step is registered in u_control.exchange[2] from second_code and bit 0 of the
# step's address, address[1][0]. The released logic sets it for an even address. The derivative
# sets it for an odd one: the gate that reads address[1][0] for the flag reads it through a spare
# inverter instead.
# The one register whose name, without the database's escapes, starts with PREFIX.
proc register_named {prefix} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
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

# The register that drives a net, through buffers that repair added.
proc source_register {net} {
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set flag [register_named {u_control.exchange[2]$}]
set address_bit [register_named {u_control.address[1][0]$}]
set flag_gate [[driver_iterm [[$flag findITerm D] getNet]] getInst]
set gate_pins [lmap iterm [$flag_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  if {[source_register [$iterm getNet]] ne $address_bit} continue
  set iterm
}]
if {[llength $gate_pins] != 1} {
  error "[$flag_gate getName] reads [$address_bit getName] on [llength $gate_pins] pins"
}
set gate_pin [lindex $gate_pins 0]
set address_net [$gate_pin getNet]
lappend lines "flag register [$flag getName], driven by [$flag_gate getName] ([[$flag_gate getMaster] getName])"
lappend lines "address bit [$address_bit getName] on [$flag_gate getName]/[[$gate_pin getMTerm] getName], net [$address_net getName]"

# NEAREST FREE SPARE INVERTER
lassign [centre_of [$flag_gate getBBox]] gate_x gate_y
set spare NULL
set best 1e18
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_inv_[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL" || ![string match spare*_tie_* [$input_net getName]]} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  lassign [centre_of [$inst getBBox]] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $best} {
    set best $distance
    set spare $inst
  }
}
if {$spare eq "NULL"} {
  error "no free spare inverter"
}
set tie_net [[$spare findITerm A] getNet]
lappend lines [format "spare %s (%s), %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
  $best [$flag_gate getName]]

# REWIRING
# The spare and its tie net are released from dont_touch for the edit and held again after it.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $address_net
$gate_pin disconnect
set flag_net [odb::dbNet_create $block eco_exchange_odd]
[$spare findITerm Y] connect $flag_net
$gate_pin connect $flag_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

# The wires of every net whose pins changed go, and only these nets are routed again.
set changed [list $address_net $flag_net $tie_net]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}
lappend lines "cells changed: [$spare getName] [$flag_gate getName]"
lappend lines "nets rerouted: [join [lmap net $changed { $net getName }]]"

# The changed nets by their names without the database's escapes, for the route and the splice.
set out [open $stage_dir/eco_nets.txt w]
puts $out [join [lmap net $changed { string map {\\ {}} [$net getName] }] \n]
close $out

set out [open $report_dir/eco_edit.txt w]
puts $out [join $lines \n]
close $out
foreach line $lines {
  puts "eco: $line"
}

write_db $stage_dir/eco_edit.odb
write_def $stage_dir/eco_edit.def
