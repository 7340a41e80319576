stage,unit,kind,um2
place,(macros),other logic,18.1
place,(macros),repair buffers and inverters,1687.4
place,(macros),synthesis buffers and inverters,54.4
place,(port buffers),port buffers,2982.9
place,(ports),lockup latches,29.0
place,(ports),synthesis buffers and inverters,16.3
place,(spares),spares,2612.7
place,(unread),ties,14.5
place,u_core_reset,multiplexers (AND-OR and mux2),18.1
place,u_core_reset,repair buffers and inverters,14.5
place,u_core_reset,scan flops,127.0
place,u_corr,arithmetic (XOR/XNOR),25474.2
place,u_corr,clock gates,2097.4
place,u_corr,multiplexers (AND-OR and mux2),28184.9
place,u_corr,other logic,76954.1
place,u_corr,repair buffers and inverters,18167.6
place,u_corr,scan flops,199175.8
place,u_corr,synthesis buffers and inverters,116.1
place,u_corr,ties,3715.9
place,u_io,repair buffers and inverters,1166.7
place,u_io,scan flops,18289.2
place,u_io,ties,246.8
place,u_io_reset,other logic,18.1
place,u_io_reset,repair buffers and inverters,38.1
place,u_io_reset,scan flops,63.5
place,u_io_reset,ties,7.3
place,u_irq,clock gates,30.8
place,u_irq,multiplexers (AND-OR and mux2),228.6
place,u_irq,other logic,508.0
place,u_irq,repair buffers and inverters,205.0
place,u_irq,scan flops,1968.6
place,u_reg_reset,multiplexers (AND-OR and mux2),18.1
place,u_reg_reset,repair buffers and inverters,30.8
place,u_reg_reset,scan flops,127.0
place,u_reg_reset,ties,7.3
place,u_regbus,arithmetic (XOR/XNOR),14.5
place,u_regbus,clock gates,30.8
place,u_regbus,multiplexers (AND-OR and mux2),1197.5
place,u_regbus,other logic,1520.5
place,u_regbus,repair buffers and inverters,401.0
place,u_regbus,scan flops,3748.6
place,u_regbus,ties,29.0
place,u_regport,clock gates,123.4
place,u_regport,multiplexers (AND-OR and mux2),983.4
place,u_regport,other logic,2351.5
place,u_regport,repair buffers and inverters,546.1
place,u_regport,scan flops,11245.7
place,u_regport,ties,210.5
place,u_top_reset,other logic,20.0
place,u_top_reset,repair buffers and inverters,7.3
place,u_top_reset,scan flops,63.5
place,u_top_reset,ties,7.3
route,(clock tree),clock tree,16659.8
route,(macros),hold delay cells,14.5
route,(macros),other logic,18.1
route,(macros),repair buffers and inverters,1594.9
route,(macros),synthesis buffers and inverters,54.4
route,(port buffers),hold delay cells,3993.5
route,(port buffers),port buffers,2730.7
route,(ports),hold delay cells,2565.6
route,(ports),lockup latches,29.0
route,(ports),repair buffers and inverters,7.3
route,(ports),synthesis buffers and inverters,7.3
route,(spares),spares,2612.7
route,(unread),antenna diodes,4545.1
route,(unread),hold delay cells,36.3
route,(unread),synthesis buffers and inverters,47.2
route,(unread),ties,14.5
route,u_core_reset,multiplexers (AND-OR and mux2),18.1
route,u_core_reset,repair buffers and inverters,21.8
route,u_core_reset,scan flops,127.0
route,u_corr,arithmetic (XOR/XNOR),25474.2
route,u_corr,clock gates,2097.4
route,u_corr,hold delay cells,18291.0
route,u_corr,multiplexers (AND-OR and mux2),28184.9
route,u_corr,other logic,77603.7
route,u_corr,repair buffers and inverters,21322.8
route,u_corr,scan flops,199232.0
route,u_corr,synthesis buffers and inverters,92.5
route,u_corr,ties,3708.6
route,u_io,hold delay cells,7128.8
route,u_io,repair buffers and inverters,1720.1
route,u_io,scan flops,18289.2
route,u_io,synthesis buffers and inverters,1658.4
route,u_io,ties,246.8
route,u_io_reset,other logic,20.0
route,u_io_reset,repair buffers and inverters,246.8
route,u_io_reset,scan flops,63.5
route,u_io_reset,ties,7.3
route,u_irq,clock gates,30.8
route,u_irq,hold delay cells,87.1
route,u_irq,multiplexers (AND-OR and mux2),228.6
route,u_irq,other logic,513.5
route,u_irq,repair buffers and inverters,257.6
route,u_irq,scan flops,1970.4
route,u_reg_reset,multiplexers (AND-OR and mux2),18.1
route,u_reg_reset,repair buffers and inverters,30.8
route,u_reg_reset,scan flops,127.0
route,u_reg_reset,ties,7.3
route,u_regbus,arithmetic (XOR/XNOR),14.5
route,u_regbus,clock gates,30.8
route,u_regbus,hold delay cells,108.9
route,u_regbus,multiplexers (AND-OR and mux2),1197.5
route,u_regbus,other logic,1500.5
route,u_regbus,repair buffers and inverters,448.2
route,u_regbus,scan flops,3746.7
route,u_regbus,ties,29.0
route,u_regport,clock gates,123.4
route,u_regport,hold delay cells,742.1
route,u_regport,multiplexers (AND-OR and mux2),983.4
route,u_regport,other logic,2353.3
route,u_regport,repair buffers and inverters,618.7
route,u_regport,scan flops,11345.4
route,u_regport,ties,210.5
route,u_top_reset,other logic,20.0
route,u_top_reset,repair buffers and inverters,7.3
route,u_top_reset,scan flops,63.5
route,u_top_reset,ties,7.3
synth,(macros),other logic,10.9
synth,(macros),synthesis buffers and inverters,50.8
synth,(ports),synthesis buffers and inverters,14.5
synth,u_core_reset,flops (before scan),98.0
synth,u_core_reset,multiplexers (AND-OR and mux2),18.1
synth,u_corr,arithmetic (XOR/XNOR),25474.2
synth,u_corr,clock gates,2097.4
synth,u_corr,flops (before scan),153683.3
synth,u_corr,multiplexers (AND-OR and mux2),28228.4
synth,u_corr,other logic,76219.3
synth,u_corr,synthesis buffers and inverters,5223.7
synth,u_corr,ties,14.5
synth,u_io,flops (before scan),14108.8
synth,u_io_reset,flops (before scan),49.0
synth,u_io_reset,other logic,18.1
synth,u_irq,clock gates,30.8
synth,u_irq,flops (before scan),1518.7
synth,u_irq,multiplexers (AND-OR and mux2),228.6
synth,u_irq,other logic,500.8
synth,u_irq,synthesis buffers and inverters,18.1
synth,u_reg_reset,flops (before scan),98.0
synth,u_reg_reset,multiplexers (AND-OR and mux2),18.1
synth,u_regbus,arithmetic (XOR/XNOR),14.5
synth,u_regbus,clock gates,30.8
synth,u_regbus,flops (before scan),2890.3
synth,u_regbus,multiplexers (AND-OR and mux2),1197.5
synth,u_regbus,other logic,1513.2
synth,u_regbus,synthesis buffers and inverters,246.8
synth,u_regport,clock gates,123.4
synth,u_regport,flops (before scan),8671.0
synth,u_regport,multiplexers (AND-OR and mux2),907.2
synth,u_regport,other logic,2465.8
synth,u_regport,synthesis buffers and inverters,522.5
synth,u_top_reset,flops (before scan),49.0
synth,u_top_reset,other logic,18.1
