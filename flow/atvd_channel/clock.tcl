# atvd_channel clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most.
# At a diameter of 60 um the leaves held 4.6 sinks on average (1,107 leaf
# buffers for 5,084 sinks in release 2.0). At 100 um they hold 5.4, and the
# tree's own power estimate at the clock stage fell from 8.32 to 7.88 mW; at
# 150 um the longer leaf wires took it back up to 7.96 mW.
#
# Leaves aim at 0.125 ns of slew at the slow corner. At the libraries' pace
# (0.104 ns) the builder eased the aim only where rows lacked room, so the
# tree swung by 200 buffers from one placement of the same netlist to the
# next (run R025).
set ::clock(args) {-sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_slew 0.125}
