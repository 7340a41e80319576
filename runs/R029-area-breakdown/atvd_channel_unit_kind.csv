stage,unit,kind,um2
place,(port buffers),port buffers,3402.0
place,(ports),multiplexers (AND-OR and mux2),3523.6
place,(ports),other logic,3545.3
place,(ports),repair buffers and inverters,967.1
place,(ports),scan flops,9752.4
place,(ports),synthesis buffers and inverters,23.6
place,(ports),ties,159.7
place,(spares),spares,4967.8
place,(unread),repair buffers and inverters,5.4
place,u_agc,arithmetic (XOR/XNOR),2482.1
place,u_agc,clock gates,154.2
place,u_agc,multiplexers (AND-OR and mux2),2790.5
place,u_agc,other logic,10095.3
place,u_agc,repair buffers and inverters,767.5
place,u_agc,scan flops,8896.0
place,u_agc,ties,36.3
place,u_audio,arithmetic (XOR/XNOR),6648.0
place,u_audio,clock gates,555.2
place,u_audio,multiplexers (AND-OR and mux2),5494.0
place,u_audio,other logic,19508.4
place,u_audio,repair buffers and inverters,2485.7
place,u_audio,scan flops,41239.5
place,u_audio,ties,377.4
place,u_equalizer,arithmetic (XOR/XNOR),10567.1
place,u_equalizer,clock gates,401.0
place,u_equalizer,multiplexers (AND-OR and mux2),11213.0
place,u_equalizer,other logic,34388.3
place,u_equalizer,repair buffers and inverters,4024.3
place,u_equalizer,scan flops,57491.1
place,u_equalizer,ties,783.8
place,u_gcr,arithmetic (XOR/XNOR),1320.9
place,u_gcr,clock gates,92.5
place,u_gcr,multiplexers (AND-OR and mux2),1306.4
place,u_gcr,other logic,2747.0
place,u_gcr,repair buffers and inverters,943.5
place,u_gcr,scan flops,7112.4
place,u_gcr,ties,355.6
place,u_linepll,arithmetic (XOR/XNOR),3207.9
place,u_linepll,clock gates,154.2
place,u_linepll,multiplexers (AND-OR and mux2),3240.5
place,u_linepll,other logic,12403.2
place,u_linepll,repair buffers and inverters,1473.3
place,u_linepll,scan flops,13018.3
place,u_linepll,ties,152.4
place,u_mixer,arithmetic (XOR/XNOR),3657.8
place,u_mixer,clock gates,154.2
place,u_mixer,multiplexers (AND-OR and mux2),3070.0
place,u_mixer,other logic,14938.0
place,u_mixer,repair buffers and inverters,1170.3
place,u_mixer,scan flops,13274.2
place,u_mixer,ties,137.9
place,u_regs,clock gates,1048.7
place,u_regs,multiplexers (AND-OR and mux2),10.9
place,u_regs,other logic,529.8
place,u_regs,repair buffers and inverters,2081.1
place,u_regs,scan flops,31434.5
place,u_resampler,arithmetic (XOR/XNOR),7214.1
place,u_resampler,clock gates,616.9
place,u_resampler,multiplexers (AND-OR and mux2),8037.8
place,u_resampler,other logic,23788.6
place,u_resampler,repair buffers and inverters,2915.7
place,u_resampler,scan flops,41283.0
place,u_resampler,ties,471.7
place,u_reset,other logic,18.1
place,u_reset,scan flops,63.5
place,u_sync,arithmetic (XOR/XNOR),479.0
place,u_sync,clock gates,61.7
place,u_sync,multiplexers (AND-OR and mux2),1139.4
place,u_sync,other logic,3496.3
place,u_sync,repair buffers and inverters,459.0
place,u_sync,scan flops,6921.9
place,u_sync,ties,29.0
place,u_vsb,arithmetic (XOR/XNOR),5820.6
place,u_vsb,clock gates,185.1
place,u_vsb,multiplexers (AND-OR and mux2),9532.9
place,u_vsb,other logic,19123.8
place,u_vsb,repair buffers and inverters,3627.0
place,u_vsb,scan flops,32456.0
place,u_vsb,ties,116.1
route,(clock tree),clock tree,16619.9
route,(port buffers),hold delay cells,14.5
route,(port buffers),port buffers,1692.8
route,(ports),hold delay cells,1378.9
route,(ports),multiplexers (AND-OR and mux2),3523.6
route,(ports),other logic,3539.9
route,(ports),repair buffers and inverters,876.4
route,(ports),scan flops,9725.2
route,(ports),synthesis buffers and inverters,23.6
route,(ports),ties,152.4
route,(spares),spares,4967.8
route,(unread),antenna diodes,174.2
route,(unread),hold delay cells,7.3
route,(unread),repair buffers and inverters,5.4
route,u_agc,arithmetic (XOR/XNOR),2482.1
route,u_agc,clock gates,154.2
route,u_agc,hold delay cells,108.9
route,u_agc,multiplexers (AND-OR and mux2),2790.5
route,u_agc,other logic,10079.0
route,u_agc,repair buffers and inverters,803.8
route,u_agc,scan flops,8899.6
route,u_agc,ties,36.3
route,u_audio,arithmetic (XOR/XNOR),6648.0
route,u_audio,clock gates,555.2
route,u_audio,hold delay cells,870.9
route,u_audio,multiplexers (AND-OR and mux2),5494.0
route,u_audio,other logic,19539.3
route,u_audio,repair buffers and inverters,2645.4
route,u_audio,scan flops,41219.5
route,u_audio,ties,377.4
route,u_equalizer,arithmetic (XOR/XNOR),10581.6
route,u_equalizer,clock gates,401.0
route,u_equalizer,hold delay cells,2433.1
route,u_equalizer,multiplexers (AND-OR and mux2),11216.6
route,u_equalizer,other logic,34234.1
route,u_equalizer,repair buffers and inverters,4189.4
route,u_equalizer,scan flops,57476.6
route,u_equalizer,ties,2453.1
route,u_gcr,arithmetic (XOR/XNOR),1320.9
route,u_gcr,clock gates,92.5
route,u_gcr,hold delay cells,936.2
route,u_gcr,multiplexers (AND-OR and mux2),1306.4
route,u_gcr,other logic,2756.1
route,u_gcr,repair buffers and inverters,910.8
route,u_gcr,scan flops,7114.3
route,u_gcr,ties,1720.1
route,u_linepll,arithmetic (XOR/XNOR),3236.9
route,u_linepll,clock gates,154.2
route,u_linepll,hold delay cells,137.9
route,u_linepll,multiplexers (AND-OR and mux2),3251.4
route,u_linepll,other logic,12337.9
route,u_linepll,repair buffers and inverters,1609.4
route,u_linepll,scan flops,13021.9
route,u_linepll,ties,152.4
route,u_mixer,arithmetic (XOR/XNOR),3657.8
route,u_mixer,clock gates,154.2
route,u_mixer,hold delay cells,123.4
route,u_mixer,multiplexers (AND-OR and mux2),3128.0
route,u_mixer,other logic,14818.2
route,u_mixer,repair buffers and inverters,1282.8
route,u_mixer,scan flops,13281.4
route,u_mixer,ties,130.6
route,u_regs,clock gates,1048.7
route,u_regs,hold delay cells,587.9
route,u_regs,multiplexers (AND-OR and mux2),10.9
route,u_regs,other logic,535.2
route,u_regs,repair buffers and inverters,2097.4
route,u_regs,scan flops,31438.1
route,u_resampler,arithmetic (XOR/XNOR),7214.1
route,u_resampler,clock gates,616.9
route,u_resampler,hold delay cells,1083.2
route,u_resampler,multiplexers (AND-OR and mux2),8037.8
route,u_resampler,other logic,23755.9
route,u_resampler,repair buffers and inverters,3211.5
route,u_resampler,scan flops,41283.0
route,u_resampler,ties,471.7
route,u_reset,hold delay cells,7.3
route,u_reset,other logic,18.1
route,u_reset,scan flops,63.5
route,u_sync,arithmetic (XOR/XNOR),479.0
route,u_sync,clock gates,61.7
route,u_sync,hold delay cells,203.2
route,u_sync,multiplexers (AND-OR and mux2),1139.4
route,u_sync,other logic,3496.3
route,u_sync,repair buffers and inverters,482.6
route,u_sync,scan flops,6921.9
route,u_sync,ties,29.0
route,u_vsb,arithmetic (XOR/XNOR),5864.1
route,u_vsb,clock gates,185.1
route,u_vsb,hold delay cells,812.9
route,u_vsb,multiplexers (AND-OR and mux2),9532.9
route,u_vsb,other logic,19014.9
route,u_vsb,repair buffers and inverters,3906.4
route,u_vsb,scan flops,32457.8
route,u_vsb,ties,116.1
synth,(ports),flops (before scan),7622.3
synth,(ports),multiplexers (AND-OR and mux2),3509.0
synth,(ports),other logic,3632.4
synth,(ports),synthesis buffers and inverters,482.6
synth,u_agc,arithmetic (XOR/XNOR),2482.1
synth,u_agc,clock gates,154.2
synth,u_agc,flops (before scan),6869.3
synth,u_agc,multiplexers (AND-OR and mux2),2768.8
synth,u_agc,other logic,10285.8
synth,u_agc,synthesis buffers and inverters,466.3
synth,u_audio,arithmetic (XOR/XNOR),6648.0
synth,u_audio,clock gates,555.2
synth,u_audio,flops (before scan),31866.3
synth,u_audio,multiplexers (AND-OR and mux2),5457.7
synth,u_audio,other logic,19954.8
synth,u_audio,synthesis buffers and inverters,829.2
synth,u_equalizer,arithmetic (XOR/XNOR),10349.3
synth,u_equalizer,clock gates,401.0
synth,u_equalizer,flops (before scan),44369.3
synth,u_equalizer,multiplexers (AND-OR and mux2),11180.3
synth,u_equalizer,other logic,35201.2
synth,u_equalizer,synthesis buffers and inverters,756.6
synth,u_equalizer,ties,14.5
synth,u_gcr,arithmetic (XOR/XNOR),1509.6
synth,u_gcr,clock gates,92.5
synth,u_gcr,flops (before scan),5490.4
synth,u_gcr,multiplexers (AND-OR and mux2),1328.1
synth,u_gcr,other logic,3253.2
synth,u_gcr,synthesis buffers and inverters,217.7
synth,u_linepll,arithmetic (XOR/XNOR),3207.9
synth,u_linepll,clock gates,154.2
synth,u_linepll,flops (before scan),10064.5
synth,u_linepll,multiplexers (AND-OR and mux2),3229.6
synth,u_linepll,other logic,12733.5
synth,u_linepll,synthesis buffers and inverters,1043.3
synth,u_mixer,arithmetic (XOR/XNOR),3657.8
synth,u_mixer,clock gates,154.2
synth,u_mixer,flops (before scan),10256.8
synth,u_mixer,multiplexers (AND-OR and mux2),3026.4
synth,u_mixer,other logic,15280.9
synth,u_mixer,synthesis buffers and inverters,591.5
synth,u_regs,clock gates,1048.7
synth,u_regs,flops (before scan),24251.3
synth,u_regs,multiplexers (AND-OR and mux2),10.9
synth,u_regs,other logic,584.2
synth,u_regs,synthesis buffers and inverters,16.3
synth,u_resampler,arithmetic (XOR/XNOR),7214.1
synth,u_resampler,clock gates,616.9
synth,u_resampler,flops (before scan),31860.9
synth,u_resampler,multiplexers (AND-OR and mux2),7990.6
synth,u_resampler,other logic,24416.4
synth,u_resampler,synthesis buffers and inverters,1074.1
synth,u_reset,flops (before scan),49.0
synth,u_reset,other logic,18.1
synth,u_sync,arithmetic (XOR/XNOR),479.0
synth,u_sync,clock gates,61.7
synth,u_sync,flops (before scan),5343.4
synth,u_sync,multiplexers (AND-OR and mux2),1139.4
synth,u_sync,other logic,3496.3
synth,u_sync,synthesis buffers and inverters,275.8
synth,u_vsb,arithmetic (XOR/XNOR),5806.1
synth,u_vsb,clock gates,185.1
synth,u_vsb,flops (before scan),25064.1
synth,u_vsb,multiplexers (AND-OR and mux2),9529.2
synth,u_vsb,other logic,19595.5
synth,u_vsb,synthesis buffers and inverters,1796.3
