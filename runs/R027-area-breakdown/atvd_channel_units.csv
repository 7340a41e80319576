unit,synth_um2,place_um2,route_um2
u_equalizer,108862.2,128546.6,131994.0
u_resampler,82970.7,97892.3,100332.7
u_vsb,76437.0,87457.7,88110.9
u_audio,69037.9,80593.8,81738.7
u_mixer,45697.5,50443.9,50908.4
u_linepll,34092.6,38104.2,38285.7
u_regs,25918.7,34974.4,35694.7
u_agc,26969.2,30275.1,30572.6
u_sync,21927.0,25439.7,25628.4
(ports),17499.9,23021.1,23941.0
(clock tree),0.0,0.0,17697.7
u_gcr,11300.1,15293.6,16785.0
(spares),0.0,4967.8,4967.8
(port buffers),0.0,1872.5,812.9
(unread),0.0,14.5,219.5
u_reset,67.1,81.6,81.6
total,520780.0,618978.9,647771.6
