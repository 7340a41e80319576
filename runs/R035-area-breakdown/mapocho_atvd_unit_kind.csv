stage,unit,kind,um2
place,(macros),other logic,10.9
place,(macros),repair buffers and inverters,1531.4
place,(macros),synthesis buffers and inverters,59.9
place,(port buffers),port buffers,2870.4
place,(ports),lockup latches,29.0
place,(ports),synthesis buffers and inverters,16.3
place,(ports),ties,7.3
place,(spares),spares,2612.7
place,(unread),ties,14.5
place,u_core_reset,multiplexers (AND-OR and mux2),18.1
place,u_core_reset,repair buffers and inverters,9.1
place,u_core_reset,scan flops,127.0
place,u_core_reset,ties,7.3
place,u_corr,arithmetic (XOR/XNOR),25111.3
place,u_corr,clock gates,2097.4
place,u_corr,multiplexers (AND-OR and mux2),29563.8
place,u_corr,other logic,76415.3
place,u_corr,repair buffers and inverters,21428.1
place,u_corr,scan flops,199533.2
place,u_corr,synthesis buffers and inverters,116.1
place,u_corr,ties,3643.3
place,u_io,repair buffers and inverters,2191.8
place,u_io,scan flops,18289.2
place,u_io,ties,239.5
place,u_io_reset,other logic,18.1
place,u_io_reset,repair buffers and inverters,36.3
place,u_io_reset,scan flops,63.5
place,u_io_reset,ties,7.3
place,u_irq,clock gates,30.8
place,u_irq,multiplexers (AND-OR and mux2),228.6
place,u_irq,other logic,489.9
place,u_irq,repair buffers and inverters,304.8
place,u_irq,scan flops,1968.6
place,u_reg_reset,multiplexers (AND-OR and mux2),18.1
place,u_reg_reset,repair buffers and inverters,30.8
place,u_reg_reset,scan flops,127.0
place,u_reg_reset,ties,7.3
place,u_regbus,clock gates,30.8
place,u_regbus,multiplexers (AND-OR and mux2),1186.6
place,u_regbus,other logic,1553.1
place,u_regbus,repair buffers and inverters,742.1
place,u_regbus,scan flops,3750.4
place,u_regbus,ties,43.5
place,u_regport,clock gates,123.4
place,u_regport,multiplexers (AND-OR and mux2),718.5
place,u_regport,other logic,2781.5
place,u_regport,repair buffers and inverters,577.0
place,u_regport,scan flops,11249.3
place,u_regport,ties,174.2
place,u_top_reset,other logic,18.1
place,u_top_reset,repair buffers and inverters,70.8
place,u_top_reset,scan flops,63.5
place,u_top_reset,ties,7.3
route,(clock tree),clock tree,15139.4
route,(macros),other logic,10.9
route,(macros),repair buffers and inverters,1727.3
route,(macros),synthesis buffers and inverters,59.9
route,(port buffers),hold delay cells,1892.4
route,(port buffers),port buffers,2012.2
route,(ports),hold delay cells,5958.5
route,(ports),lockup latches,29.0
route,(ports),ties,7.3
route,(spares),spares,2612.7
route,(unread),antenna diodes,4528.7
route,(unread),hold delay cells,65.3
route,(unread),synthesis buffers and inverters,165.1
route,(unread),ties,14.5
route,u_core_reset,multiplexers (AND-OR and mux2),18.1
route,u_core_reset,repair buffers and inverters,25.4
route,u_core_reset,scan flops,127.0
route,u_core_reset,ties,7.3
route,u_corr,arithmetic (XOR/XNOR),25111.3
route,u_corr,clock gates,2097.4
route,u_corr,hold delay cells,16199.0
route,u_corr,multiplexers (AND-OR and mux2),29582.0
route,u_corr,other logic,75965.3
route,u_corr,repair buffers and inverters,23915.6
route,u_corr,scan flops,199364.5
route,u_corr,synthesis buffers and inverters,92.5
route,u_corr,ties,3636.1
route,u_io,hold delay cells,5457.7
route,u_io,repair buffers and inverters,2932.1
route,u_io,scan flops,18289.2
route,u_io,synthesis buffers and inverters,1658.4
route,u_io,ties,239.5
route,u_io_reset,other logic,20.0
route,u_io_reset,repair buffers and inverters,241.3
route,u_io_reset,scan flops,63.5
route,u_io_reset,ties,7.3
route,u_irq,clock gates,30.8
route,u_irq,hold delay cells,219.5
route,u_irq,multiplexers (AND-OR and mux2),228.6
route,u_irq,other logic,491.7
route,u_irq,repair buffers and inverters,252.2
route,u_irq,scan flops,1970.4
route,u_reg_reset,multiplexers (AND-OR and mux2),18.1
route,u_reg_reset,repair buffers and inverters,39.9
route,u_reg_reset,scan flops,127.0
route,u_reg_reset,ties,7.3
route,u_regbus,clock gates,30.8
route,u_regbus,hold delay cells,248.6
route,u_regbus,multiplexers (AND-OR and mux2),1186.6
route,u_regbus,other logic,1538.6
route,u_regbus,repair buffers and inverters,655.0
route,u_regbus,scan flops,3755.8
route,u_regbus,ties,43.5
route,u_regport,clock gates,123.4
route,u_regport,hold delay cells,751.2
route,u_regport,multiplexers (AND-OR and mux2),718.5
route,u_regport,other logic,2786.9
route,u_regport,repair buffers and inverters,642.3
route,u_regport,scan flops,11327.3
route,u_regport,ties,174.2
route,u_top_reset,other logic,20.0
route,u_top_reset,repair buffers and inverters,14.5
route,u_top_reset,scan flops,63.5
route,u_top_reset,ties,7.3
synth,(macros),other logic,5.4
synth,(macros),synthesis buffers and inverters,14.5
synth,(ports),synthesis buffers and inverters,14.5
synth,u_core_reset,flops (before scan),98.0
synth,u_core_reset,multiplexers (AND-OR and mux2),18.1
synth,u_corr,arithmetic (XOR/XNOR),25111.3
synth,u_corr,clock gates,2097.4
synth,u_corr,flops (before scan),153659.7
synth,u_corr,multiplexers (AND-OR and mux2),29578.3
synth,u_corr,other logic,73913.2
synth,u_corr,synthesis buffers and inverters,6481.0
synth,u_corr,ties,14.5
synth,u_io,flops (before scan),14108.8
synth,u_io_reset,flops (before scan),49.0
synth,u_io_reset,other logic,18.1
synth,u_irq,clock gates,30.8
synth,u_irq,flops (before scan),1518.7
synth,u_irq,multiplexers (AND-OR and mux2),228.6
synth,u_irq,other logic,489.9
synth,u_irq,synthesis buffers and inverters,25.4
synth,u_reg_reset,flops (before scan),98.0
synth,u_reg_reset,multiplexers (AND-OR and mux2),18.1
synth,u_regbus,clock gates,30.8
synth,u_regbus,flops (before scan),2890.3
synth,u_regbus,multiplexers (AND-OR and mux2),1175.7
synth,u_regbus,other logic,1578.5
synth,u_regbus,synthesis buffers and inverters,234.1
synth,u_regport,clock gates,123.4
synth,u_regport,flops (before scan),8671.0
synth,u_regport,multiplexers (AND-OR and mux2),511.7
synth,u_regport,other logic,3095.4
synth,u_regport,synthesis buffers and inverters,528.0
synth,u_top_reset,flops (before scan),49.0
synth,u_top_reset,other logic,18.1
