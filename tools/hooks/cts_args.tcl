# The tree builder spends skew on data paths unless it is bounded. Port
# registers must stay near the tree's mean arrival, so skew is held to 0.2 ns.
lappend ::flow(tool_cts_args) -max_skew 0.2
