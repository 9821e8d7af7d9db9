# EXTRACTION
# Reads a level's DEF and writes its nominal parasitics with the kit's rules. Each cut layer's
# resistance is set to the technology LEF's figure first, as the sign-off's extraction does,
# since the flows' wire settings change it in any database they have read.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL extraction: setting $name is missing"
    exit 1
  }
  return $::env($name)
}

foreach lef [setting EXTRACT_LEFS] {
  read_lef $lef
}
read_def [setting EXTRACT_DEF]
set block [ord::get_db_block]

source [file join [file dirname [info script]] stage.tcl]
set tech [ord::get_db_tech]
dict for {layer ohms} [lef_via_resistances] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getType] ne "CUT"} {
    puts "FAIL extraction: $layer is no cut layer"
    exit 1
  }
  $found setResistance $ohms
  puts "extraction: $layer $ohms ohm"
}

# SPECIAL WIRING
# The ground net's shapes by layer, which show whether fill was read.
set ground [setting EXTRACT_GROUND]
set net [$block findNet $ground]
if {$net eq "NULL"} {
  puts "FAIL extraction: no net $ground"
  exit 1
}
set boxes [dict create]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      dict incr boxes [[$box getTechLayer] getName]
    }
  }
}
dict for {layer count} $boxes {
  puts "extraction: $ground has $count shapes on $layer"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting EXTRACT_RULES]
set spef [setting EXTRACT_SPEF]
write_spef $spef
write_corner_spefs [file rootname $spef] {slow fast}
