include = "signoff/atvd_channel.limits.toml"
design = "build/atvd_channel_noise/design.json"

[files]
# the patched RTL synthesized from the spares' kinds, and the ECO's layout
synth = "build/atvd_channel_noise/synth.v"
def = "build/atvd_channel_noise/final.def"
gds = "build/atvd_channel_noise/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/atvd_channel/func.sdc", "eco/noise.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atvd_channel/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# scan ports against the 50 MHz tester clock: half the period outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port is registered inside the partition, so the top's route gets
# 5.9 ns of the 7.692 ns cycle (derivation in the partition's constraints)
[[timing.port]]
name = "*"
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"
load_ff = 20

# power on the workload at the typical corner: 15% below release 2.0's
# 36.73 mW (derivation in run R015)
[[goal]]
figure = "power_mw"
max = 31.2

# ---- release 2.3: the AGC's tip sum as a metal-only ECO on release 2.2
# Spare cells are reconnected and the touched nets routed again: every cell
# stays in place with its size, fill included, and the layers above the
# partition's signal layers keep every shape.
[frozen]
start = "build/atvd_channel_noise/start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only ECO: the base layers, the pins and the outline are those of release 2.2, and TopVia1 and TopMetal1 (the grid's straps and the supply pins) are not touched"

# No cell may be added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

