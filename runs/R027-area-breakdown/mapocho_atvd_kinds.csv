kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,3696,234917.6,3696,234903.1
flops (before scan),3696,181167.8,0,0.0,0,0.0
lockup latches,0,0.0,1,29.0,1,29.0
clock gates,74,2282.5,74,2282.5,74,2282.5
arithmetic (XOR/XNOR),1487,21584.1,1485,21555.1,1485,21555.1
multiplexers (AND-OR and mux2),3095,34575.2,3101,34633.3,3101,34633.3
other logic,10006,81230.7,10009,83970.4,10009,81793.2
synthesis buffers and inverters,814,7224.9,6,154.2,104,1990.4
repair buffers and inverters,0,0.0,3189,27027.3,3492,29052.2
port buffers,0,0.0,391,2841.4,379,2754.3
hold delay cells,0,0.0,0,0.0,2898,29195.5
clock tree,0,0.0,0,0.0,1271,13473.7
antenna diodes,0,0.0,0,0.0,841,4577.7
spares,0,0.0,230,2612.7,230,2612.7
ties,2,14.5,581,4216.7,580,4209.4
