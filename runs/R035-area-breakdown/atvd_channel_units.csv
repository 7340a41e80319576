unit,synth_um2,place_um2,route_um2
u_equalizer,103642.2,119690.5,120755.6
u_resampler,72869.9,84656.3,86182.2
u_audio,64667.0,75959.9,77024.9
u_vsb,62957.9,72813.7,73575.7
u_mixer,32430.6,36090.2,36204.5
u_regs,25915.1,34914.5,35622.1
u_linepll,30445.6,34040.0,34299.4
u_agc,22738.1,25069.6,25214.7
(ports),15019.6,17610.6,19288.9
u_gcr,12085.7,15112.1,15473.2
(clock tree),0.0,0.0,14506.1
u_sync,10552.6,12401.4,12581.0
(spares),0.0,4967.8,4967.8
(port buffers),0.0,3685.0,2596.4
(unread),0.0,0.0,147.0
u_reset,67.1,96.2,125.2
total,453391.3,537107.8,558564.9
