stage,unit,kind,um2
place,(port buffers),port buffers,3683.2
place,(port buffers),repair buffers and inverters,25.4
place,(ports),multiplexers (AND-OR and mux2),3643.3
place,(ports),other logic,3235.1
place,(ports),repair buffers and inverters,974.3
place,(ports),scan flops,9754.2
place,(ports),synthesis buffers and inverters,45.4
place,(ports),ties,159.7
place,(spares),spares,4967.8
place,u_agc,arithmetic (XOR/XNOR),2264.4
place,u_agc,clock gates,154.2
place,u_agc,multiplexers (AND-OR and mux2),2623.6
place,u_agc,other logic,10309.4
place,u_agc,repair buffers and inverters,800.2
place,u_agc,scan flops,8890.6
place,u_agc,ties,58.1
place,u_audio,arithmetic (XOR/XNOR),6110.9
place,u_audio,clock gates,555.2
place,u_audio,multiplexers (AND-OR and mux2),5878.7
place,u_audio,other logic,19356.0
place,u_audio,repair buffers and inverters,2413.2
place,u_audio,scan flops,41255.8
place,u_audio,ties,362.9
place,u_equalizer,arithmetic (XOR/XNOR),10639.6
place,u_equalizer,clock gates,401.0
place,u_equalizer,multiplexers (AND-OR and mux2),11314.6
place,u_equalizer,other logic,34734.9
place,u_equalizer,repair buffers and inverters,3596.1
place,u_equalizer,scan flops,57516.5
place,u_equalizer,ties,754.8
place,u_gcr,arithmetic (XOR/XNOR),1233.8
place,u_gcr,clock gates,92.5
place,u_gcr,multiplexers (AND-OR and mux2),1348.1
place,u_gcr,other logic,3538.1
place,u_gcr,repair buffers and inverters,999.7
place,u_gcr,scan flops,7112.4
place,u_gcr,ties,326.6
place,u_linepll,arithmetic (XOR/XNOR),2903.0
place,u_linepll,clock gates,154.2
place,u_linepll,multiplexers (AND-OR and mux2),2805.1
place,u_linepll,other logic,13940.0
place,u_linepll,repair buffers and inverters,1368.1
place,u_linepll,scan flops,13021.9
place,u_linepll,ties,159.7
place,u_mixer,arithmetic (XOR/XNOR),3541.7
place,u_mixer,clock gates,154.2
place,u_mixer,multiplexers (AND-OR and mux2),3371.2
place,u_mixer,other logic,15233.7
place,u_mixer,repair buffers and inverters,985.2
place,u_mixer,scan flops,13277.8
place,u_mixer,ties,137.9
place,u_regs,clock gates,1048.7
place,u_regs,other logic,522.5
place,u_regs,repair buffers and inverters,1823.5
place,u_regs,scan flops,31434.5
place,u_resampler,arithmetic (XOR/XNOR),7054.4
place,u_resampler,clock gates,616.9
place,u_resampler,multiplexers (AND-OR and mux2),7250.3
place,u_resampler,other logic,24699.4
place,u_resampler,repair buffers and inverters,2982.9
place,u_resampler,scan flops,41281.2
place,u_resampler,ties,471.7
place,u_reset,other logic,18.1
place,u_reset,scan flops,63.5
place,u_reset,ties,7.3
place,u_sync,arithmetic (XOR/XNOR),420.9
place,u_sync,clock gates,61.7
place,u_sync,multiplexers (AND-OR and mux2),954.4
place,u_sync,other logic,3663.3
place,u_sync,repair buffers and inverters,484.4
place,u_sync,scan flops,6921.9
place,u_sync,ties,29.0
place,u_vsb,arithmetic (XOR/XNOR),5820.6
place,u_vsb,clock gates,185.1
place,u_vsb,multiplexers (AND-OR and mux2),9188.1
place,u_vsb,other logic,19689.9
place,u_vsb,repair buffers and inverters,3405.6
place,u_vsb,scan flops,34041.8
place,u_vsb,ties,123.4
route,(clock tree),clock tree,16015.7
route,(port buffers),port buffers,2070.2
route,(ports),hold delay cells,1447.9
route,(ports),multiplexers (AND-OR and mux2),3643.3
route,(ports),other logic,3246.0
route,(ports),repair buffers and inverters,1003.4
route,(ports),scan flops,9756.0
route,(ports),synthesis buffers and inverters,45.4
route,(ports),ties,159.7
route,(spares),spares,4967.8
route,(unread),antenna diodes,163.3
route,(unread),hold delay cells,7.3
route,u_agc,arithmetic (XOR/XNOR),2264.4
route,u_agc,clock gates,154.2
route,u_agc,hold delay cells,145.2
route,u_agc,multiplexers (AND-OR and mux2),2623.6
route,u_agc,other logic,10376.6
route,u_agc,repair buffers and inverters,892.7
route,u_agc,scan flops,8903.3
route,u_agc,ties,58.1
route,u_audio,arithmetic (XOR/XNOR),6110.9
route,u_audio,clock gates,555.2
route,u_audio,hold delay cells,1059.6
route,u_audio,multiplexers (AND-OR and mux2),5878.7
route,u_audio,other logic,19394.1
route,u_audio,repair buffers and inverters,2659.9
route,u_audio,scan flops,41230.4
route,u_audio,ties,362.9
route,u_equalizer,arithmetic (XOR/XNOR),10654.2
route,u_equalizer,clock gates,401.0
route,u_equalizer,hold delay cells,1313.6
route,u_equalizer,multiplexers (AND-OR and mux2),11300.1
route,u_equalizer,other logic,34890.9
route,u_equalizer,repair buffers and inverters,4414.4
route,u_equalizer,scan flops,57563.7
route,u_equalizer,ties,754.8
route,u_gcr,arithmetic (XOR/XNOR),1233.8
route,u_gcr,clock gates,92.5
route,u_gcr,hold delay cells,79.8
route,u_gcr,multiplexers (AND-OR and mux2),1348.1
route,u_gcr,other logic,3592.5
route,u_gcr,repair buffers and inverters,1141.3
route,u_gcr,scan flops,7154.2
route,u_gcr,ties,326.6
route,u_linepll,arithmetic (XOR/XNOR),2903.0
route,u_linepll,clock gates,154.2
route,u_linepll,hold delay cells,241.3
route,u_linepll,multiplexers (AND-OR and mux2),2805.1
route,u_linepll,other logic,13970.9
route,u_linepll,repair buffers and inverters,1460.6
route,u_linepll,scan flops,13034.6
route,u_linepll,ties,159.7
route,u_mixer,arithmetic (XOR/XNOR),3541.7
route,u_mixer,clock gates,154.2
route,u_mixer,hold delay cells,326.6
route,u_mixer,multiplexers (AND-OR and mux2),3371.2
route,u_mixer,other logic,15289.9
route,u_mixer,repair buffers and inverters,1048.7
route,u_mixer,scan flops,13306.8
route,u_mixer,ties,137.9
route,u_regs,clock gates,1048.7
route,u_regs,hold delay cells,537.1
route,u_regs,other logic,522.5
route,u_regs,repair buffers and inverters,1936.0
route,u_regs,scan flops,31438.1
route,u_resampler,arithmetic (XOR/XNOR),7054.4
route,u_resampler,clock gates,616.9
route,u_resampler,hold delay cells,1066.9
route,u_resampler,multiplexers (AND-OR and mux2),7250.3
route,u_resampler,other logic,24813.7
route,u_resampler,repair buffers and inverters,3438.3
route,u_resampler,scan flops,41313.9
route,u_resampler,ties,471.7
route,u_reset,hold delay cells,16.3
route,u_reset,other logic,18.1
route,u_reset,scan flops,63.5
route,u_reset,ties,7.3
route,u_sync,arithmetic (XOR/XNOR),420.9
route,u_sync,clock gates,61.7
route,u_sync,hold delay cells,116.1
route,u_sync,multiplexers (AND-OR and mux2),954.4
route,u_sync,other logic,3668.7
route,u_sync,repair buffers and inverters,497.1
route,u_sync,scan flops,6932.8
route,u_sync,ties,29.0
route,u_vsb,arithmetic (XOR/XNOR),5820.6
route,u_vsb,clock gates,185.1
route,u_vsb,hold delay cells,1328.1
route,u_vsb,multiplexers (AND-OR and mux2),9188.1
route,u_vsb,other logic,19780.6
route,u_vsb,repair buffers and inverters,3761.3
route,u_vsb,scan flops,34043.6
route,u_vsb,ties,123.4
synth,(ports),flops (before scan),7622.3
synth,(ports),multiplexers (AND-OR and mux2),3643.3
synth,(ports),other logic,3247.8
synth,(ports),synthesis buffers and inverters,466.3
synth,u_agc,arithmetic (XOR/XNOR),2264.4
synth,u_agc,clock gates,154.2
synth,u_agc,flops (before scan),6867.5
synth,u_agc,multiplexers (AND-OR and mux2),2601.8
synth,u_agc,other logic,10458.2
synth,u_agc,synthesis buffers and inverters,442.7
synth,u_audio,arithmetic (XOR/XNOR),6110.9
synth,u_audio,clock gates,555.2
synth,u_audio,flops (before scan),31864.5
synth,u_audio,multiplexers (AND-OR and mux2),5755.3
synth,u_audio,other logic,19758.8
synth,u_audio,synthesis buffers and inverters,789.3
synth,u_equalizer,arithmetic (XOR/XNOR),10581.6
synth,u_equalizer,clock gates,401.0
synth,u_equalizer,flops (before scan),44409.3
synth,u_equalizer,multiplexers (AND-OR and mux2),11278.3
synth,u_equalizer,other logic,35560.4
synth,u_equalizer,synthesis buffers and inverters,675.0
synth,u_equalizer,ties,14.5
synth,u_gcr,arithmetic (XOR/XNOR),1277.3
synth,u_gcr,clock gates,92.5
synth,u_gcr,flops (before scan),5492.2
synth,u_gcr,multiplexers (AND-OR and mux2),1326.3
synth,u_gcr,other logic,3545.3
synth,u_gcr,synthesis buffers and inverters,188.7
synth,u_linepll,arithmetic (XOR/XNOR),2903.0
synth,u_linepll,clock gates,154.2
synth,u_linepll,flops (before scan),10050.0
synth,u_linepll,multiplexers (AND-OR and mux2),2707.1
synth,u_linepll,other logic,14224.9
synth,u_linepll,synthesis buffers and inverters,1056.0
synth,u_mixer,arithmetic (XOR/XNOR),3541.7
synth,u_mixer,clock gates,154.2
synth,u_mixer,flops (before scan),10255.0
synth,u_mixer,multiplexers (AND-OR and mux2),3324.0
synth,u_mixer,other logic,15462.3
synth,u_mixer,synthesis buffers and inverters,765.7
synth,u_regs,clock gates,1048.7
synth,u_regs,flops (before scan),24251.3
synth,u_regs,other logic,553.4
synth,u_regs,synthesis buffers and inverters,23.6
synth,u_resampler,arithmetic (XOR/XNOR),7054.4
synth,u_resampler,clock gates,616.9
synth,u_resampler,flops (before scan),31846.3
synth,u_resampler,multiplexers (AND-OR and mux2),7145.1
synth,u_resampler,other logic,25096.8
synth,u_resampler,synthesis buffers and inverters,1293.7
synth,u_reset,flops (before scan),49.0
synth,u_reset,other logic,18.1
synth,u_sync,arithmetic (XOR/XNOR),420.9
synth,u_sync,clock gates,61.7
synth,u_sync,flops (before scan),5343.4
synth,u_sync,multiplexers (AND-OR and mux2),954.4
synth,u_sync,other logic,3712.3
synth,u_sync,synthesis buffers and inverters,210.5
synth,u_vsb,arithmetic (XOR/XNOR),5820.6
synth,u_vsb,clock gates,185.1
synth,u_vsb,flops (before scan),26270.7
synth,u_vsb,multiplexers (AND-OR and mux2),8803.5
synth,u_vsb,other logic,20693.2
synth,u_vsb,synthesis buffers and inverters,1464.2
