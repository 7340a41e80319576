unit,synth_um2,place_um2,route_um2
u_corr,292836.9,360241.9,373541.4
u_io,14108.8,20484.6,29295.3
u_regport,12401.4,15184.7,16189.9
(clock tree),0.0,0.0,13473.7
u_regbus,6007.5,7410.0,7475.3
(ports),14.5,45.4,5523.0
(unread),0.0,14.5,4859.0
(port buffers),0.0,2841.4,4381.8
u_irq,2297.0,3042.7,3231.4
(spares),0.0,2612.7,2612.7
(macros),47.2,1783.6,1665.6
u_io_reset,67.1,141.5,357.4
u_core_reset,116.1,177.8,194.1
u_reg_reset,116.1,168.7,170.6
u_top_reset,67.1,90.7,90.7
total,328079.8,414240.2,463062.1
