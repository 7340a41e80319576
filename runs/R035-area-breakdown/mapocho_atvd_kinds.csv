kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,3696,235171.6,3696,235088.2
flops (before scan),3696,181142.4,0,0.0,0,0.0
lockup latches,0,0.0,1,29.0,1,29.0
clock gates,74,2282.5,74,2282.5,74,2282.5
arithmetic (XOR/XNOR),1730,25111.3,1730,25111.3,1730,25111.3
multiplexers (AND-OR and mux2),2810,31530.6,2831,31733.9,2833,31752.0
other logic,9692,79118.7,9700,81286.9,9636,80833.3
synthesis buffers and inverters,829,7297.5,8,192.3,100,1975.9
repair buffers and inverters,0,0.0,3236,26922.1,3578,30445.6
port buffers,0,0.0,391,2870.4,277,2012.2
hold delay cells,0,0.0,0,0.0,3254,30792.2
clock tree,0,0.0,0,0.0,1423,15139.4
antenna diodes,0,0.0,0,0.0,832,4528.7
spares,0,0.0,230,2612.7,230,2612.7
ties,2,14.5,572,4151.3,571,4144.1
