kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,4164,264603.0,4164,264610.3
flops (before scan),4164,204321.4,0,0.0,0,0.0
lockup latches,0,0.0,0,0.0,0,0.0
clock gates,111,3423.8,111,3423.8,111,3423.8
arithmetic (XOR/XNOR),2733,39670.0,2733,39670.0,2733,39670.0
multiplexers (AND-OR and mux2),4233,47753.2,4233,47753.2,4233,47753.2
other logic,18366,151184.9,18028,149501.1,18028,149078.4
synthesis buffers and inverters,782,7023.5,1,45.4,1,45.4
repair buffers and inverters,0,0.0,3041,20854.7,3197,21912.5
port buffers,0,0.0,201,3661.5,118,2581.9
hold delay cells,0,0.0,0,0.0,896,7241.3
clock tree,0,0.0,0,0.0,920,14506.1
antenna diodes,0,0.0,0,0.0,27,147.0
spares,0,0.0,506,4967.8,506,4967.8
ties,2,14.5,362,2627.3,362,2627.3
