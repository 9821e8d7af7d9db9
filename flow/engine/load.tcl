source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. scripts stage.tcl]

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
