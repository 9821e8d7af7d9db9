proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# CUT RESISTANCE FROM THE TECHNOLOGY LEF
# The final database holds the via resistances that the platform's wire settings wrote into it.
# This extraction takes each cut layer's own RESISTANCE from the technology LEF instead, as the
# sign-off does, and leaves everything else as the final stage has it.
source [file join [file dirname [info script]] .. scripts stage.tcl]

foreach lef [setting CORRELATION_LEFS] {
  read_lef $lef
}
read_db [setting CORRELATION_DB]

set tech [ord::get_db_tech]
dict for {name ohms} [lef_via_resistances] {
  set layer [$tech findLayer $name]
  puts [format "vias: %-8s %8.4f ohm in the database, %8.4f ohm in the LEF" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}

# EXTRACTION
# The nominal extraction, and each corner's copy with its capacitance scale, as the final stage
# writes them.
set stem [setting CORRELATION_SPEF_OUT]
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $stem.spef
write_corner_spefs $stem {slow fast}
