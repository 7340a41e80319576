kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,4236,269173.5,4236,269325.9
flops (before scan),4236,207854.0,0,0.0,0,0.0
lockup latches,0,0.0,0,0.0,0,0.0
clock gates,111,3423.8,111,3423.8,111,3423.8
arithmetic (XOR/XNOR),2875,41731.2,2876,41745.7,2876,41745.7
multiplexers (AND-OR and mux2),4299,48584.2,4371,49377.1,4376,49429.7
other logic,18837,155142.1,18420,151763.7,18332,151293.7
synthesis buffers and inverters,834,7437.2,1,7.3,0,0.0
repair buffers and inverters,0,0.0,3087,20912.8,3224,23157.2
port buffers,0,0.0,202,3572.6,121,1819.8
hold delay cells,0,0.0,0,0.0,1029,8242.8
clock tree,0,0.0,0,0.0,984,15313.5
antenna diodes,0,0.0,0,0.0,42,228.6
spares,0,0.0,506,4967.8,506,4967.8
ties,2,14.5,361,2620.0,361,2620.0
