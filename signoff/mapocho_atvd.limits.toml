# MAPOCHO-ATVD top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

# channelizer inputs
[[timing.port]]
name = "iq*"
modes = ["func"]
input_ns = [0.0, 3.1]

# video to the adjacent measurement engine
[[timing.port]]
name = "vid*"
modes = ["func"]
output_ns = [0.0, 3.5]

# audio to the farther audio processor
[[timing.port]]
name = "aud*"
modes = ["func"]
output_ns = [0.0, 4.2]

# register port and interrupt
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_correlator_cycles"
max = 34000
