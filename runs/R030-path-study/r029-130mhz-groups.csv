label,levels,unit,kind,paths,failing,worst_ns,depth_median,bufs_median,cell_ns_mean,wire_ns_mean,skew_ns_mean,worst_start,worst_end
atvd_channel.groute,own,u_vsb,reg-reg,4,0,0.196,32.5,2.0,6.763,0.030,0.091,u_vsb.g_tap[8].in_phase_q[3]$_DFFE_PN0P_/Q,u_vsb.accumulator[19]$_DFFE_PP_/D
atvd_channel.eco,own,-,in-reg,12,0,0.272,1.0,1.0,0.652,0.006,-,cfg_wdata[23],cfg_wdata_q[23]$_DFF_P_/D
atvd_channel.eco,own,u_vsb,reg-reg,1,0,0.282,32,3,6.705,0.029,0.100,u_vsb.g_tap[8].in_phase_q[6]$_DFFE_PN0P_/Q,u_vsb.accumulator[19]$_DFFE_PP_/D
flat,partition>partition,u_vsb,reg-reg,36,0,0.282,32.0,3.0,6.599,0.027,0.116,u_channel3/u_vsb.g_tap[8].in_phase_q[6]$_DFFE_PN0P_/Q,u_channel3/u_vsb.accumulator[19]$_DFFE_PP_/D
flat,partition>partition,u_linepll,reg-reg,20,0,0.366,35.0,3.0,6.631,0.021,0.020,u_channel0/u_linepll.factor_digit[3]$_DFFE_PP_/Q,u_channel0/u_linepll.rate_product[33]$_DFFE_PP_/D
flat,partition>partition,u_mixer,reg-reg,16,0,0.387,34.0,3.0,6.526,0.027,0.128,u_channel2/u_mixer.mq[1]$_DFFE_PP_/Q,u_channel2/u_mixer.integ[31]$_DFFE_PN0P_/D
flat,partition>partition,u_equalizer,reg-reg,20,0,0.402,30.0,4.0,6.566,0.031,0.097,u_channel0/u_equalizer.stage[3]$_DFF_PN0_/Q,u_channel0/u_equalizer.fir_product[2][23]$_DFF_P_/D
flat,partition>partition,u_agc,reg-reg,8,0,0.409,31.0,2.0,6.578,0.036,0.105,u_channel2/u_agc.v_sample[1]$_DFFE_PP_/Q,u_channel2/u_agc.product[24]$_DFFE_PP_/D
flat,partition>partition,u_resampler,reg-reg,8,0,0.423,30.0,2.5,6.606,0.027,0.041,u_channel3/u_resampler.t_issue[3]$_DFFE_PP_/Q,u_channel3/u_resampler.horner_product_a[28]$_DFFE_PP_/D
