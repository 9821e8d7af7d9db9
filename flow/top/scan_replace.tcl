source [file join [file dirname [info script]] load.tcl]

read_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop of the top becomes its scan twin, with the same name and connections. The scan
# enable is joined here and the scan data after global placement, when the chains are
# ordered by location. The engines' own chains pass through and are not touched.
lassign $scan_masters flop_name scan_name
set scan_master [$db findMaster $scan_name]
set scan_en_net [[$block findBTerm scan_en] getNet]
set flops [instances_of $flop_name]

foreach inst $flops {
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $twin rename $name
}

set left [llength [instances_of $flop_name]]
if {$left} {
  error "$left flops of $flop_name are left"
}
puts "scan: [llength $flops] flops replaced by $scan_name"

write_stage 3_scan
