stage,unit,kind,um2
place,(port buffers),port buffers,3661.5
place,(port buffers),repair buffers and inverters,23.6
place,(ports),multiplexers (AND-OR and mux2),3777.6
place,(ports),other logic,3138.9
place,(ports),repair buffers and inverters,753.0
place,(ports),scan flops,9736.1
place,(ports),synthesis buffers and inverters,45.4
place,(ports),ties,159.7
place,(spares),spares,4967.8
place,u_agc,arithmetic (XOR/XNOR),2249.9
place,u_agc,clock gates,154.2
place,u_agc,multiplexers (AND-OR and mux2),2982.9
place,u_agc,other logic,9868.5
place,u_agc,repair buffers and inverters,869.1
place,u_agc,scan flops,8894.2
place,u_agc,ties,50.8
place,u_audio,arithmetic (XOR/XNOR),5936.7
place,u_audio,clock gates,555.2
place,u_audio,multiplexers (AND-OR and mux2),5784.3
place,u_audio,other logic,19718.9
place,u_audio,repair buffers and inverters,2327.9
place,u_audio,scan flops,41259.5
place,u_audio,ties,377.4
place,u_equalizer,arithmetic (XOR/XNOR),10509.0
place,u_equalizer,clock gates,401.0
place,u_equalizer,multiplexers (AND-OR and mux2),11314.6
place,u_equalizer,other logic,35228.4
place,u_equalizer,repair buffers and inverters,3920.9
place,u_equalizer,scan flops,57525.6
place,u_equalizer,ties,791.1
place,u_gcr,arithmetic (XOR/XNOR),1117.7
place,u_gcr,clock gates,92.5
place,u_gcr,multiplexers (AND-OR and mux2),1253.8
place,u_gcr,other logic,4077.0
place,u_gcr,repair buffers and inverters,1110.4
place,u_gcr,scan flops,7112.4
place,u_gcr,ties,348.4
place,u_linepll,arithmetic (XOR/XNOR),2888.5
place,u_linepll,clock gates,154.2
place,u_linepll,multiplexers (AND-OR and mux2),2797.8
place,u_linepll,other logic,13528.2
place,u_linepll,repair buffers and inverters,1498.7
place,u_linepll,scan flops,13027.4
place,u_linepll,ties,145.2
place,u_mixer,arithmetic (XOR/XNOR),3628.8
place,u_mixer,clock gates,154.2
place,u_mixer,multiplexers (AND-OR and mux2),3084.5
place,u_mixer,other logic,14680.3
place,u_mixer,repair buffers and inverters,1123.1
place,u_mixer,scan flops,13288.7
place,u_mixer,ties,130.6
place,u_regs,clock gates,1048.7
place,u_regs,other logic,551.6
place,u_regs,repair buffers and inverters,1877.9
place,u_regs,scan flops,31436.3
place,u_resampler,arithmetic (XOR/XNOR),7417.3
place,u_resampler,clock gates,616.9
place,u_resampler,multiplexers (AND-OR and mux2),6891.1
place,u_resampler,other logic,24884.5
place,u_resampler,repair buffers and inverters,3099.0
place,u_resampler,scan flops,41290.3
place,u_resampler,ties,457.2
place,u_reset,other logic,18.1
place,u_reset,repair buffers and inverters,14.5
place,u_reset,scan flops,63.5
place,u_sync,arithmetic (XOR/XNOR),362.9
place,u_sync,clock gates,61.7
place,u_sync,multiplexers (AND-OR and mux2),881.8
place,u_sync,other logic,3676.0
place,u_sync,repair buffers and inverters,460.9
place,u_sync,scan flops,6921.9
place,u_sync,ties,36.3
place,u_vsb,arithmetic (XOR/XNOR),5559.3
place,u_vsb,clock gates,185.1
place,u_vsb,multiplexers (AND-OR and mux2),8984.9
place,u_vsb,other logic,20130.8
place,u_vsb,repair buffers and inverters,3775.8
place,u_vsb,scan flops,34047.2
place,u_vsb,ties,130.6
route,(clock tree),clock tree,14506.1
route,(port buffers),port buffers,2581.9
route,(port buffers),repair buffers and inverters,14.5
route,(ports),hold delay cells,1665.6
route,(ports),multiplexers (AND-OR and mux2),3777.6
route,(ports),other logic,3142.5
route,(ports),repair buffers and inverters,767.5
route,(ports),scan flops,9730.6
route,(ports),synthesis buffers and inverters,45.4
route,(ports),ties,159.7
route,(spares),spares,4967.8
route,(unread),antenna diodes,147.0
route,u_agc,arithmetic (XOR/XNOR),2249.9
route,u_agc,clock gates,154.2
route,u_agc,hold delay cells,101.6
route,u_agc,multiplexers (AND-OR and mux2),2982.9
route,u_agc,other logic,9857.6
route,u_agc,repair buffers and inverters,921.7
route,u_agc,scan flops,8896.0
route,u_agc,ties,50.8
route,u_audio,arithmetic (XOR/XNOR),5936.7
route,u_audio,clock gates,555.2
route,u_audio,hold delay cells,1016.1
route,u_audio,multiplexers (AND-OR and mux2),5784.3
route,u_audio,other logic,19653.6
route,u_audio,repair buffers and inverters,2474.8
route,u_audio,scan flops,41226.8
route,u_audio,ties,377.4
route,u_equalizer,arithmetic (XOR/XNOR),10509.0
route,u_equalizer,clock gates,401.0
route,u_equalizer,hold delay cells,1139.4
route,u_equalizer,multiplexers (AND-OR and mux2),11314.6
route,u_equalizer,other logic,34941.7
route,u_equalizer,repair buffers and inverters,4149.5
route,u_equalizer,scan flops,57509.2
route,u_equalizer,ties,791.1
route,u_gcr,arithmetic (XOR/XNOR),1117.7
route,u_gcr,clock gates,92.5
route,u_gcr,hold delay cells,174.2
route,u_gcr,multiplexers (AND-OR and mux2),1253.8
route,u_gcr,other logic,4153.2
route,u_gcr,repair buffers and inverters,1157.6
route,u_gcr,scan flops,7176.0
route,u_gcr,ties,348.4
route,u_linepll,arithmetic (XOR/XNOR),2888.5
route,u_linepll,clock gates,154.2
route,u_linepll,hold delay cells,232.2
route,u_linepll,multiplexers (AND-OR and mux2),2797.8
route,u_linepll,other logic,13488.2
route,u_linepll,repair buffers and inverters,1569.5
route,u_linepll,scan flops,13023.8
route,u_linepll,ties,145.2
route,u_mixer,arithmetic (XOR/XNOR),3628.8
route,u_mixer,clock gates,154.2
route,u_mixer,hold delay cells,159.7
route,u_mixer,multiplexers (AND-OR and mux2),3084.5
route,u_mixer,other logic,14616.8
route,u_mixer,repair buffers and inverters,1146.7
route,u_mixer,scan flops,13283.2
route,u_mixer,ties,130.6
route,u_regs,clock gates,1048.7
route,u_regs,hold delay cells,653.2
route,u_regs,other logic,551.6
route,u_regs,repair buffers and inverters,1932.3
route,u_regs,scan flops,31436.3
route,u_resampler,arithmetic (XOR/XNOR),7417.3
route,u_resampler,clock gates,616.9
route,u_resampler,hold delay cells,1431.6
route,u_resampler,multiplexers (AND-OR and mux2),6891.1
route,u_resampler,other logic,24806.5
route,u_resampler,repair buffers and inverters,3269.5
route,u_resampler,scan flops,41292.1
route,u_resampler,ties,457.2
route,u_reset,hold delay cells,29.0
route,u_reset,other logic,18.1
route,u_reset,repair buffers and inverters,14.5
route,u_reset,scan flops,63.5
route,u_sync,arithmetic (XOR/XNOR),362.9
route,u_sync,clock gates,61.7
route,u_sync,hold delay cells,152.4
route,u_sync,multiplexers (AND-OR and mux2),881.8
route,u_sync,other logic,3676.0
route,u_sync,repair buffers and inverters,482.6
route,u_sync,scan flops,6927.4
route,u_sync,ties,36.3
route,u_vsb,arithmetic (XOR/XNOR),5559.3
route,u_vsb,clock gates,185.1
route,u_vsb,hold delay cells,486.3
route,u_vsb,multiplexers (AND-OR and mux2),8984.9
route,u_vsb,other logic,20172.5
route,u_vsb,repair buffers and inverters,4011.6
route,u_vsb,scan flops,34045.4
route,u_vsb,ties,130.6
synth,(ports),flops (before scan),7622.3
synth,(ports),multiplexers (AND-OR and mux2),3777.6
synth,(ports),other logic,3133.5
synth,(ports),synthesis buffers and inverters,486.3
synth,u_agc,arithmetic (XOR/XNOR),2249.9
synth,u_agc,clock gates,154.2
synth,u_agc,flops (before scan),6862.1
synth,u_agc,multiplexers (AND-OR and mux2),2982.9
synth,u_agc,other logic,9906.6
synth,u_agc,synthesis buffers and inverters,582.4
synth,u_audio,arithmetic (XOR/XNOR),5936.7
synth,u_audio,clock gates,555.2
synth,u_audio,flops (before scan),31864.5
synth,u_audio,multiplexers (AND-OR and mux2),5784.3
synth,u_audio,other logic,19900.3
synth,u_audio,synthesis buffers and inverters,626.0
synth,u_equalizer,arithmetic (XOR/XNOR),10480.0
synth,u_equalizer,clock gates,401.0
synth,u_equalizer,flops (before scan),44403.8
synth,u_equalizer,multiplexers (AND-OR and mux2),11381.7
synth,u_equalizer,other logic,36081.2
synth,u_equalizer,synthesis buffers and inverters,880.0
synth,u_equalizer,ties,14.5
synth,u_gcr,arithmetic (XOR/XNOR),1146.7
synth,u_gcr,clock gates,92.5
synth,u_gcr,flops (before scan),5492.2
synth,u_gcr,multiplexers (AND-OR and mux2),1186.6
synth,u_gcr,other logic,3962.6
synth,u_gcr,synthesis buffers and inverters,205.0
synth,u_linepll,arithmetic (XOR/XNOR),2888.5
synth,u_linepll,clock gates,154.2
synth,u_linepll,flops (before scan),10055.4
synth,u_linepll,multiplexers (AND-OR and mux2),2797.8
synth,u_linepll,other logic,13660.6
synth,u_linepll,synthesis buffers and inverters,889.1
synth,u_mixer,arithmetic (XOR/XNOR),3628.8
synth,u_mixer,clock gates,154.2
synth,u_mixer,flops (before scan),10256.8
synth,u_mixer,multiplexers (AND-OR and mux2),3084.5
synth,u_mixer,other logic,14727.5
synth,u_mixer,synthesis buffers and inverters,578.8
synth,u_regs,clock gates,1048.7
synth,u_regs,flops (before scan),24251.3
synth,u_regs,other logic,598.8
synth,u_regs,synthesis buffers and inverters,16.3
synth,u_resampler,arithmetic (XOR/XNOR),7417.3
synth,u_resampler,clock gates,616.9
synth,u_resampler,flops (before scan),31848.2
synth,u_resampler,multiplexers (AND-OR and mux2),6891.1
synth,u_resampler,other logic,25073.2
synth,u_resampler,synthesis buffers and inverters,1023.3
synth,u_reset,flops (before scan),49.0
synth,u_reset,other logic,18.1
synth,u_sync,arithmetic (XOR/XNOR),362.9
synth,u_sync,clock gates,61.7
synth,u_sync,flops (before scan),5343.4
synth,u_sync,multiplexers (AND-OR and mux2),881.8
synth,u_sync,other logic,3694.1
synth,u_sync,synthesis buffers and inverters,208.7
synth,u_vsb,arithmetic (XOR/XNOR),5559.3
synth,u_vsb,clock gates,185.1
synth,u_vsb,flops (before scan),26272.5
synth,u_vsb,multiplexers (AND-OR and mux2),8984.9
synth,u_vsb,other logic,20428.3
synth,u_vsb,synthesis buffers and inverters,1527.7
