label,levels,unit,kind,paths,failing,worst_ns,depth_median,bufs_median,cell_ns_mean,wire_ns_mean,skew_ns_mean,worst_start,worst_end
atvd_channel.place,own,u_audio,reg-out,1,0,0.195,5,6,0.967,0.251,-,u_audio.aud_left[0]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.cts,own,u_audio,reg-out,30,1,-0.066,0.0,1.0,1.023,0.036,-,u_audio.aud_left[0]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.cts,own,-,reg-out,63,0,0.093,0,1,0.954,0.097,-,evt_sync_lost$_DFF_PN0_/Q,evt_sync_lost
atvd_channel.cts,own,u_equalizer,reg-out,9,0,0.103,0,1,0.998,0.034,-,u_equalizer.luma[5]$_DFFE_PP_/Q,vid_luma[5]
atvd_channel.cts,own,u_vsb,reg-reg,8,0,0.145,30.0,1.0,6.233,0.018,0.110,u_vsb.g_tap[8].in_phase_q[0]$_DFFE_PN0P_/Q,u_vsb.accumulator[21]$_DFFE_PP_/D
atvd_channel.cts,own,-,in-reg,19,0,0.252,1,1,0.649,0.012,-,gcr_rd_addr[4],gcr_rd_addr_q[4]$_DFF_P_/D
atvd_channel.groute,own,u_audio,reg-out,3,0,0.135,3,4,0.898,0.097,-,u_audio.aud_left[0]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.groute,own,-,in-reg,43,0,0.188,1,1,0.655,0.007,-,cfg_wdata[13],cfg_wdata_q[13]$_DFF_P_/D
atvd_channel.groute,own,-,reg-out,18,0,0.223,0.0,1.0,0.937,0.035,-,cfg_rdata[3]$_DFF_P_/Q,cfg_rdata[3]
atvd_channel.groute,own,u_vsb,reg-reg,2,0,0.263,29.5,3.0,6.133,0.028,0.147,u_vsb.weight_slot[1]$_DFFE_PP_/Q,u_vsb.accumulator[24]$_DFFE_PP_/D
atvd_channel.groute,own,u_equalizer,reg-reg,4,0,0.265,28.5,3.0,6.152,0.034,0.109,u_equalizer.stage[4]$_DFF_PN0_/Q,u_equalizer.fir_product[2][23]$_DFF_P_/D
atvd_channel.groute,own,u_equalizer,reg-out,1,0,0.269,0,1,0.934,0.028,-,u_equalizer.luma[0]$_DFFE_PP_/Q,vid_luma[0]
atvd_channel.eco,own,u_audio,reg-out,2,0,0.150,3.5,4.5,0.919,0.095,-,u_audio.aud_left[0]$_DFFE_PP_/Q,scan_out[1]
atvd_channel.eco,own,-,in-reg,42,0,0.208,1.0,1.0,0.653,0.006,-,cfg_wdata[13],cfg_wdata_q[13]$_DFF_P_/D
atvd_channel.eco,own,-,reg-out,14,0,0.244,0.0,1.0,0.942,0.034,-,cfg_rdata[3]$_DFF_P_/Q,cfg_rdata[3]
atvd_channel.eco,own,u_vsb,reg-reg,3,0,0.256,32,2,6.126,0.020,0.152,u_vsb.standard_sample$_DFFE_PN0P_/Q,u_vsb.accumulator[24]$_DFFE_PP_/D
atvd_channel.eco,own,u_equalizer,reg-reg,2,0,0.289,29.5,4.0,6.189,0.026,0.073,u_equalizer.stage[4]$_DFF_PN0_/Q,u_equalizer.fir_product[2][23]$_DFF_P_/D
atvd_channel.eco,own,u_audio,in-reg,1,0,0.297,3,3,0.588,0.016,-,scan_in[1],u_audio.pcorr_previous[21]$_DFF_PN0_/SCD
atvd_channel.eco,own,u_equalizer,reg-out,1,0,0.299,0,1,0.918,0.034,-,u_equalizer.luma[0]$_DFFE_PP_/Q,vid_luma[0]
mapocho_atvd.place,own,u_io,reg-out,2,2,-0.776,1.5,2.5,3.428,0.367,-,u_io.aud_valid_pin[2]$_DFF_PN0_/Q,aud2_valid
mapocho_atvd.place,own,u_io,reset,4,0,0.014,17.0,16.0,6.308,0.346,0.000,u_io_reset.stage_q[1]$_DFF_PN0_/Q,u_io.aud_valid_pin[3]$_DFF_PN0_/RESET_B
flat,partition>partition,u_vsb,reg-reg,40,0,0.255,31.5,2.0,6.059,0.020,0.155,u_channel3/u_vsb.standard_sample$_DFFE_PN0P_/Q,u_channel3/u_vsb.accumulator[24]$_DFFE_PP_/D
flat,partition>partition,u_equalizer,reg-reg,96,0,0.289,28.0,4.0,6.078,0.029,0.083,u_channel3/u_equalizer.stage[4]$_DFF_PN0_/Q,u_channel3/u_equalizer.fir_product[2][23]$_DFF_P_/D
flat,partition>partition,u_linepll,reg-reg,24,0,0.317,33.0,2.0,6.118,0.018,0.023,u_channel3/u_linepll.factor_digit[3]$_DFFE_PP_/Q,u_channel3/u_linepll.rate_product[33]$_DFFE_PP_/D
flat,partition>partition,u_agc,reg-reg,8,0,0.424,29.0,3.0,5.875,0.028,0.237,u_channel3/u_agc.v_sample[1]$_DFFE_PP_/Q,u_channel3/u_agc.product[24]$_DFFE_PP_/D
