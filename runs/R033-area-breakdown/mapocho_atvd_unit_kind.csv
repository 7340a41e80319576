stage,unit,kind,um2
place,(macros),other logic,7.3
place,(macros),repair buffers and inverters,1440.6
place,(macros),synthesis buffers and inverters,54.4
place,(port buffers),port buffers,2843.2
place,(ports),lockup latches,29.0
place,(ports),repair buffers and inverters,7.3
place,(ports),synthesis buffers and inverters,16.3
place,(spares),spares,2612.7
place,(unread),ties,14.5
place,u_core_reset,multiplexers (AND-OR and mux2),18.1
place,u_core_reset,repair buffers and inverters,25.4
place,u_core_reset,scan flops,127.0
place,u_core_reset,ties,7.3
place,u_corr,arithmetic (XOR/XNOR),25314.5
place,u_corr,clock gates,2097.4
place,u_corr,multiplexers (AND-OR and mux2),29201.0
place,u_corr,other logic,76682.0
place,u_corr,repair buffers and inverters,18160.3
place,u_corr,scan flops,199379.0
place,u_corr,synthesis buffers and inverters,116.1
place,u_corr,ties,3650.6
place,u_io,repair buffers and inverters,1300.9
place,u_io,scan flops,18289.2
place,u_io,ties,239.5
place,u_io_reset,other logic,18.1
place,u_io_reset,repair buffers and inverters,54.4
place,u_io_reset,scan flops,63.5
place,u_io_reset,ties,7.3
place,u_irq,clock gates,30.8
place,u_irq,multiplexers (AND-OR and mux2),217.7
place,u_irq,other logic,518.9
place,u_irq,repair buffers and inverters,264.9
place,u_irq,scan flops,1970.4
place,u_reg_reset,multiplexers (AND-OR and mux2),20.0
place,u_reg_reset,repair buffers and inverters,23.6
place,u_reg_reset,scan flops,127.0
place,u_reg_reset,ties,7.3
place,u_regbus,arithmetic (XOR/XNOR),14.5
place,u_regbus,clock gates,30.8
place,u_regbus,multiplexers (AND-OR and mux2),1259.2
place,u_regbus,other logic,1524.1
place,u_regbus,repair buffers and inverters,428.2
place,u_regbus,scan flops,3746.7
place,u_regbus,ties,43.5
place,u_regport,clock gates,123.4
place,u_regport,multiplexers (AND-OR and mux2),1266.5
place,u_regport,other logic,1928.7
place,u_regport,repair buffers and inverters,553.4
place,u_regport,scan flops,11249.3
place,u_regport,ties,196.0
place,u_top_reset,other logic,20.0
place,u_top_reset,repair buffers and inverters,67.1
place,u_top_reset,scan flops,63.5
route,(clock tree),clock tree,14740.2
route,(macros),other logic,10.9
route,(macros),repair buffers and inverters,1573.1
route,(macros),synthesis buffers and inverters,68.9
route,(port buffers),hold delay cells,2531.1
route,(port buffers),port buffers,2785.1
route,(ports),hold delay cells,4316.5
route,(ports),lockup latches,29.0
route,(ports),repair buffers and inverters,14.5
route,(spares),spares,2612.7
route,(unread),antenna diodes,4539.6
route,(unread),hold delay cells,101.6
route,(unread),synthesis buffers and inverters,165.1
route,(unread),ties,14.5
route,u_core_reset,hold delay cells,14.5
route,u_core_reset,multiplexers (AND-OR and mux2),18.1
route,u_core_reset,repair buffers and inverters,27.2
route,u_core_reset,scan flops,127.0
route,u_core_reset,ties,7.3
route,u_corr,arithmetic (XOR/XNOR),25314.5
route,u_corr,clock gates,2097.4
route,u_corr,hold delay cells,15197.4
route,u_corr,multiplexers (AND-OR and mux2),29201.0
route,u_corr,other logic,76500.5
route,u_corr,repair buffers and inverters,21141.4
route,u_corr,scan flops,199268.3
route,u_corr,synthesis buffers and inverters,92.5
route,u_corr,ties,3650.6
route,u_io,hold delay cells,6972.7
route,u_io,repair buffers and inverters,1663.8
route,u_io,scan flops,18289.2
route,u_io,synthesis buffers and inverters,1691.0
route,u_io,ties,239.5
route,u_io_reset,other logic,20.0
route,u_io_reset,repair buffers and inverters,304.8
route,u_io_reset,scan flops,63.5
route,u_io_reset,ties,7.3
route,u_irq,clock gates,30.8
route,u_irq,hold delay cells,130.6
route,u_irq,multiplexers (AND-OR and mux2),217.7
route,u_irq,other logic,518.9
route,u_irq,repair buffers and inverters,337.5
route,u_irq,scan flops,1970.4
route,u_reg_reset,multiplexers (AND-OR and mux2),20.0
route,u_reg_reset,repair buffers and inverters,23.6
route,u_reg_reset,scan flops,127.0
route,u_reg_reset,ties,7.3
route,u_regbus,arithmetic (XOR/XNOR),14.5
route,u_regbus,clock gates,30.8
route,u_regbus,hold delay cells,176.0
route,u_regbus,multiplexers (AND-OR and mux2),1259.2
route,u_regbus,other logic,1480.6
route,u_regbus,repair buffers and inverters,469.9
route,u_regbus,scan flops,3746.7
route,u_regbus,ties,43.5
route,u_regport,clock gates,123.4
route,u_regport,hold delay cells,1008.8
route,u_regport,multiplexers (AND-OR and mux2),1266.5
route,u_regport,other logic,1937.8
route,u_regport,repair buffers and inverters,615.1
route,u_regport,scan flops,11340.0
route,u_regport,ties,196.0
route,u_top_reset,hold delay cells,14.5
route,u_top_reset,other logic,20.0
route,u_top_reset,repair buffers and inverters,74.4
route,u_top_reset,scan flops,63.5
synth,(macros),other logic,10.9
synth,(macros),synthesis buffers and inverters,29.0
synth,(ports),synthesis buffers and inverters,14.5
synth,u_core_reset,flops (before scan),98.0
synth,u_core_reset,multiplexers (AND-OR and mux2),18.1
synth,u_corr,arithmetic (XOR/XNOR),25314.5
synth,u_corr,clock gates,2097.4
synth,u_corr,flops (before scan),153656.1
synth,u_corr,multiplexers (AND-OR and mux2),29230.0
synth,u_corr,other logic,74648.0
synth,u_corr,synthesis buffers and inverters,5403.3
synth,u_corr,ties,14.5
synth,u_io,flops (before scan),14108.8
synth,u_io_reset,flops (before scan),49.0
synth,u_io_reset,other logic,18.1
synth,u_irq,clock gates,30.8
synth,u_irq,flops (before scan),1518.7
synth,u_irq,multiplexers (AND-OR and mux2),217.7
synth,u_irq,other logic,518.9
synth,u_irq,synthesis buffers and inverters,25.4
synth,u_reg_reset,flops (before scan),98.0
synth,u_reg_reset,multiplexers (AND-OR and mux2),18.1
synth,u_regbus,arithmetic (XOR/XNOR),14.5
synth,u_regbus,clock gates,30.8
synth,u_regbus,flops (before scan),2890.3
synth,u_regbus,multiplexers (AND-OR and mux2),1259.2
synth,u_regbus,other logic,1438.8
synth,u_regbus,synthesis buffers and inverters,219.5
synth,u_regport,clock gates,123.4
synth,u_regport,flops (before scan),8671.0
synth,u_regport,multiplexers (AND-OR and mux2),1266.5
synth,u_regport,other logic,1932.3
synth,u_regport,synthesis buffers and inverters,471.7
synth,u_top_reset,flops (before scan),49.0
synth,u_top_reset,other logic,18.1
