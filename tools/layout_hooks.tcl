# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {buffers cluster_size max_skew} {
  clock_tree_synthesis -buf_list $buffers -sink_clustering_size $cluster_size -max_skew $max_skew
}
