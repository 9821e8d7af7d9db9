# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {buffers cluster_size max_skew} {
  clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size -max_skew $max_skew
}

# The router's rule check of the wiring as it stands, which routes nothing. Writes the markers to
# REPORT in the format of a routing run's report.
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}
