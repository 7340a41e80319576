# atvd_channel, scan shift mode: clk_core from the 50 MHz tester clock,
# test_mode held at 1, scan_en free. The shared body is channel.sdc.
set ::atvd_sdc_mode shift
source constraints/atvd_channel/channel.sdc
