include = "signoff/atvd_channel.limits.toml"
design = "designs/atvd_channel.json"

[files]
synth = "build/atvd_channel/synth.v"
def = "build/atvd_channel/final.def"
gds = "build/atvd_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition bench beyond the twelve runs of its design entry, one run each
[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=gcr_first_read"]

[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=vi_start_525"]

[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=vi_start_625"]

[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=gcr_cut"]

[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=update_wait"]

[[extra_bench]]
top = "atvd_channel_tb"
files = ["tb/stream_store.sv", "tb/stream_source.sv", "tb/stream_check.sv", "tb/channel_bench.sv",
         "tb/atvd_channel_tb.sv"]
plusargs = ["+test=loop_gains"]

[[mode]]
name = "func"
sdc = ["constraints/atvd_channel/func.sdc"]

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
# 5.3 ns of the 7.142 ns cycle (derivation in the constraints' clocks.tcl)
[[timing.port]]
name = "*"
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

# power on the workload at the typical corner: 15% below release 2.0's
# 36.73 mW (derivation in run R015)
[[goal]]
figure = "power_mw"
max = 31.2
