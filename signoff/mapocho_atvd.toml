include = "signoff/mapocho_atvd.limits.toml"
design = "design.json"

[files]
synth = "build/mapocho_atvd/synth.v"
def = "build/mapocho_atvd/final.def"
gds = "build/mapocho_atvd/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "atvd_channel"
lef = "build/atvd_channel/abstract/atvd_channel.lef"
gds = "build/atvd_channel/final.gds"
lib = { slow = "build/atvd_channel/abstract/atvd_channel_slow.lib", typical = "build/atvd_channel/abstract/atvd_channel_typ.lib", fast = "build/atvd_channel/abstract/atvd_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mapocho_atvd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mapocho_atvd/shift.sdc"]

# audio goes to the farther audio processor
[[timing.port]]
name = "aud*"
load_ff = 50

# scan ports against the 50 MHz tester clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# chain ports in functional mode take the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

# shift mode keeps the functional budgets of the stream ports
[[timing.port]]
name = "iq*"
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "vid*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "aud*"
modes = ["shift"]
output_ns = [0.0, 4.2]

# the tester drives and samples the register port like the scan ports
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# chain 9 crosses from its clk_reg flops to clk_core through this latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of scan chain 9 between its clk_reg and clk_core flops, transparent while clk_reg is low"

# ---- crossings between clk_reg and clk_core, and the two reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin clears its own two-register synchronizer alone, which releases its domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan test, test_mode hands each reset pin to every register of its domain, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["u_irq.irq_q", "u_regport.acknowledge_q", "u_regport.request_q"]
reason = "the interrupt level and the request and acknowledge levels of the four-phase register handshake, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_addr_q", "u_regport.hold_wdata_q", "u_regport.hold_we_q", "u_regport.core_rdata_q"]
reason = "held stable from before the request (read data: acknowledge) level rises until it falls; the capture is enabled from that level's synchronizer"

# The chip's grid joins the block only at the west and east ends of its
# TopMetal2 straps, since the block uses TopMetal2 across its whole width.
# Feeding every strap along its length would hide the straps' own drop.
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 1890.24], ["TopMetal2", 3199.0, 1890.24],
    ["TopMetal2", 1.0, 1790.24], ["TopMetal2", 3199.0, 1790.24],
    ["TopMetal2", 1.0, 1690.24], ["TopMetal2", 3199.0, 1690.24],
    ["TopMetal2", 1.0, 1590.24], ["TopMetal2", 3199.0, 1590.24],
    ["TopMetal2", 1.0, 1490.24], ["TopMetal2", 3199.0, 1490.24],
    ["TopMetal2", 1.0, 1390.24], ["TopMetal2", 3199.0, 1390.24],
    ["TopMetal2", 1.0, 1290.24], ["TopMetal2", 3199.0, 1290.24],
    ["TopMetal2", 1.0, 1190.24], ["TopMetal2", 3199.0, 1190.24],
    ["TopMetal2", 1.0, 1090.24], ["TopMetal2", 3199.0, 1090.24],
    ["TopMetal2", 1.0, 990.24], ["TopMetal2", 3199.0, 990.24],
    ["TopMetal2", 1.0, 890.24], ["TopMetal2", 3199.0, 890.24],
    ["TopMetal2", 1.0, 790.24], ["TopMetal2", 3199.0, 790.24],
    ["TopMetal2", 1.0, 690.24], ["TopMetal2", 3199.0, 690.24],
    ["TopMetal2", 1.0, 590.24], ["TopMetal2", 3199.0, 590.24],
    ["TopMetal2", 1.0, 490.24], ["TopMetal2", 3199.0, 490.24],
    ["TopMetal2", 1.0, 390.24], ["TopMetal2", 3199.0, 390.24],
    ["TopMetal2", 1.0, 290.24], ["TopMetal2", 3199.0, 290.24],
    ["TopMetal2", 1.0, 190.24], ["TopMetal2", 3199.0, 190.24],
    ["TopMetal2", 1.0, 90.24], ["TopMetal2", 3199.0, 90.24],
]
sources.VSS = [
    ["TopMetal2", 1.0, 1940.24], ["TopMetal2", 3199.0, 1940.24],
    ["TopMetal2", 1.0, 1840.24], ["TopMetal2", 3199.0, 1840.24],
    ["TopMetal2", 1.0, 1740.24], ["TopMetal2", 3199.0, 1740.24],
    ["TopMetal2", 1.0, 1640.24], ["TopMetal2", 3199.0, 1640.24],
    ["TopMetal2", 1.0, 1540.24], ["TopMetal2", 3199.0, 1540.24],
    ["TopMetal2", 1.0, 1440.24], ["TopMetal2", 3199.0, 1440.24],
    ["TopMetal2", 1.0, 1340.24], ["TopMetal2", 3199.0, 1340.24],
    ["TopMetal2", 1.0, 1240.24], ["TopMetal2", 3199.0, 1240.24],
    ["TopMetal2", 1.0, 1140.24], ["TopMetal2", 3199.0, 1140.24],
    ["TopMetal2", 1.0, 1040.24], ["TopMetal2", 3199.0, 1040.24],
    ["TopMetal2", 1.0, 940.24], ["TopMetal2", 3199.0, 940.24],
    ["TopMetal2", 1.0, 840.24], ["TopMetal2", 3199.0, 840.24],
    ["TopMetal2", 1.0, 740.24], ["TopMetal2", 3199.0, 740.24],
    ["TopMetal2", 1.0, 640.24], ["TopMetal2", 3199.0, 640.24],
    ["TopMetal2", 1.0, 540.24], ["TopMetal2", 3199.0, 540.24],
    ["TopMetal2", 1.0, 440.24], ["TopMetal2", 3199.0, 440.24],
    ["TopMetal2", 1.0, 340.24], ["TopMetal2", 3199.0, 340.24],
    ["TopMetal2", 1.0, 240.24], ["TopMetal2", 3199.0, 240.24],
    ["TopMetal2", 1.0, 140.24], ["TopMetal2", 3199.0, 140.24],
    ["TopMetal2", 1.0, 40.24], ["TopMetal2", 3199.0, 40.24],
]

# power on the workload at the typical corner: four partitions at their
# goal of 31.2 mW and the top's own cells 15% below release 2.0's 11.0 mW
# (derivation in run R015)
[[goal]]
figure = "power_mw"
max = 134.2
