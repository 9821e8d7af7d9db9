source [file join [file dirname [info script]] .. flow engine load.tcl]

# The edit report's flag gate takes another master with the same pins and another function.
read_kit slow
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT)]
regexp -line {^gate: (\S+)} [read $report] -> gate_name
close $report
set gate [$block findInst $gate_name]
set master [$gate getMaster]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set output [lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; $mterm getName }] 0]
set function [get_property [lindex [get_lib_pins */[$master getName]/$output] 0] function]
set other NULL
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
    set lib_pins [get_lib_pins -quiet */[$candidate getName]/$output]
    if {[llength $lib_pins] == 0 || [get_property [lindex $lib_pins 0] function] eq $function} continue
    set other $candidate
    break
  }
  if {$other ne "NULL"} break
}
if {$other eq "NULL"} {
  error "no master has the pins of [$master getName] and another function"
}
$gate swapMaster $other
puts "break_flag: $gate_name is [$other getName] in place of [$master getName]"
write_db $::env(ECO_BROKEN)
