stage,unit,kind,um2
place,(macros),other logic,7.3
place,(macros),repair buffers and inverters,1707.4
place,(macros),synthesis buffers and inverters,68.9
place,(port buffers),port buffers,2841.4
place,(ports),lockup latches,29.0
place,(ports),synthesis buffers and inverters,16.3
place,(spares),spares,2612.7
place,(unread),ties,14.5
place,u_core_reset,multiplexers (AND-OR and mux2),18.1
place,u_core_reset,repair buffers and inverters,25.4
place,u_core_reset,scan flops,127.0
place,u_core_reset,ties,7.3
place,u_corr,arithmetic (XOR/XNOR),21555.1
place,u_corr,clock gates,2097.4
place,u_corr,multiplexers (AND-OR and mux2),31461.7
place,u_corr,other logic,80530.3
place,u_corr,repair buffers and inverters,21531.5
place,u_corr,scan flops,199281.0
place,u_corr,synthesis buffers and inverters,68.9
place,u_corr,ties,3715.9
place,u_io,repair buffers and inverters,1955.9
place,u_io,scan flops,18289.2
place,u_io,ties,239.5
place,u_io_reset,other logic,18.1
place,u_io_reset,repair buffers and inverters,52.6
place,u_io_reset,scan flops,63.5
place,u_io_reset,ties,7.3
place,u_irq,clock gates,30.8
place,u_irq,multiplexers (AND-OR and mux2),228.6
place,u_irq,other logic,482.6
place,u_irq,repair buffers and inverters,332.0
place,u_irq,scan flops,1968.6
place,u_reg_reset,multiplexers (AND-OR and mux2),18.1
place,u_reg_reset,repair buffers and inverters,16.3
place,u_reg_reset,scan flops,127.0
place,u_reg_reset,ties,7.3
place,u_regbus,clock gates,30.8
place,u_regbus,multiplexers (AND-OR and mux2),1204.8
place,u_regbus,other logic,1587.6
place,u_regbus,repair buffers and inverters,796.5
place,u_regbus,scan flops,3746.7
place,u_regbus,ties,43.5
place,u_regport,clock gates,123.4
place,u_regport,multiplexers (AND-OR and mux2),1701.9
place,u_regport,other logic,1324.5
place,u_regport,repair buffers and inverters,602.4
place,u_regport,scan flops,11251.1
place,u_regport,ties,181.4
place,u_top_reset,other logic,20.0
place,u_top_reset,repair buffers and inverters,7.3
place,u_top_reset,scan flops,63.5
route,(clock tree),clock tree,13473.7
route,(macros),other logic,5.4
route,(macros),repair buffers and inverters,1591.2
route,(macros),synthesis buffers and inverters,68.9
route,(port buffers),hold delay cells,1627.5
route,(port buffers),port buffers,2754.3
route,(ports),hold delay cells,5479.5
route,(ports),lockup latches,29.0
route,(ports),repair buffers and inverters,7.3
route,(ports),synthesis buffers and inverters,7.3
route,(spares),spares,2612.7
route,(unread),antenna diodes,4577.7
route,(unread),hold delay cells,101.6
route,(unread),synthesis buffers and inverters,165.1
route,(unread),ties,14.5
route,u_core_reset,multiplexers (AND-OR and mux2),18.1
route,u_core_reset,repair buffers and inverters,41.7
route,u_core_reset,scan flops,127.0
route,u_core_reset,ties,7.3
route,u_corr,arithmetic (XOR/XNOR),21555.1
route,u_corr,clock gates,2097.4
route,u_corr,hold delay cells,14159.6
route,u_corr,multiplexers (AND-OR and mux2),31461.7
route,u_corr,other logic,78374.8
route,u_corr,repair buffers and inverters,22966.7
route,u_corr,scan flops,199172.1
route,u_corr,synthesis buffers and inverters,45.4
route,u_corr,ties,3708.6
route,u_io,hold delay cells,6557.2
route,u_io,repair buffers and inverters,2505.7
route,u_io,scan flops,18289.2
route,u_io,synthesis buffers and inverters,1703.7
route,u_io,ties,239.5
route,u_io_reset,other logic,20.0
route,u_io_reset,repair buffers and inverters,264.9
route,u_io_reset,scan flops,65.3
route,u_io_reset,ties,7.3
route,u_irq,clock gates,30.8
route,u_irq,hold delay cells,243.1
route,u_irq,multiplexers (AND-OR and mux2),228.6
route,u_irq,other logic,482.6
route,u_irq,repair buffers and inverters,275.8
route,u_irq,scan flops,1970.4
route,u_reg_reset,multiplexers (AND-OR and mux2),18.1
route,u_reg_reset,repair buffers and inverters,18.1
route,u_reg_reset,scan flops,127.0
route,u_reg_reset,ties,7.3
route,u_regbus,clock gates,30.8
route,u_regbus,hold delay cells,137.9
route,u_regbus,multiplexers (AND-OR and mux2),1204.8
route,u_regbus,other logic,1564.0
route,u_regbus,repair buffers and inverters,747.5
route,u_regbus,scan flops,3746.7
route,u_regbus,ties,43.5
route,u_regport,clock gates,123.4
route,u_regport,hold delay cells,889.1
route,u_regport,multiplexers (AND-OR and mux2),1701.9
route,u_regport,other logic,1326.3
route,u_regport,repair buffers and inverters,626.0
route,u_regport,scan flops,11341.8
route,u_regport,ties,181.4
route,u_top_reset,other logic,20.0
route,u_top_reset,repair buffers and inverters,7.3
route,u_top_reset,scan flops,63.5
synth,(macros),other logic,25.4
synth,(macros),synthesis buffers and inverters,21.8
synth,(ports),synthesis buffers and inverters,14.5
synth,u_core_reset,flops (before scan),98.0
synth,u_core_reset,multiplexers (AND-OR and mux2),18.1
synth,u_corr,arithmetic (XOR/XNOR),21584.1
synth,u_corr,clock gates,2097.4
synth,u_corr,flops (before scan),153685.1
synth,u_corr,multiplexers (AND-OR and mux2),31403.6
synth,u_corr,other logic,77783.3
synth,u_corr,synthesis buffers and inverters,6268.8
synth,u_corr,ties,14.5
synth,u_io,flops (before scan),14108.8
synth,u_io_reset,flops (before scan),49.0
synth,u_io_reset,other logic,18.1
synth,u_irq,clock gates,30.8
synth,u_irq,flops (before scan),1518.7
synth,u_irq,multiplexers (AND-OR and mux2),228.6
synth,u_irq,other logic,482.6
synth,u_irq,synthesis buffers and inverters,36.3
synth,u_reg_reset,flops (before scan),98.0
synth,u_reg_reset,multiplexers (AND-OR and mux2),18.1
synth,u_regbus,clock gates,30.8
synth,u_regbus,flops (before scan),2890.3
synth,u_regbus,multiplexers (AND-OR and mux2),1204.8
synth,u_regbus,other logic,1578.5
synth,u_regbus,synthesis buffers and inverters,303.0
synth,u_regport,clock gates,123.4
synth,u_regport,flops (before scan),8671.0
synth,u_regport,multiplexers (AND-OR and mux2),1701.9
synth,u_regport,other logic,1324.5
synth,u_regport,synthesis buffers and inverters,580.6
synth,u_top_reset,flops (before scan),49.0
synth,u_top_reset,other logic,18.1
