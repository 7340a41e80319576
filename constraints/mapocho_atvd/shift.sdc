# mapocho_atvd, scan shift mode: clk_core and clk_reg both carry the 50 MHz
# tester clock, test_mode held at 1, scan_en free. The shared body is top.sdc.
set ::mapocho_sdc_mode shift
source constraints/mapocho_atvd/top.sdc
