register,synth_bits,place_bits,route_bits
cfg_ack,1,1,1
cfg_addr_q,12,12,12
cfg_rdata,32,32,32
cfg_req_q,1,1,1
cfg_wdata_q,32,32,32
cfg_we_q,1,1,1
evt_gcr_done,1,1,1
evt_overflow,1,1,1
evt_sync_lost,1,1,1
gcr_done,1,1,1
gcr_lock_q,1,1,1
gcr_rd_addr_q,10,10,10
gcr_rd_data,32,32,32
gcr_rd_req_q,1,1,1
gcr_rd_valid,1,1,1
iq_data_q,24,24,24
iq_valid_q,1,1,1
u_agc.bp_sum,17,17,17
u_agc.clamp,16,16,16
u_agc.clamp_load_pending,1,1,1
u_agc.clamp_load_request,1,1,1
u_agc.clamp_shift,4,4,4
u_agc.gain,12,12,12
u_agc.gain_load_pending,1,1,1
u_agc.gain_load_request,1,1,1
u_agc.gain_shift,4,4,4
u_agc.hedge_known,1,1,1
u_agc.hedge_previous,1,1,1
u_agc.level_valid,1,1,1
u_agc.loop_enable,1,1,1
u_agc.pos,12,12,12
u_agc.product,15,15,15
u_agc.stage,3,3,3
u_agc.standard_sample,1,1,1
u_agc.sync_missing,1,1,1
u_agc.tip_sum,18,18,18
u_agc.tip_valid,1,1,1
u_agc.v_sample,12,12,12
u_agc.vquiet_known,1,1,1
u_agc.vquiet_previous,1,1,1
u_agc.y,12,12,12
u_agc.y_standard,1,1,1
u_agc.y_valid,1,1,1
u_audio.acc,32,32,32
u_audio.aud_left,16,16,16
u_audio.aud_right,16,16,16
u_audio.aud_valid,1,1,1
u_audio.cosine_hold,12,12,12
u_audio.count1,3,3,3
u_audio.count2,3,3,3
u_audio.d1_i,12,12,12
u_audio.d1_q,12,12,12
u_audio.d1_valid,1,1,1
u_audio.d2_i,12,12,12
u_audio.d2_q,12,12,12
u_audio.d2_valid,1,1,1
u_audio.diff_f,24,24,24
u_audio.emit_right,1,1,1
u_audio.lookup_sent,1,1,1
u_audio.mix_a,12,12,12
u_audio.mix_b,12,12,12
u_audio.mix_product,24,24,24
u_audio.mix_product_previous,24,24,24
u_audio.mpx,16,16,16
u_audio.multiplicand,27,27,27
u_audio.multiplier,12,12,12
u_audio.pcorr_previous,32,32,32
u_audio.pd,16,16,16
u_audio.pint,32,32,32
u_audio.pphase,32,32,32
u_audio.previous_i,12,12,12
u_audio.previous_q,12,12,12
u_audio.racc,11,11,11
u_audio.rate_count,5,5,5
u_audio.rate_state,4,4,4
u_audio.sample_i,12,12,12
u_audio.sample_q,12,12,12
u_audio.si,12,12,12
u_audio.sine_hold,12,12,12
u_audio.sphase,32,32,32
u_audio.sq,12,12,12
u_audio.stage,7,7,7
u_audio.sum1_i,15,15,15
u_audio.sum1_q,15,15,15
u_audio.sum2_i,15,15,15
u_audio.sum2_q,15,15,15
u_audio.sum_f,24,24,24
u_audio.u_sine_rom.cosine,12,12,12
u_audio.u_sine_rom.sine,12,12,12
u_equalizer.acc,28,28,28
u_equalizer.divide_count,4,4,4
u_equalizer.divide_rest,2,2,2
u_equalizer.divide_value,11,11,11
u_equalizer.echo_product,22,22,22
u_equalizer.fir_product[0],24,24,24
u_equalizer.fir_product[1],24,24,24
u_equalizer.fir_product[2],24,24,24
u_equalizer.fir_product[3],24,24,24
u_equalizer.flags[0],3,3,3
u_equalizer.flags[1],3,3,3
u_equalizer.g_echo_tap[0].a_q,30,30,30
u_equalizer.g_echo_tap[0].b_q,30,30,30
u_equalizer.g_echo_tap[1].a_q,30,30,30
u_equalizer.g_echo_tap[1].b_q,30,30,30
u_equalizer.g_echo_tap[2].a_q,30,30,30
u_equalizer.g_echo_tap[2].b_q,30,30,30
u_equalizer.g_echo_tap[3].a_q,30,30,30
u_equalizer.g_echo_tap[3].b_q,30,30,30
u_equalizer.g_level[1].g_node[0].g_sum.sum_q,26,26,26
u_equalizer.line_full,1,1,1
u_equalizer.luma,10,10,10
u_equalizer.luma_field,1,1,1
u_equalizer.luma_held,10,10,10
u_equalizer.luma_hsync,1,1,1
u_equalizer.luma_valid,1,1,1
u_equalizer.luma_vsync,1,1,1
u_equalizer.out_slot,2,2,2
u_equalizer.out_word,9,9,9
u_equalizer.pack0,10,10,10
u_equalizer.pack1,10,10,10
u_equalizer.read_id_d1,3,3,3
u_equalizer.read_id_d2,3,3,3
u_equalizer.read_last,1,1,1
u_equalizer.reload_data,30,30,30
u_equalizer.reload_delay,11,11,11
u_equalizer.reload_discard,1,1,1
u_equalizer.reload_inflight,1,1,1
u_equalizer.reload_state,2,2,2
u_equalizer.reload_tap,2,2,2
u_equalizer.reload_want,1,1,1
u_equalizer.shadow_slot,2,2,2
u_equalizer.shadow_word,9,9,9
u_equalizer.stage,8,8,8
u_equalizer.tap_delay[0],11,11,11
u_equalizer.tap_delay[1],11,11,11
u_equalizer.tap_delay[2],11,11,11
u_equalizer.tap_delay[3],11,11,11
u_equalizer.tap_discard,4,4,4
u_equalizer.tap_inflight,4,4,4
u_equalizer.tap_slot[0],2,2,2
u_equalizer.tap_slot[1],2,2,2
u_equalizer.tap_slot[2],2,2,2
u_equalizer.tap_slot[3],2,2,2
u_equalizer.tap_urgent,4,4,4
u_equalizer.tap_want,4,4,4
u_equalizer.tap_wanted[0],9,9,9
u_equalizer.tap_wanted[1],9,9,9
u_equalizer.tap_wanted[2],9,9,9
u_equalizer.tap_wanted[3],9,9,9
u_equalizer.u_delay_line.rdata_q,30,30,30
u_equalizer.u_delay_line.read_d1,1,1,1
u_equalizer.u_delay_line.rvalid_q,1,1,1
u_equalizer.write_now,1,1,1
u_equalizer.write_slot,2,2,2
u_equalizer.write_word,9,9,9
u_equalizer.x_line[0],12,12,12
u_equalizer.x_line[10],12,12,12
u_equalizer.x_line[11],12,12,12
u_equalizer.x_line[12],12,12,12
u_equalizer.x_line[13],12,12,12
u_equalizer.x_line[14],12,12,12
u_equalizer.x_line[15],12,12,12
u_equalizer.x_line[1],12,12,12
u_equalizer.x_line[2],12,12,12
u_equalizer.x_line[3],12,12,12
u_equalizer.x_line[4],12,12,12
u_equalizer.x_line[5],12,12,12
u_equalizer.x_line[6],12,12,12
u_equalizer.x_line[7],12,12,12
u_equalizer.x_line[8],12,12,12
u_equalizer.x_line[9],12,12,12
u_gcr.capture_first,1,1,1
u_gcr.capture_index,10,10,10
u_gcr.capture_negate,1,1,1
u_gcr.capture_r,12,12,12
u_gcr.capture_step,3,3,3
u_gcr.correlator_bank_step,2,2,2
u_gcr.correlator_served,2,2,2
u_gcr.correlator_step,2,2,2
u_gcr.field_index,3,3,3
u_gcr.finishing,1,1,1
u_gcr.g_bank[0].u_sram.rdata_q,32,32,32
u_gcr.g_bank[0].u_sram.read_d1,1,1,1
u_gcr.g_bank[1].u_sram.rdata_q,32,32,32
u_gcr.g_bank[1].u_sram.read_d1,1,1,1
u_gcr.gcr_done_event,1,1,1
u_gcr.refused_step,2,2,2
u_gcr.register_bank_step,2,2,2
u_gcr.state,2,2,2
u_gcr.sum_count,11,11,11
u_gcr.sum_read_step,2,2,2
u_linepll.acquired,1,1,1
u_linepll.acquiring,1,1,1
u_linepll.error,22,22,22
u_linepll.factor,12,12,12
u_linepll.factor_digit,6,6,6
u_linepll.factor_shift,3,3,3
u_linepll.integ,25,25,25
u_linepll.lc_edge,11,11,11
u_linepll.line_state_error,16,16,16
u_linepll.line_state_lc,11,11,11
u_linepll.rate_error,26,26,26
u_linepll.rate_product,37,37,37
u_linepll.residual,15,15,15
u_linepll.stage,5,5,5
u_linepll.standard_625,1,1,1
u_linepll.update_jump,1,1,1
u_linepll.update_lc_shift,11,11,11
u_linepll.update_mu_shift,24,24,24
u_linepll.update_ready,1,1,1
u_linepll.update_step,23,23,23
u_mixer.integ,32,32,32
u_mixer.loop_enabled,1,1,1
u_mixer.mi,12,12,12
u_mixer.mix_valid,1,1,1
u_mixer.mq,12,12,12
u_mixer.operand_a,12,12,12
u_mixer.operand_b,12,12,12
u_mixer.phase,32,32,32
u_mixer.product,24,24,24
u_mixer.product_previous,24,24,24
u_mixer.proportional_shift,5,5,5
u_mixer.sample_i,12,12,12
u_mixer.sample_q,12,12,12
u_mixer.stage,6,6,6
u_mixer.u_sine_rom.sine,12,12,12
u_regs.agc_clamp_load,1,1,1
u_regs.agc_gain_load,1,1,1
u_regs.g_coef[0].u_coef.value,12,12,12
u_regs.g_coef[10].u_coef.value,12,12,12
u_regs.g_coef[11].u_coef.value,12,12,12
u_regs.g_coef[12].u_coef.value,12,12,12
u_regs.g_coef[13].u_coef.value,12,12,12
u_regs.g_coef[14].u_coef.value,12,12,12
u_regs.g_coef[15].u_coef.value,12,12,12
u_regs.g_coef[1].u_coef.value,12,12,12
u_regs.g_coef[2].u_coef.value,12,12,12
u_regs.g_coef[3].u_coef.value,12,12,12
u_regs.g_coef[4].u_coef.value,12,12,12
u_regs.g_coef[5].u_coef.value,12,12,12
u_regs.g_coef[6].u_coef.value,12,12,12
u_regs.g_coef[7].u_coef.value,12,12,12
u_regs.g_coef[8].u_coef.value,12,12,12
u_regs.g_coef[9].u_coef.value,12,12,12
u_regs.g_echo[0].u_delay.value,11,11,11
u_regs.g_echo[0].u_gain.value,12,12,12
u_regs.g_echo[1].u_delay.value,11,11,11
u_regs.g_echo[1].u_gain.value,12,12,12
u_regs.g_echo[2].u_delay.value,11,11,11
u_regs.g_echo[2].u_gain.value,12,12,12
u_regs.g_echo[3].u_delay.value,11,11,11
u_regs.g_echo[3].u_gain.value,12,12,12
u_regs.gcr_arm,1,1,1
u_regs.standard,1,1,1
u_regs.status,4,4,4
u_regs.u_agc_clamp.value,16,16,16
u_regs.u_agc_ctrl.value,21,21,21
u_regs.u_audio_ctrl.value,16,16,16
u_regs.u_carrier_freq.value,32,32,32
u_regs.u_carrier_loop.value,11,11,11
u_regs.u_gcr_ctrl.value,14,14,14
u_regs.u_gcr_line.value,20,20,20
u_regs.u_line_loop.value,9,9,9
u_regs.u_pilot_freq.value,32,32,32
u_regs.u_sound_freq.value,32,32,32
u_resampler.busy,1,1,1
u_resampler.c1,13,13,13
u_resampler.edge_hfrac,10,10,10
u_resampler.edge_lc,11,11,11
u_resampler.edge_mu,11,11,11
u_resampler.edge_standard,1,1,1
u_resampler.edge_valid,1,1,1
u_resampler.farrow,7,7,7
u_resampler.fc_late,3,3,3
u_resampler.fc_sample,3,3,3
u_resampler.field_late,1,1,1
u_resampler.field_sample,1,1,1
u_resampler.fill,5,5,5
u_resampler.g_entry[0].entry_q,16,16,16
u_resampler.g_entry[10].entry_q,16,16,16
u_resampler.g_entry[11].entry_q,16,16,16
u_resampler.g_entry[12].entry_q,16,16,16
u_resampler.g_entry[13].entry_q,16,16,16
u_resampler.g_entry[14].entry_q,16,16,16
u_resampler.g_entry[15].entry_q,16,16,16
u_resampler.g_entry[1].entry_q,16,16,16
u_resampler.g_entry[2].entry_q,16,16,16
u_resampler.g_entry[3].entry_q,16,16,16
u_resampler.g_entry[4].entry_q,16,16,16
u_resampler.g_entry[5].entry_q,16,16,16
u_resampler.g_entry[6].entry_q,16,16,16
u_resampler.g_entry[7].entry_q,16,16,16
u_resampler.g_entry[8].entry_q,16,16,16
u_resampler.g_entry[9].entry_q,16,16,16
u_resampler.hfrac_hold,10,10,10
u_resampler.horner_a,17,17,17
u_resampler.horner_b,17,17,17
u_resampler.horner_product_a,17,17,17
u_resampler.horner_product_b,17,17,17
u_resampler.jump_due,1,1,1
u_resampler.lc,11,11,11
u_resampler.lc_issue,11,11,11
u_resampler.lc_late,11,11,11
u_resampler.line_late,10,10,10
u_resampler.line_sample,10,10,10
u_resampler.mu,24,24,24
u_resampler.overflow,1,1,1
u_resampler.read_pointer,4,4,4
u_resampler.record_known,1,1,1
u_resampler.record_last,14,14,14
u_resampler.record_queue[0],14,14,14
u_resampler.record_queue[1],14,14,14
u_resampler.record_read,1,1,1
u_resampler.record_write,1,1,1
u_resampler.slot,2,2,2
u_resampler.standard_sample,1,1,1
u_resampler.step,23,23,23
u_resampler.t_issue,12,12,12
u_resampler.t_late,12,12,12
u_resampler.update_mu_applied,14,14,14
u_resampler.update_taken,1,1,1
u_resampler.update_wait,2,2,2
u_resampler.vsync_issue,1,1,1
u_resampler.vsync_late,1,1,1
u_resampler.vsync_pending,1,1,1
u_resampler.w1_late,12,12,12
u_resampler.window[0],12,12,12
u_resampler.window[1],12,12,12
u_resampler.window[2],12,12,12
u_resampler.window[3],12,12,12
u_resampler.write_pointer,4,4,4
u_reset.stage_q,1,1,1
u_sync.fall_gap,13,13,13
u_sync.fc,3,3,3
u_sync.field,1,1,1
u_sync.gap,13,13,13
u_sync.hedge,1,1,1
u_sync.hedge_hold_flag,1,1,1
u_sync.hedge_valid,1,1,1
u_sync.line,10,10,10
u_sync.lost,1,1,1
u_sync.numerator_normal,12,12,12
u_sync.reciprocal_index,6,6,6
u_sync.run,12,12,12
u_sync.seen,1,1,1
u_sync.stage,4,4,4
u_sync.standard_hold,1,1,1
u_sync.sync_lost,1,1,1
u_sync.vhold,14,14,14
u_sync.vquiet,1,1,1
u_sync.vsync_hold_flag,1,1,1
u_sync.y_previous,12,12,12
u_vsb.accumulator,25,25,25
u_vsb.g_tap[0].in_phase_q,12,12,12
u_vsb.g_tap[0].quadrature_q,12,12,12
u_vsb.g_tap[10].in_phase_q,12,12,12
u_vsb.g_tap[10].quadrature_q,12,12,12
u_vsb.g_tap[11].in_phase_q,12,12,12
u_vsb.g_tap[11].quadrature_q,12,12,12
u_vsb.g_tap[12].in_phase_q,12,12,12
u_vsb.g_tap[12].quadrature_q,12,12,12
u_vsb.g_tap[13].in_phase_q,12,12,12
u_vsb.g_tap[13].quadrature_q,12,12,12
u_vsb.g_tap[14].in_phase_q,12,12,12
u_vsb.g_tap[14].quadrature_q,12,12,12
u_vsb.g_tap[15].in_phase_q,12,12,12
u_vsb.g_tap[15].quadrature_q,12,12,12
u_vsb.g_tap[16].in_phase_q,12,12,12
u_vsb.g_tap[16].quadrature_q,12,12,12
u_vsb.g_tap[1].in_phase_q,12,12,12
u_vsb.g_tap[1].quadrature_q,12,12,12
u_vsb.g_tap[2].in_phase_q,12,12,12
u_vsb.g_tap[2].quadrature_q,12,12,12
u_vsb.g_tap[3].in_phase_q,12,12,12
u_vsb.g_tap[3].quadrature_q,12,12,12
u_vsb.g_tap[4].in_phase_q,12,12,12
u_vsb.g_tap[4].quadrature_q,12,12,12
u_vsb.g_tap[5].in_phase_q,12,12,12
u_vsb.g_tap[5].quadrature_q,12,12,12
u_vsb.g_tap[6].in_phase_q,12,12,12
u_vsb.g_tap[6].quadrature_q,12,12,12
u_vsb.g_tap[7].in_phase_q,12,12,12
u_vsb.g_tap[7].quadrature_q,12,12,12
u_vsb.g_tap[8].in_phase_q,12,12,12
u_vsb.g_tap[8].quadrature_q,12,12,12
u_vsb.g_tap[9].in_phase_q,12,12,12
u_vsb.g_tap[9].quadrature_q,12,12,12
u_vsb.operand[0],13,13,13
u_vsb.operand[1],13,13,13
u_vsb.operand[2],13,13,13
u_vsb.operand[3],13,13,13
u_vsb.product_sum_q,25,25,25
u_vsb.stage,7,7,7
u_vsb.standard_output,1,1,1
u_vsb.standard_sample,1,1,1
u_vsb.v,12,12,12
u_vsb.v_standard,1,1,1
u_vsb.v_valid,1,1,1
u_vsb.weight_set,1,1,1
u_vsb.weight_slot,2,2,2
