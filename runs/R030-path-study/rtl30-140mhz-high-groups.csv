label,levels,unit,kind,paths,failing,worst_ns,depth_median,bufs_median,cell_ns_mean,wire_ns_mean,skew_ns_mean,worst_start,worst_end
atvd_channel.place,own,u_audio,reg-out,1,0,0.286,4,5,0.922,0.203,-,u_audio.aud_left[10]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.cts,own,u_audio,reg-out,16,0,0.136,0.0,1.0,0.997,0.041,-,u_audio.aud_left[10]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.cts,own,-,in-reg,22,0,0.228,1.0,1.0,0.637,0.007,-,gcr_rd_addr[9],gcr_rd_addr_q[9]$_DFF_P_/D
atvd_channel.cts,own,-,reg-out,17,0,0.243,0,1,0.942,0.084,-,gcr_rd_data[9]$_DFF_P_/Q,gcr_rd_data[9]
atvd_channel.cts,own,u_equalizer,reg-out,8,0,0.259,0.0,1.0,0.994,0.028,-,u_equalizer.luma_field$_DFFE_PP_/Q,vid_field
atvd_channel.groute,own,-,in-reg,61,0,0.218,1,1,0.639,0.004,-,cfg_wdata[27],cfg_wdata_q[27]$_DFF_P_/D
atvd_channel.groute,own,u_audio,reg-out,1,0,0.239,4,5,0.956,0.117,-,u_audio.aud_left[10]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.groute,own,u_vsb,reg-reg,3,0,0.278,27,4,6.164,0.032,0.089,u_vsb.weight_slot[0]$_DFFE_PP_/Q,u_vsb.accumulator[18]$_DFFE_PP_/D
atvd_channel.eco,own,-,in-reg,63,0,0.218,1,1,0.638,0.003,-,cfg_wdata[26],cfg_wdata_q[26]$_DFF_P_/D
atvd_channel.eco,own,u_resampler,in-reg,1,0,0.259,2,2,0.726,0.001,-,scan_in[0],u_resampler.g_entry[5].entry_q[0]$_DFF_P_/SCD
atvd_channel.eco,own,u_vsb,reg-reg,2,0,0.276,30.0,4.0,6.174,0.025,0.088,u_vsb.weight_slot[1]$_DFFE_PP_/Q,u_vsb.accumulator[24]$_DFFE_PP_/D
atvd_channel.eco,own,u_audio,reg-out,1,0,0.281,4,5,0.944,0.104,-,u_audio.aud_left[10]$_DFFE_PP_/Q,scan_out[1]
mapocho_atvd.place,own,u_io,reset,4,0,0.087,16.0,15.0,6.225,0.352,0.000,u_io_reset.stage_q[1]$_DFF_PN0_/Q,u_io.aud_valid_pin[3]$_DFF_PN0_/RESET_B
mapocho_atvd.cts,own,u_io,reset,4,4,-0.497,27.0,26.0,6.522,0.317,0.301,u_io_reset.stage_q[1]$_DFF_PN0_/Q,u_io.aud_valid_pin[3]$_DFF_PN0_/RESET_B
flat,partition>partition,u_vsb,reg-reg,40,0,0.276,29.0,4.0,6.086,0.025,0.101,u_channel2/u_vsb.weight_slot[1]$_DFFE_PP_/Q,u_channel2/u_vsb.accumulator[24]$_DFFE_PP_/D
flat,partition>partition,u_equalizer,reg-reg,36,0,0.371,28.0,5.0,6.005,0.031,0.112,u_channel1/u_equalizer.stage[3]$_DFF_PN0_/Q,u_channel1/u_equalizer.fir_product[0][23]$_DFF_P_/D
flat,partition>partition,u_resampler,reg-reg,4,0,0.417,30.0,5.0,6.045,0.026,0.086,u_channel2/u_resampler.horner_a[0]$_DFFE_PP_/Q,u_channel2/u_resampler.horner_product_a[28]$_DFFE_PP_/D
flat,partition>partition,u_audio,reg-reg,4,0,0.445,29.0,6.0,5.971,0.027,0.120,u_channel1/u_mixer.mix_valid$_DFF_PN0_/Q,u_channel1/u_audio.u_sine_rom.cosine[10]$_DFF_P_/D
flat,partition>partition,u_linepll,reg-reg,4,0,0.498,31.0,4.0,6.028,0.019,0.027,u_channel2/u_linepll.factor_digit[2]$_DFFE_PP_/Q,u_channel2/u_linepll.rate_product[33]$_DFFE_PP_/D
