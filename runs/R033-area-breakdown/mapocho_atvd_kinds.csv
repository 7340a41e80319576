kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,3696,235015.6,3696,234995.6
flops (before scan),3696,181138.8,0,0.0,0,0.0
lockup latches,0,0.0,1,29.0,1,29.0
clock gates,74,2282.5,74,2282.5,74,2282.5
arithmetic (XOR/XNOR),1745,25329.0,1745,25329.0,1745,25329.0
multiplexers (AND-OR and mux2),2854,32009.6,2853,31982.4,2853,31982.4
other logic,9704,78585.3,9728,80699.1,9728,80488.6
synthesis buffers and inverters,707,6163.5,8,186.9,103,2017.6
repair buffers and inverters,0,0.0,2744,22326.2,3023,26245.3
port buffers,0,0.0,391,2843.2,381,2785.1
hold delay cells,0,0.0,0,0.0,3064,30463.8
clock tree,0,0.0,0,0.0,1145,14740.2
antenna diodes,0,0.0,0,0.0,834,4539.6
spares,0,0.0,230,2612.7,230,2612.7
ties,2,14.5,574,4165.9,574,4165.9
