kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,3696,234808.8,3696,234964.8
flops (before scan),3696,181166.0,0,0.0,0,0.0
lockup latches,0,0.0,1,29.0,1,29.0
clock gates,74,2282.5,74,2282.5,74,2282.5
arithmetic (XOR/XNOR),1756,25488.7,1756,25488.7,1756,25488.7
multiplexers (AND-OR and mux2),2740,30598.0,2752,30630.7,2752,30630.7
other logic,9886,80746.2,9931,81390.4,9931,82029.0
synthesis buffers and inverters,685,6076.4,8,186.9,96,1859.8
repair buffers and inverters,0,0.0,2782,22264.5,3035,26276.1
port buffers,0,0.0,391,2982.9,376,2730.7
hold delay cells,0,0.0,0,0.0,3546,32967.6
clock tree,0,0.0,0,0.0,1187,16659.8
antenna diodes,0,0.0,0,0.0,835,4545.1
spares,0,0.0,230,2612.7,230,2612.7
ties,2,14.5,584,4238.4,583,4231.2
