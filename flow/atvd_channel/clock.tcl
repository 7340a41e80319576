# atvd_channel clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most.
set ::clock(args) {-sink_clustering_size 8 -sink_clustering_max_diameter 60}
