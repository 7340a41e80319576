# ---- release 2.3: the AGC's tip sum (design review DR-30)
# The tip window sums the pre-limit value, which ch_agc forms again from the
# clamp and the product in the sample's update cycle (stage[2]). The product
# was loaded two cycles before that, the clamp at least two, and neither loads
# in the cycle before an update (an assertion in ch_agc checks it in every
# simulation), so the paths from both into the tip sum have two cycles. Hold
# stays on the launching edge. The sum's top bit is a spare flop on the
# ungated clock; its path ends at the hold mux's output net.
# Flat timing of the top names each partition instance in eco_prefix.
set eco_prefix [expr {[info exists ::eco_prefix] ? $::eco_prefix : ""}]
set source_pattern {u_agc\.(product|clamp)\[[0-9]+\].*}
set sum_pattern {u_agc\.tip_sum\[[0-9]+\].*}
set tip_sources [get_cells -regexp $eco_prefix$source_pattern]
set tip_sum [get_cells -regexp $eco_prefix$sum_pattern]
set tip_sum_top [get_nets ${eco_prefix}eco_noise_hold_u_agc_tip_sum_17_]
# two-cycle paths from the clamp and the product into the tip sum (reason above)
set_multicycle_path 2 -setup -from $tip_sources -to $tip_sum
# hold of the two-cycle paths on the launching edge (reason above)
set_multicycle_path 1 -hold -from $tip_sources -to $tip_sum
# two-cycle paths into the sum's top bit (reason above)
set_multicycle_path 2 -setup -from $tip_sources -through $tip_sum_top
# hold of those paths on the launching edge (reason above)
set_multicycle_path 1 -hold -from $tip_sources -through $tip_sum_top
