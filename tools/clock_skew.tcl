# Clock tree with pin latencies built as skew

# Build the trees again, so that each clock pin with a latency arrives that
# much ahead of the tree's own latency; the router takes the latencies off
# once they are built.
proc build_clock_tree_with_skew {buffers root} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -sink_clustering_enable -latency_as_skew
}
