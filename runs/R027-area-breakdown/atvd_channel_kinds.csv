kind,synth_cells,synth_um2,place_cells,place_um2,route_cells,route_um2
scan flops,0,0.0,5018,318733.8,5018,318722.9
flops (before scan),5018,246105.2,0,0.0,0,0.0
lockup latches,0,0.0,0,0.0,0,0.0
clock gates,115,3547.2,115,3547.2,115,3547.2
arithmetic (XOR/XNOR),2822,40961.9,2823,40976.4,2823,40976.4
multiplexers (AND-OR and mux2),5055,56631.1,5092,57059.3,5094,57081.0
other logic,20111,162258.2,19754,159204.5,19741,159161.0
synthesis buffers and inverters,1262,11262.0,1,23.6,1,23.6
repair buffers and inverters,0,0.0,3629,25867.9,3848,26651.7
port buffers,0,0.0,140,1863.4,57,782.0
hold delay cells,0,0.0,0,0.0,1298,11234.8
clock tree,0,0.0,0,0.0,1225,17697.7
antenna diodes,0,0.0,0,0.0,35,190.5
spares,0,0.0,506,4967.8,506,4967.8
ties,2,14.5,928,6735.1,928,6735.1
