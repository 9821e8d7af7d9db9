source [file join [file dirname [info script]] load.tcl]

read_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name
# and the old instance goes. The scan data pins stay open until stitching.
set scan_master [$db findMaster $scan_flop_master]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_master || [[$inst getMaster] isBlock]} continue
  if {$master ne $flop_master} {
    if {[[$inst getMaster] isSequential]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  $inst rename "${name}.unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B Q} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops replaced by $scan_flop_master"

write_stage 3_scan
