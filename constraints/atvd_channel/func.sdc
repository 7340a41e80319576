# atvd_channel, functional mode: clk_core at the grade's period, scan held off.
# Read from the project's root; the shared body is channel.sdc.
set ::atvd_sdc_mode func
source constraints/atvd_channel/channel.sdc
