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

# Reads a stage's database with the slow and fast views in one session, since
# hold is repaired at both corners once the tree stands. The caller reads the
# constraints after the wires, so that the port budgets find the mean arrival.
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
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::layout_dont_use
}

proc read_flow_sdc {tree_built} {
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
}

# LAYOUT HOOKS
# Options that only the router's own commands take come from the tool layer.
# Without it the plain commands run, and the stage reports judge the result.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands build_clock_tree] eq ""} {
  proc build_clock_tree {buffers cluster_size max_skew} {
    clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size
  }
}
