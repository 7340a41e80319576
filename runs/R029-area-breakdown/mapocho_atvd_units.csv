unit,synth_um2,place_um2,route_um2
u_corr,292682.7,359318.3,378209.9
u_io,14108.8,20275.9,28691.1
u_regport,12341.5,15208.3,16467.5
(clock tree),0.0,0.0,13747.7
u_regbus,5976.6,7649.5,7555.2
(ports),14.5,45.4,4960.6
(port buffers),0.0,2846.8,4931.5
(unread),0.0,14.5,4849.9
u_irq,2282.5,2999.2,3235.1
(spares),0.0,2612.7,2612.7
(macros),41.7,1856.1,1622.1
u_io_reset,67.1,134.3,364.7
u_reg_reset,116.1,176.0,176.0
u_top_reset,67.1,148.8,163.3
u_core_reset,116.1,152.4,152.4
total,327814.9,413438.3,467739.6
