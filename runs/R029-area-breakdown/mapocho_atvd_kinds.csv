kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,3696,234885.0,3696,234935.8
flops (before scan),3696,181184.2,0,0.0,0,0.0
lockup latches,0,0.0,1,29.0,1,29.0
clock gates,74,2282.5,74,2282.5,74,2282.5
arithmetic (XOR/XNOR),1377,19987.4,1378,20001.9,1378,20001.9
multiplexers (AND-OR and mux2),3223,35950.5,3222,35874.3,3222,35939.6
other logic,9934,80786.2,10000,83683.8,9882,82408.2
synthesis buffers and inverters,868,7609.6,6,145.2,95,1899.7
repair buffers and inverters,0,0.0,3313,26860.4,3329,28184.9
port buffers,0,0.0,391,2846.8,378,2752.4
hold delay cells,0,0.0,2,14.5,3424,34228.7
clock tree,0,0.0,0,0.0,1327,13747.7
antenna diodes,0,0.0,0,0.0,832,4528.7
spares,0,0.0,230,2612.7,230,2612.7
ties,2,14.5,579,4202.2,577,4187.6
