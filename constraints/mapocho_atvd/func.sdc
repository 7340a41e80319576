# mapocho_atvd, functional mode: clk_core at the grade's period, clk_reg 25 MHz (asynchronous
# to each other), scan held off. Read from the project's root; the shared body
# is top.sdc.
set ::mapocho_sdc_mode func
source constraints/mapocho_atvd/top.sdc
