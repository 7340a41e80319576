unit,synth_um2,place_um2,route_um2
u_corr,290363.9,354600.9,372463.7
u_io,14108.8,19829.6,28856.2
u_regport,12464.9,15317.2,16487.5
(clock tree),0.0,0.0,14740.2
u_regbus,5853.3,7047.1,7221.3
(port buffers),0.0,2843.2,5316.2
(unread),0.0,14.5,4820.9
(ports),14.5,52.6,4360.0
u_irq,2311.5,3002.8,3206.0
(spares),0.0,2612.7,2612.7
(macros),39.9,1502.3,1652.9
u_io_reset,67.1,143.3,395.5
u_core_reset,116.1,177.8,194.1
u_reg_reset,116.1,177.8,177.8
u_top_reset,67.1,150.6,172.4
total,325523.3,407472.5,462677.4
