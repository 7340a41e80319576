# MAPOCHO-ATVD channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# partition outline fixed at RTL freeze: 62% utilization of the placed cells
# beside the SRAMs gives 783 x 1,714 um
[[goal]]
figure = "die_area_um2"
max = 1342100
