source [file join [file dirname [info script]] config.tcl]

# Reads the technology, the cells, the staging buffers and the engine's abstract, with the
# Liberty views of one corner.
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
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {name} {
  write_db $::stage_dir/$name.odb
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Reads a stage's database with the slow and fast views in one session, since hold is repaired at
# both corners once the tree stands. The caller reads the constraints after the wires, so that the
# port budgets find the mean arrival.
proc read_corner_stage {name} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::stage_dir/$name.odb
  source $::env(RC_SETTINGS)
  set_routing_layers -signal $::signal_layers -clock $::tree_layers
  set_dont_use $::layout_dont_use
}

proc read_flow_sdc {tree_built} {
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
}
