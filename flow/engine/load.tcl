source [file join [file dirname [info script]] config.tcl]

# Reads the technology, the cells and the memories, with the Liberty views of one corner.
proc read_kit {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

# Reads a stage's database with the flow's constraints and wire values.
proc read_stage {name} {
  read_kit slow
  read_db $::stage_dir/$name.odb
  set ::scan_en_free 1
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_SETTINGS)
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
}
