# The tree builder spends skew on data paths unless it is bounded, and port
# registers must stay near the tree's mean arrival. In the partition a bound
# of 0.15 ns holds. At the top the builder kept 0.27 ns back for routing,
# which took up a 0.15 ns bound (CTS-0911 asked for about 0.31 ns), and its
# skew on purpose left 0.49 ns between registers: there the bound follows
# the builder's advice and no skew is spent on purpose.
if {$::flow(level) eq "top"} {
    lappend ::flow(tool_cts_args) -max_skew 0.2 -useful_skew 0 -may_skew 0
} else {
    lappend ::flow(tool_cts_args) -max_skew 0.15
}
