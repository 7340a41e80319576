kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,4139,262942.8,4139,262902.9
flops (before scan),4139,203107.6,0,0.0,0,0.0
lockup latches,0,0.0,0,0.0,0,0.0
clock gates,111,3423.8,111,3423.8,111,3423.8
arithmetic (XOR/XNOR),2849,41353.8,2852,41397.4,2858,41484.4
multiplexers (AND-OR and mux2),4394,49170.2,4410,49358.9,4416,49431.5
other logic,18311,148452.4,17892,144582.3,17817,144125.0
synthesis buffers and inverters,833,7549.7,1,23.6,1,23.6
repair buffers and inverters,0,0.0,3102,20920.0,3271,22021.4
port buffers,0,0.0,192,3402.0,109,1692.8
hold delay cells,0,0.0,0,0.0,987,8705.5
clock tree,0,0.0,0,0.0,918,16619.9
antenna diodes,0,0.0,0,0.0,32,174.2
spares,0,0.0,506,4967.8,506,4967.8
ties,2,14.5,361,2620.0,777,5639.2
