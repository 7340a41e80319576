unit,synth_um2,place_um2,route_um2
u_equalizer,102272.3,118868.6,122985.5
u_resampler,73172.9,84327.9,85674.2
u_audio,65311.1,76308.2,77349.7
u_vsb,61976.3,70861.4,71890.2
u_mixer,32967.6,36402.3,36576.5
u_regs,25911.4,35105.0,35718.3
u_linepll,30432.9,33649.9,33902.1
u_agc,23026.6,25222.0,25354.4
(ports),15246.4,17971.6,19219.9
(clock tree),0.0,0.0,16619.9
u_gcr,11891.6,13878.3,16157.2
u_sync,10795.7,12586.5,12813.3
(spares),0.0,4967.8,4967.8
(port buffers),0.0,3402.0,1707.4
(unread),0.0,5.4,186.9
u_reset,67.1,81.6,88.9
total,453072.0,533638.6,561212.1
