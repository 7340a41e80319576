stage,unit,kind,um2
place,(port buffers),port buffers,3572.6
place,(port buffers),repair buffers and inverters,36.3
place,(ports),multiplexers (AND-OR and mux2),3654.2
place,(ports),other logic,3206.0
place,(ports),repair buffers and inverters,952.6
place,(ports),scan flops,9741.5
place,(ports),ties,123.4
place,(spares),spares,4967.8
place,u_agc,arithmetic (XOR/XNOR),2380.5
place,u_agc,clock gates,154.2
place,u_agc,multiplexers (AND-OR and mux2),2910.3
place,u_agc,other logic,9810.5
place,u_agc,repair buffers and inverters,872.7
place,u_agc,scan flops,8890.6
place,u_agc,ties,43.5
place,u_audio,arithmetic (XOR/XNOR),6328.6
place,u_audio,clock gates,555.2
place,u_audio,multiplexers (AND-OR and mux2),5875.0
place,u_audio,other logic,18748.2
place,u_audio,repair buffers and inverters,2505.7
place,u_audio,scan flops,41248.6
place,u_audio,synthesis buffers and inverters,7.3
place,u_audio,ties,333.8
place,u_equalizer,arithmetic (XOR/XNOR),10538.0
place,u_equalizer,clock gates,401.0
place,u_equalizer,multiplexers (AND-OR and mux2),11423.5
place,u_equalizer,other logic,34323.0
place,u_equalizer,repair buffers and inverters,3563.5
place,u_equalizer,scan flops,57523.7
place,u_equalizer,ties,791.1
place,u_gcr,arithmetic (XOR/XNOR),1422.5
place,u_gcr,clock gates,92.5
place,u_gcr,multiplexers (AND-OR and mux2),1086.8
place,u_gcr,other logic,5250.9
place,u_gcr,repair buffers and inverters,1121.3
place,u_gcr,scan flops,7843.7
place,u_gcr,ties,341.1
place,u_linepll,arithmetic (XOR/XNOR),4035.2
place,u_linepll,clock gates,154.2
place,u_linepll,multiplexers (AND-OR and mux2),3717.7
place,u_linepll,other logic,16514.7
place,u_linepll,repair buffers and inverters,1754.5
place,u_linepll,scan flops,16004.8
place,u_linepll,ties,166.9
place,u_mixer,arithmetic (XOR/XNOR),3599.8
place,u_mixer,clock gates,154.2
place,u_mixer,multiplexers (AND-OR and mux2),3236.9
place,u_mixer,other logic,14507.9
place,u_mixer,repair buffers and inverters,999.7
place,u_mixer,scan flops,13283.2
place,u_mixer,ties,130.6
place,u_regs,clock gates,1048.7
place,u_regs,multiplexers (AND-OR and mux2),10.9
place,u_regs,other logic,582.4
place,u_regs,repair buffers and inverters,1925.1
place,u_regs,scan flops,31436.3
place,u_resampler,arithmetic (XOR/XNOR),7504.4
place,u_resampler,clock gates,616.9
place,u_resampler,multiplexers (AND-OR and mux2),7293.9
place,u_resampler,other logic,25368.9
place,u_resampler,repair buffers and inverters,3093.6
place,u_resampler,scan flops,42172.1
place,u_resampler,ties,515.3
place,u_reset,other logic,20.0
place,u_reset,scan flops,63.5
place,u_sync,arithmetic (XOR/XNOR),406.4
place,u_sync,clock gates,61.7
place,u_sync,multiplexers (AND-OR and mux2),863.7
place,u_sync,other logic,3688.7
place,u_sync,repair buffers and inverters,439.1
place,u_sync,scan flops,6921.9
place,u_sync,ties,29.0
place,u_vsb,arithmetic (XOR/XNOR),5530.3
place,u_vsb,clock gates,185.1
place,u_vsb,multiplexers (AND-OR and mux2),9304.2
place,u_vsb,other logic,19742.5
place,u_vsb,repair buffers and inverters,3648.8
place,u_vsb,scan flops,34043.6
place,u_vsb,ties,145.2
route,(clock tree),clock tree,15313.5
route,(port buffers),port buffers,1819.8
route,(ports),hold delay cells,1663.8
route,(ports),multiplexers (AND-OR and mux2),3654.2
route,(ports),other logic,3224.2
route,(ports),repair buffers and inverters,1117.7
route,(ports),scan flops,9736.1
route,(ports),ties,123.4
route,(spares),spares,4967.8
route,(unread),antenna diodes,228.6
route,(unread),hold delay cells,21.8
route,u_agc,arithmetic (XOR/XNOR),2380.5
route,u_agc,clock gates,154.2
route,u_agc,hold delay cells,159.7
route,u_agc,multiplexers (AND-OR and mux2),2924.8
route,u_agc,other logic,9779.6
route,u_agc,repair buffers and inverters,934.4
route,u_agc,scan flops,8896.0
route,u_agc,ties,43.5
route,u_audio,arithmetic (XOR/XNOR),6328.6
route,u_audio,clock gates,555.2
route,u_audio,hold delay cells,1313.6
route,u_audio,multiplexers (AND-OR and mux2),5900.4
route,u_audio,other logic,18681.1
route,u_audio,repair buffers and inverters,2761.5
route,u_audio,scan flops,41246.8
route,u_audio,ties,333.8
route,u_equalizer,arithmetic (XOR/XNOR),10538.0
route,u_equalizer,clock gates,401.0
route,u_equalizer,hold delay cells,2358.7
route,u_equalizer,multiplexers (AND-OR and mux2),11439.8
route,u_equalizer,other logic,34235.9
route,u_equalizer,repair buffers and inverters,4113.2
route,u_equalizer,scan flops,57538.3
route,u_equalizer,ties,791.1
route,u_gcr,arithmetic (XOR/XNOR),1422.5
route,u_gcr,clock gates,92.5
route,u_gcr,hold delay cells,58.1
route,u_gcr,multiplexers (AND-OR and mux2),1085.0
route,u_gcr,other logic,5183.7
route,u_gcr,repair buffers and inverters,1179.4
route,u_gcr,scan flops,7907.2
route,u_gcr,ties,341.1
route,u_linepll,arithmetic (XOR/XNOR),4035.2
route,u_linepll,clock gates,154.2
route,u_linepll,hold delay cells,234.1
route,u_linepll,multiplexers (AND-OR and mux2),3686.9
route,u_linepll,other logic,16489.3
route,u_linepll,repair buffers and inverters,1807.1
route,u_linepll,scan flops,16008.5
route,u_linepll,ties,166.9
route,u_mixer,arithmetic (XOR/XNOR),3599.8
route,u_mixer,clock gates,154.2
route,u_mixer,hold delay cells,225.0
route,u_mixer,multiplexers (AND-OR and mux2),3247.8
route,u_mixer,other logic,14462.6
route,u_mixer,repair buffers and inverters,1103.2
route,u_mixer,scan flops,13301.4
route,u_mixer,ties,130.6
route,u_regs,clock gates,1048.7
route,u_regs,hold delay cells,355.6
route,u_regs,multiplexers (AND-OR and mux2),10.9
route,u_regs,other logic,558.8
route,u_regs,repair buffers and inverters,2151.9
route,u_regs,scan flops,31436.3
route,u_resampler,arithmetic (XOR/XNOR),7504.4
route,u_resampler,clock gates,616.9
route,u_resampler,hold delay cells,965.3
route,u_resampler,multiplexers (AND-OR and mux2),7301.1
route,u_resampler,other logic,25350.8
route,u_resampler,repair buffers and inverters,3583.4
route,u_resampler,scan flops,42213.8
route,u_resampler,ties,515.3
route,u_reset,hold delay cells,16.3
route,u_reset,other logic,18.1
route,u_reset,scan flops,63.5
route,u_sync,arithmetic (XOR/XNOR),406.4
route,u_sync,clock gates,61.7
route,u_sync,hold delay cells,188.7
route,u_sync,multiplexers (AND-OR and mux2),863.7
route,u_sync,other logic,3683.2
route,u_sync,repair buffers and inverters,450.0
route,u_sync,scan flops,6929.2
route,u_sync,ties,29.0
route,u_vsb,arithmetic (XOR/XNOR),5530.3
route,u_vsb,clock gates,185.1
route,u_vsb,hold delay cells,682.2
route,u_vsb,multiplexers (AND-OR and mux2),9315.1
route,u_vsb,other logic,19626.4
route,u_vsb,repair buffers and inverters,3955.4
route,u_vsb,scan flops,34049.0
route,u_vsb,ties,145.2
synth,(ports),flops (before scan),7622.3
synth,(ports),multiplexers (AND-OR and mux2),3643.3
synth,(ports),other logic,3285.9
synth,(ports),synthesis buffers and inverters,450.0
synth,u_agc,arithmetic (XOR/XNOR),2380.5
synth,u_agc,clock gates,154.2
synth,u_agc,flops (before scan),6863.9
synth,u_agc,multiplexers (AND-OR and mux2),2874.0
synth,u_agc,other logic,9901.2
synth,u_agc,synthesis buffers and inverters,551.6
synth,u_audio,arithmetic (XOR/XNOR),6328.6
synth,u_audio,clock gates,555.2
synth,u_audio,flops (before scan),31864.5
synth,u_audio,multiplexers (AND-OR and mux2),5831.5
synth,u_audio,other logic,19034.9
synth,u_audio,synthesis buffers and inverters,792.9
synth,u_equalizer,arithmetic (XOR/XNOR),10494.5
synth,u_equalizer,clock gates,401.0
synth,u_equalizer,flops (before scan),44396.6
synth,u_equalizer,multiplexers (AND-OR and mux2),11445.2
synth,u_equalizer,other logic,35418.9
synth,u_equalizer,synthesis buffers and inverters,727.6
synth,u_equalizer,ties,14.5
synth,u_gcr,arithmetic (XOR/XNOR),1451.5
synth,u_gcr,clock gates,92.5
synth,u_gcr,flops (before scan),6029.3
synth,u_gcr,multiplexers (AND-OR and mux2),1019.7
synth,u_gcr,other logic,5145.6
synth,u_gcr,synthesis buffers and inverters,206.8
synth,u_linepll,arithmetic (XOR/XNOR),4035.2
synth,u_linepll,clock gates,154.2
synth,u_linepll,flops (before scan),12350.6
synth,u_linepll,multiplexers (AND-OR and mux2),3554.4
synth,u_linepll,other logic,16783.2
synth,u_linepll,synthesis buffers and inverters,1188.4
synth,u_mixer,arithmetic (XOR/XNOR),3599.8
synth,u_mixer,clock gates,154.2
synth,u_mixer,flops (before scan),10264.1
synth,u_mixer,multiplexers (AND-OR and mux2),3171.6
synth,u_mixer,other logic,14774.7
synth,u_mixer,synthesis buffers and inverters,522.5
synth,u_regs,clock gates,1048.7
synth,u_regs,flops (before scan),24254.9
synth,u_regs,multiplexers (AND-OR and mux2),10.9
synth,u_regs,other logic,600.6
synth,u_regs,synthesis buffers and inverters,18.1
synth,u_resampler,arithmetic (XOR/XNOR),7504.4
synth,u_resampler,clock gates,616.9
synth,u_resampler,flops (before scan),32534.0
synth,u_resampler,multiplexers (AND-OR and mux2),7065.3
synth,u_resampler,other logic,26065.7
synth,u_resampler,synthesis buffers and inverters,1186.6
synth,u_reset,flops (before scan),49.0
synth,u_reset,other logic,18.1
synth,u_sync,arithmetic (XOR/XNOR),406.4
synth,u_sync,clock gates,61.7
synth,u_sync,flops (before scan),5347.0
synth,u_sync,multiplexers (AND-OR and mux2),863.7
synth,u_sync,other logic,3703.2
synth,u_sync,synthesis buffers and inverters,206.8
synth,u_vsb,arithmetic (XOR/XNOR),5530.3
synth,u_vsb,clock gates,185.1
synth,u_vsb,flops (before scan),26278.0
synth,u_vsb,multiplexers (AND-OR and mux2),9104.7
synth,u_vsb,other logic,20410.2
synth,u_vsb,synthesis buffers and inverters,1585.8
