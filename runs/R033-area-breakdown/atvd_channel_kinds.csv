kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,4164,264572.2,4164,264740.9
flops (before scan),4164,204321.4,0,0.0,0,0.0
lockup latches,0,0.0,0,0.0,0,0.0
clock gates,111,3423.8,111,3423.8,111,3423.8
arithmetic (XOR/XNOR),2754,39974.9,2755,39989.4,2756,40003.9
multiplexers (AND-OR and mux2),4202,47539.1,4278,48377.3,4277,48362.8
other logic,18485,152331.6,18105,148940.5,18098,149564.6
synthesis buffers and inverters,811,7375.5,1,45.4,1,45.4
repair buffers and inverters,0,0.0,2886,19858.6,3113,22253.6
port buffers,0,0.0,200,3683.2,117,2070.2
hold delay cells,0,0.0,0,0.0,953,7685.8
clock tree,0,0.0,0,0.0,955,16015.7
antenna diodes,0,0.0,0,0.0,30,163.3
spares,0,0.0,506,4967.8,506,4967.8
ties,2,14.5,357,2591.0,357,2591.0
