unit,synth_um2,place_um2,route_um2
u_corr,290855.6,357908.5,375963.6
u_io,14108.8,20720.4,28576.8
u_regport,12929.4,15623.8,16523.7
(clock tree),0.0,0.0,15139.4
u_regbus,5909.5,7306.6,7459.0
(ports),14.5,52.6,5994.8
(unread),0.0,14.5,4773.7
(port buffers),0.0,2870.4,3904.6
u_irq,2293.4,3022.8,3193.3
(spares),0.0,2612.7,2612.7
(macros),20.0,1602.1,1798.1
u_io_reset,67.1,125.2,332.0
u_reg_reset,116.1,183.3,192.3
u_core_reset,116.1,161.5,177.8
u_top_reset,67.1,159.7,105.2
total,326497.7,412364.1,466747.1
