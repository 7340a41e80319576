stage,unit,kind,um2
place,(macros),other logic,23.6
place,(macros),repair buffers and inverters,1772.7
place,(macros),synthesis buffers and inverters,59.9
place,(port buffers),port buffers,2846.8
place,(ports),lockup latches,29.0
place,(ports),synthesis buffers and inverters,16.3
place,(spares),spares,2612.7
place,(unread),ties,14.5
place,u_core_reset,multiplexers (AND-OR and mux2),18.1
place,u_core_reset,repair buffers and inverters,7.3
place,u_core_reset,scan flops,127.0
place,u_corr,arithmetic (XOR/XNOR),20001.9
place,u_corr,clock gates,2097.4
place,u_corr,hold delay cells,14.5
place,u_corr,multiplexers (AND-OR and mux2),32775.3
place,u_corr,other logic,80016.9
place,u_corr,repair buffers and inverters,21409.9
place,u_corr,scan flops,199253.8
place,u_corr,synthesis buffers and inverters,68.9
place,u_corr,ties,3679.6
place,u_io,repair buffers and inverters,1740.0
place,u_io,scan flops,18289.2
place,u_io,ties,246.8
place,u_io_reset,other logic,18.1
place,u_io_reset,repair buffers and inverters,45.4
place,u_io_reset,scan flops,63.5
place,u_io_reset,ties,7.3
place,u_irq,clock gates,30.8
place,u_irq,multiplexers (AND-OR and mux2),228.6
place,u_irq,other logic,500.8
place,u_irq,repair buffers and inverters,270.3
place,u_irq,scan flops,1968.6
place,u_reg_reset,multiplexers (AND-OR and mux2),18.1
place,u_reg_reset,repair buffers and inverters,23.6
place,u_reg_reset,scan flops,127.0
place,u_reg_reset,ties,7.3
place,u_regbus,clock gates,30.8
place,u_regbus,multiplexers (AND-OR and mux2),1212.0
place,u_regbus,other logic,1671.1
place,u_regbus,repair buffers and inverters,947.1
place,u_regbus,scan flops,3752.2
place,u_regbus,ties,36.3
place,u_regport,clock gates,123.4
place,u_regport,multiplexers (AND-OR and mux2),1622.1
place,u_regport,other logic,1435.2
place,u_regport,repair buffers and inverters,584.2
place,u_regport,scan flops,11240.2
place,u_regport,ties,203.2
place,u_top_reset,other logic,18.1
place,u_top_reset,repair buffers and inverters,59.9
place,u_top_reset,scan flops,63.5
place,u_top_reset,ties,7.3
route,(clock tree),clock tree,13747.7
route,(macros),other logic,23.6
route,(macros),repair buffers and inverters,1538.6
route,(macros),synthesis buffers and inverters,59.9
route,(port buffers),hold delay cells,2179.1
route,(port buffers),port buffers,2752.4
route,(ports),hold delay cells,4909.8
route,(ports),lockup latches,29.0
route,(ports),repair buffers and inverters,14.5
route,(ports),synthesis buffers and inverters,7.3
route,(spares),spares,2612.7
route,(unread),antenna diodes,4528.7
route,(unread),hold delay cells,141.5
route,(unread),synthesis buffers and inverters,165.1
route,(unread),ties,14.5
route,u_core_reset,multiplexers (AND-OR and mux2),18.1
route,u_core_reset,repair buffers and inverters,7.3
route,u_core_reset,scan flops,127.0
route,u_corr,arithmetic (XOR/XNOR),20001.9
route,u_corr,clock gates,2097.4
route,u_corr,hold delay cells,19176.4
route,u_corr,multiplexers (AND-OR and mux2),32840.6
route,u_corr,other logic,78788.5
route,u_corr,repair buffers and inverters,22393.3
route,u_corr,scan flops,199201.2
route,u_corr,synthesis buffers and inverters,45.4
route,u_corr,ties,3665.1
route,u_io,hold delay cells,6179.8
route,u_io,repair buffers and inverters,2353.3
route,u_io,scan flops,18289.2
route,u_io,synthesis buffers and inverters,1622.1
route,u_io,ties,246.8
route,u_io_reset,other logic,20.0
route,u_io_reset,repair buffers and inverters,274.0
route,u_io_reset,scan flops,63.5
route,u_io_reset,ties,7.3
route,u_irq,clock gates,30.8
route,u_irq,hold delay cells,221.4
route,u_irq,multiplexers (AND-OR and mux2),228.6
route,u_irq,other logic,500.8
route,u_irq,repair buffers and inverters,283.0
route,u_irq,scan flops,1970.4
route,u_reg_reset,multiplexers (AND-OR and mux2),18.1
route,u_reg_reset,repair buffers and inverters,23.6
route,u_reg_reset,scan flops,127.0
route,u_reg_reset,ties,7.3
route,u_regbus,clock gates,30.8
route,u_regbus,hold delay cells,411.9
route,u_regbus,multiplexers (AND-OR and mux2),1212.0
route,u_regbus,other logic,1618.4
route,u_regbus,repair buffers and inverters,499.0
route,u_regbus,scan flops,3746.7
route,u_regbus,ties,36.3
route,u_regport,clock gates,123.4
route,u_regport,hold delay cells,994.3
route,u_regport,multiplexers (AND-OR and mux2),1622.1
route,u_regport,other logic,1438.8
route,u_regport,repair buffers and inverters,738.5
route,u_regport,scan flops,11347.3
route,u_regport,ties,203.2
route,u_top_reset,hold delay cells,14.5
route,u_top_reset,other logic,18.1
route,u_top_reset,repair buffers and inverters,59.9
route,u_top_reset,scan flops,63.5
route,u_top_reset,ties,7.3
synth,(macros),other logic,20.0
synth,(macros),synthesis buffers and inverters,21.8
synth,(ports),synthesis buffers and inverters,14.5
synth,u_core_reset,flops (before scan),98.0
synth,u_core_reset,multiplexers (AND-OR and mux2),18.1
synth,u_corr,arithmetic (XOR/XNOR),19987.4
synth,u_corr,clock gates,2097.4
synth,u_corr,flops (before scan),153701.5
synth,u_corr,multiplexers (AND-OR and mux2),32866.0
synth,u_corr,other logic,77191.8
synth,u_corr,synthesis buffers and inverters,6824.0
synth,u_corr,ties,14.5
synth,u_io,flops (before scan),14108.8
synth,u_io_reset,flops (before scan),49.0
synth,u_io_reset,other logic,18.1
synth,u_irq,clock gates,30.8
synth,u_irq,flops (before scan),1518.7
synth,u_irq,multiplexers (AND-OR and mux2),228.6
synth,u_irq,other logic,479.0
synth,u_irq,synthesis buffers and inverters,25.4
synth,u_reg_reset,flops (before scan),98.0
synth,u_reg_reset,multiplexers (AND-OR and mux2),18.1
synth,u_regbus,clock gates,30.8
synth,u_regbus,flops (before scan),2890.3
synth,u_regbus,multiplexers (AND-OR and mux2),1197.5
synth,u_regbus,other logic,1616.6
synth,u_regbus,synthesis buffers and inverters,241.3
synth,u_regport,clock gates,123.4
synth,u_regport,flops (before scan),8671.0
synth,u_regport,multiplexers (AND-OR and mux2),1622.1
synth,u_regport,other logic,1442.4
synth,u_regport,synthesis buffers and inverters,482.6
synth,u_top_reset,flops (before scan),49.0
synth,u_top_reset,other logic,18.1
