unit,synth_um2,place_um2,route_um2
u_equalizer,102920.0,118957.5,121292.6
u_resampler,73053.2,84356.9,86026.1
u_audio,64834.0,75932.6,77251.7
u_vsb,63237.3,72454.4,74230.7
u_mixer,33502.9,36701.7,37177.1
u_regs,25877.0,34829.2,35482.4
u_linepll,31095.2,34352.0,34729.4
u_agc,22788.9,25100.4,25417.9
(ports),14979.7,17812.0,19301.6
(clock tree),0.0,0.0,16015.7
u_gcr,11922.4,14651.3,14968.8
u_sync,10703.1,12535.7,12680.8
(spares),0.0,4967.8,4967.8
(port buffers),0.0,3708.6,2070.2
(unread),0.0,0.0,170.6
u_reset,67.1,88.9,105.2
total,454980.8,536449.1,561888.8
