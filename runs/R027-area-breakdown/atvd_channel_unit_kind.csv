stage,unit,kind,um2
place,(port buffers),port buffers,1863.4
place,(port buffers),repair buffers and inverters,9.1
place,(ports),multiplexers (AND-OR and mux2),3581.6
place,(ports),other logic,3398.4
place,(ports),repair buffers and inverters,3075.4
place,(ports),scan flops,12724.4
place,(ports),synthesis buffers and inverters,23.6
place,(ports),ties,217.7
place,(spares),spares,4967.8
place,(unread),ties,14.5
place,u_agc,arithmetic (XOR/XNOR),2409.5
place,u_agc,clock gates,154.2
place,u_agc,multiplexers (AND-OR and mux2),3374.8
place,u_agc,other logic,10450.9
place,u_agc,repair buffers and inverters,1023.3
place,u_agc,scan flops,12767.9
place,u_agc,ties,94.3
place,u_audio,arithmetic (XOR/XNOR),6299.6
place,u_audio,clock gates,586.1
place,u_audio,multiplexers (AND-OR and mux2),5312.6
place,u_audio,other logic,23788.6
place,u_audio,repair buffers and inverters,3031.9
place,u_audio,scan flops,41168.7
place,u_audio,ties,406.4
place,u_equalizer,arithmetic (XOR/XNOR),9971.9
place,u_equalizer,clock gates,401.0
place,u_equalizer,multiplexers (AND-OR and mux2),12279.9
place,u_equalizer,other logic,31864.5
place,u_equalizer,repair buffers and inverters,4253.0
place,u_equalizer,scan flops,67192.7
place,u_equalizer,ties,2583.7
place,u_gcr,arithmetic (XOR/XNOR),1306.4
place,u_gcr,clock gates,92.5
place,u_gcr,multiplexers (AND-OR and mux2),1331.8
place,u_gcr,other logic,2745.2
place,u_gcr,repair buffers and inverters,968.9
place,u_gcr,scan flops,7114.3
place,u_gcr,ties,1734.6
place,u_linepll,arithmetic (XOR/XNOR),2888.5
place,u_linepll,clock gates,154.2
place,u_linepll,multiplexers (AND-OR and mux2),3113.5
place,u_linepll,other logic,13925.5
place,u_linepll,repair buffers and inverters,1740.0
place,u_linepll,scan flops,16072.0
place,u_linepll,ties,210.5
place,u_mixer,arithmetic (XOR/XNOR),3556.2
place,u_mixer,clock gates,185.1
place,u_mixer,multiplexers (AND-OR and mux2),4702.9
place,u_mixer,other logic,21146.8
place,u_mixer,repair buffers and inverters,2075.7
place,u_mixer,scan flops,18545.0
place,u_mixer,ties,232.2
place,u_regs,clock gates,1048.7
place,u_regs,multiplexers (AND-OR and mux2),10.9
place,u_regs,other logic,573.4
place,u_regs,repair buffers and inverters,1905.1
place,u_regs,scan flops,31436.3
place,u_resampler,arithmetic (XOR/XNOR),6662.5
place,u_resampler,clock gates,586.1
place,u_resampler,multiplexers (AND-OR and mux2),8534.9
place,u_resampler,other logic,22498.6
place,u_resampler,repair buffers and inverters,3650.6
place,u_resampler,scan flops,55190.4
place,u_resampler,ties,769.3
place,u_reset,other logic,18.1
place,u_reset,scan flops,63.5
place,u_sync,arithmetic (XOR/XNOR),943.5
place,u_sync,clock gates,154.2
place,u_sync,multiplexers (AND-OR and mux2),2489.4
place,u_sync,other logic,7159.6
place,u_sync,repair buffers and inverters,872.7
place,u_sync,scan flops,13653.4
place,u_sync,ties,166.9
place,u_vsb,arithmetic (XOR/XNOR),6938.3
place,u_vsb,clock gates,185.1
place,u_vsb,multiplexers (AND-OR and mux2),12327.0
place,u_vsb,other logic,21634.9
place,u_vsb,repair buffers and inverters,3262.3
place,u_vsb,scan flops,42805.3
place,u_vsb,ties,304.8
route,(clock tree),clock tree,17697.7
route,(port buffers),hold delay cells,21.8
route,(port buffers),port buffers,782.0
route,(port buffers),repair buffers and inverters,9.1
route,(ports),hold delay cells,1727.3
route,(ports),multiplexers (AND-OR and mux2),3581.6
route,(ports),other logic,3398.4
route,(ports),repair buffers and inverters,2289.8
route,(ports),scan flops,12702.6
route,(ports),synthesis buffers and inverters,23.6
route,(ports),ties,217.7
route,(spares),spares,4967.8
route,(unread),antenna diodes,190.5
route,(unread),hold delay cells,14.5
route,(unread),ties,14.5
route,u_agc,arithmetic (XOR/XNOR),2409.5
route,u_agc,clock gates,154.2
route,u_agc,hold delay cells,246.8
route,u_agc,multiplexers (AND-OR and mux2),3374.8
route,u_agc,other logic,10449.1
route,u_agc,repair buffers and inverters,1072.3
route,u_agc,scan flops,12771.6
route,u_agc,ties,94.3
route,u_audio,arithmetic (XOR/XNOR),6299.6
route,u_audio,clock gates,586.1
route,u_audio,hold delay cells,878.2
route,u_audio,multiplexers (AND-OR and mux2),5312.6
route,u_audio,other logic,23799.5
route,u_audio,repair buffers and inverters,3287.7
route,u_audio,scan flops,41168.7
route,u_audio,ties,406.4
route,u_equalizer,arithmetic (XOR/XNOR),9971.9
route,u_equalizer,clock gates,401.0
route,u_equalizer,hold delay cells,3180.6
route,u_equalizer,multiplexers (AND-OR and mux2),12279.9
route,u_equalizer,other logic,31857.2
route,u_equalizer,repair buffers and inverters,4525.1
route,u_equalizer,scan flops,67194.5
route,u_equalizer,ties,2583.7
route,u_gcr,arithmetic (XOR/XNOR),1306.4
route,u_gcr,clock gates,92.5
route,u_gcr,hold delay cells,1462.4
route,u_gcr,multiplexers (AND-OR and mux2),1331.8
route,u_gcr,other logic,2748.8
route,u_gcr,repair buffers and inverters,994.3
route,u_gcr,scan flops,7114.3
route,u_gcr,ties,1734.6
route,u_linepll,arithmetic (XOR/XNOR),2888.5
route,u_linepll,clock gates,154.2
route,u_linepll,hold delay cells,116.1
route,u_linepll,multiplexers (AND-OR and mux2),3113.5
route,u_linepll,other logic,13898.3
route,u_linepll,repair buffers and inverters,1834.4
route,u_linepll,scan flops,16070.1
route,u_linepll,ties,210.5
route,u_mixer,arithmetic (XOR/XNOR),3556.2
route,u_mixer,clock gates,185.1
route,u_mixer,hold delay cells,290.3
route,u_mixer,multiplexers (AND-OR and mux2),4702.9
route,u_mixer,other logic,21159.5
route,u_mixer,repair buffers and inverters,2237.2
route,u_mixer,scan flops,18545.0
route,u_mixer,ties,232.2
route,u_regs,clock gates,1048.7
route,u_regs,hold delay cells,682.2
route,u_regs,multiplexers (AND-OR and mux2),10.9
route,u_regs,other logic,573.4
route,u_regs,repair buffers and inverters,1943.2
route,u_regs,scan flops,31436.3
route,u_resampler,arithmetic (XOR/XNOR),6662.5
route,u_resampler,clock gates,586.1
route,u_resampler,hold delay cells,2010.4
route,u_resampler,multiplexers (AND-OR and mux2),8556.7
route,u_resampler,other logic,22464.1
route,u_resampler,repair buffers and inverters,4089.7
route,u_resampler,scan flops,55194.0
route,u_resampler,ties,769.3
route,u_reset,other logic,18.1
route,u_reset,scan flops,63.5
route,u_sync,arithmetic (XOR/XNOR),943.5
route,u_sync,clock gates,154.2
route,u_sync,hold delay cells,154.2
route,u_sync,multiplexers (AND-OR and mux2),2489.4
route,u_sync,other logic,7159.6
route,u_sync,repair buffers and inverters,905.4
route,u_sync,scan flops,13655.2
route,u_sync,ties,166.9
route,u_vsb,arithmetic (XOR/XNOR),6938.3
route,u_vsb,clock gates,185.1
route,u_vsb,hold delay cells,450.0
route,u_vsb,multiplexers (AND-OR and mux2),12327.0
route,u_vsb,other logic,21634.9
route,u_vsb,repair buffers and inverters,3463.7
route,u_vsb,scan flops,42807.1
route,u_vsb,ties,304.8
synth,(ports),flops (before scan),10010.0
synth,(ports),multiplexers (AND-OR and mux2),3581.6
synth,(ports),other logic,3451.0
synth,(ports),synthesis buffers and inverters,457.2
synth,u_agc,arithmetic (XOR/XNOR),2409.5
synth,u_agc,clock gates,154.2
synth,u_agc,flops (before scan),9846.7
synth,u_agc,multiplexers (AND-OR and mux2),3327.6
synth,u_agc,other logic,10632.4
synth,u_agc,synthesis buffers and inverters,598.8
synth,u_audio,arithmetic (XOR/XNOR),6299.6
synth,u_audio,clock gates,586.1
synth,u_audio,flops (before scan),31755.6
synth,u_audio,multiplexers (AND-OR and mux2),5250.9
synth,u_audio,other logic,24242.2
synth,u_audio,synthesis buffers and inverters,903.6
synth,u_equalizer,arithmetic (XOR/XNOR),9971.9
synth,u_equalizer,clock gates,401.0
synth,u_equalizer,flops (before scan),51842.9
synth,u_equalizer,multiplexers (AND-OR and mux2),12214.5
synth,u_equalizer,other logic,32238.3
synth,u_equalizer,synthesis buffers and inverters,2186.4
synth,u_equalizer,ties,7.3
synth,u_gcr,arithmetic (XOR/XNOR),1306.4
synth,u_gcr,clock gates,92.5
synth,u_gcr,flops (before scan),5488.6
synth,u_gcr,multiplexers (AND-OR and mux2),1331.8
synth,u_gcr,other logic,2812.3
synth,u_gcr,synthesis buffers and inverters,268.5
synth,u_linepll,arithmetic (XOR/XNOR),2888.5
synth,u_linepll,clock gates,154.2
synth,u_linepll,flops (before scan),12410.5
synth,u_linepll,multiplexers (AND-OR and mux2),3026.4
synth,u_linepll,other logic,14370.0
synth,u_linepll,synthesis buffers and inverters,1242.9
synth,u_mixer,arithmetic (XOR/XNOR),3556.2
synth,u_mixer,clock gates,185.1
synth,u_mixer,flops (before scan),14306.5
synth,u_mixer,multiplexers (AND-OR and mux2),4655.8
synth,u_mixer,other logic,21634.9
synth,u_mixer,synthesis buffers and inverters,1359.0
synth,u_regs,clock gates,1048.7
synth,u_regs,flops (before scan),24253.1
synth,u_regs,multiplexers (AND-OR and mux2),10.9
synth,u_regs,other logic,587.9
synth,u_regs,synthesis buffers and inverters,18.1
synth,u_resampler,arithmetic (XOR/XNOR),6662.5
synth,u_resampler,clock gates,586.1
synth,u_resampler,flops (before scan),42580.3
synth,u_resampler,multiplexers (AND-OR and mux2),8451.5
synth,u_resampler,other logic,23106.4
synth,u_resampler,synthesis buffers and inverters,1576.7
synth,u_resampler,ties,7.3
synth,u_reset,flops (before scan),49.0
synth,u_reset,other logic,18.1
synth,u_sync,arithmetic (XOR/XNOR),943.5
synth,u_sync,clock gates,154.2
synth,u_sync,flops (before scan),10532.6
synth,u_sync,multiplexers (AND-OR and mux2),2478.5
synth,u_sync,other logic,7195.9
synth,u_sync,synthesis buffers and inverters,622.3
synth,u_vsb,arithmetic (XOR/XNOR),6923.8
synth,u_vsb,clock gates,185.1
synth,u_vsb,flops (before scan),33029.3
synth,u_vsb,multiplexers (AND-OR and mux2),12301.6
synth,u_vsb,other logic,21968.8
synth,u_vsb,synthesis buffers and inverters,2028.5
