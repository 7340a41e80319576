unit,synth_um2,place_um2,route_um2
u_corr,290940.9,353886.0,376007.2
u_io,14108.8,19702.6,29043.1
(clock tree),0.0,0.0,16659.8
u_regport,12689.9,15460.5,16376.8
u_regbus,5893.2,6941.9,7076.2
(port buffers),0.0,2982.9,6724.2
(unread),0.0,14.5,4643.0
u_irq,2297.0,2941.1,3088.1
(spares),0.0,2612.7,2612.7
(ports),14.5,45.4,2609.1
(macros),61.7,1760.0,1681.9
u_io_reset,67.1,127.0,337.5
u_reg_reset,116.1,183.3,183.3
u_core_reset,116.1,159.7,166.9
u_top_reset,67.1,98.0,98.0
total,326372.5,406915.5,467307.8
