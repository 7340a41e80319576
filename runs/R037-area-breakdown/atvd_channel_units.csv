unit,synth_um2,place_um2,route_um2
u_equalizer,102898.3,118563.8,121416.0
u_resampler,74972.8,86565.0,88051.0
u_audio,64407.6,75602.4,77121.1
u_vsb,63093.9,72599.6,73488.6
u_linepll,38066.1,42348.1,42582.2
u_mixer,32486.8,35912.4,36224.5
u_regs,25933.2,35003.4,35562.2
u_agc,22725.4,25062.3,25272.8
(ports),15001.5,17677.7,19519.3
u_gcr,13945.5,17158.8,17269.5
(clock tree),0.0,0.0,15313.5
u_sync,10588.8,12410.5,12611.9
(spares),0.0,4967.8,4967.8
(port buffers),0.0,3608.8,1819.8
(unread),0.0,0.0,250.4
u_reset,67.1,83.5,98.0
total,464187.0,547564.1,571568.7
