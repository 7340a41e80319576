register,synth_bits,place_bits,route_bits
u_core_reset.stage_q,2,2,2
u_corr.accepted_q,1,1,1
u_corr.batch_q,5,5,5
u_corr.busy_q,1,1,1
u_corr.channel_q,2,2,2
u_corr.cycles_q,16,16,16
u_corr.data_q,32,32,32
u_corr.done_q,1,1,1
u_corr.end_slot_q,3,3,3
u_corr.g_lane[0].u_lane.sum_q,32,32,32
u_corr.g_lane[10].u_lane.sum_q,32,32,32
u_corr.g_lane[11].u_lane.sum_q,32,32,32
u_corr.g_lane[12].u_lane.sum_q,32,32,32
u_corr.g_lane[13].u_lane.sum_q,32,32,32
u_corr.g_lane[14].u_lane.sum_q,32,32,32
u_corr.g_lane[15].u_lane.sum_q,32,32,32
u_corr.g_lane[16].u_lane.sum_q,32,32,32
u_corr.g_lane[17].u_lane.sum_q,32,32,32
u_corr.g_lane[18].u_lane.sum_q,32,32,32
u_corr.g_lane[19].u_lane.sum_q,32,32,32
u_corr.g_lane[1].u_lane.sum_q,32,32,32
u_corr.g_lane[20].u_lane.sum_q,32,32,32
u_corr.g_lane[21].u_lane.sum_q,32,32,32
u_corr.g_lane[22].u_lane.sum_q,32,32,32
u_corr.g_lane[23].u_lane.sum_q,32,32,32
u_corr.g_lane[24].u_lane.sum_q,32,32,32
u_corr.g_lane[25].u_lane.sum_q,32,32,32
u_corr.g_lane[26].u_lane.sum_q,32,32,32
u_corr.g_lane[27].u_lane.sum_q,32,32,32
u_corr.g_lane[28].u_lane.sum_q,32,32,32
u_corr.g_lane[29].u_lane.sum_q,32,32,32
u_corr.g_lane[2].u_lane.sum_q,32,32,32
u_corr.g_lane[30].u_lane.sum_q,32,32,32
u_corr.g_lane[31].u_lane.sum_q,32,32,32
u_corr.g_lane[3].u_lane.sum_q,32,32,32
u_corr.g_lane[4].u_lane.sum_q,32,32,32
u_corr.g_lane[5].u_lane.sum_q,32,32,32
u_corr.g_lane[6].u_lane.sum_q,32,32,32
u_corr.g_lane[7].u_lane.sum_q,32,32,32
u_corr.g_lane[8].u_lane.sum_q,32,32,32
u_corr.g_lane[9].u_lane.sum_q,32,32,32
u_corr.gcr_lock_q,4,4,4
u_corr.gcr_rd_addr_q,10,10,10
u_corr.gcr_rd_req_q,4,4,4
u_corr.guard_q,10,10,10
u_corr.index_q,12,12,12
u_corr.negate_q,1,1,1
u_corr.pipe_ref_q,6,6,6
u_corr.pipe_valid_q,6,6,6
u_corr.ref_window_q,32,32,32
u_corr.refused_q,1,1,1
u_corr.sram_addr_q,9,9,9
u_corr.sram_read_q,2,2,2
u_corr.sram_wdata_q,32,32,32
u_corr.sram_write_q,2,2,2
u_corr.state_q,3,3,3
u_corr.track_lag_q,10,10,10
u_corr.track_q,1,1,1
u_corr.u_peaks.arrive_lag_q,10,10,10
u_corr.u_peaks.candidate_q,1,1,1
u_corr.u_peaks.count_q,4,4,4
u_corr.u_peaks.current_lag_q,10,10,10
u_corr.u_peaks.current_negative_q,1,1,1
u_corr.u_peaks.current_q,32,32,32
u_corr.u_peaks.current_real_q,1,1,1
u_corr.u_peaks.higher_q,8,8,8
u_corr.u_peaks.lag_q,80,80,80
u_corr.u_peaks.magnitude_q,256,256,256
u_corr.u_peaks.negative_q,8,8,8
u_corr.u_peaks.next_lag_q,10,10,10
u_corr.u_peaks.next_negative_q,1,1,1
u_corr.u_peaks.next_q,32,32,32
u_corr.u_peaks.next_real_q,1,1,1
u_corr.u_peaks.previous_q,32,32,32
u_corr.u_peaks.step_q,1,1,1
u_corr.u_peaks.strongest_lag_q,10,10,10
u_corr.u_peaks.strongest_magnitude_q,32,32,32
u_corr.u_peaks.track_lag_q,10,10,10
u_corr.u_peaks.track_magnitude_q,32,32,32
u_corr.u_peaks.track_valid_q,1,1,1
u_corr.u_peaks.valid_q,8,8,8
u_corr.u_profile0.rdata_q,32,32,32
u_corr.u_profile0.read_d1,1,1,1
u_corr.u_profile0.rvalid_q,1,1,1
u_corr.u_profile1.rdata_q,32,32,32
u_corr.u_profile1.read_d1,1,1,1
u_corr.u_profile1.rvalid_q,1,1,1
u_corr.u_reference.g_word[0].word_q,32,32,32
u_corr.u_reference.g_word[10].word_q,32,32,32
u_corr.u_reference.g_word[11].word_q,32,32,32
u_corr.u_reference.g_word[12].word_q,32,32,32
u_corr.u_reference.g_word[13].word_q,32,32,32
u_corr.u_reference.g_word[14].word_q,32,32,32
u_corr.u_reference.g_word[15].word_q,32,32,32
u_corr.u_reference.g_word[16].word_q,32,32,32
u_corr.u_reference.g_word[17].word_q,32,32,32
u_corr.u_reference.g_word[18].word_q,32,32,32
u_corr.u_reference.g_word[19].word_q,32,32,32
u_corr.u_reference.g_word[1].word_q,32,32,32
u_corr.u_reference.g_word[20].word_q,32,32,32
u_corr.u_reference.g_word[21].word_q,32,32,32
u_corr.u_reference.g_word[22].word_q,32,32,32
u_corr.u_reference.g_word[23].word_q,32,32,32
u_corr.u_reference.g_word[24].word_q,32,32,32
u_corr.u_reference.g_word[25].word_q,32,32,32
u_corr.u_reference.g_word[26].word_q,32,32,32
u_corr.u_reference.g_word[27].word_q,32,32,32
u_corr.u_reference.g_word[28].word_q,32,32,32
u_corr.u_reference.g_word[29].word_q,32,32,32
u_corr.u_reference.g_word[2].word_q,32,32,32
u_corr.u_reference.g_word[30].word_q,32,32,32
u_corr.u_reference.g_word[31].word_q,32,32,32
u_corr.u_reference.g_word[3].word_q,32,32,32
u_corr.u_reference.g_word[4].word_q,32,32,32
u_corr.u_reference.g_word[5].word_q,32,32,32
u_corr.u_reference.g_word[6].word_q,32,32,32
u_corr.u_reference.g_word[7].word_q,32,32,32
u_corr.u_reference.g_word[8].word_q,32,32,32
u_corr.u_reference.g_word[9].word_q,32,32,32
u_corr.valid_window_q,33,33,33
u_corr.win_ack_q,1,1,1
u_corr.win_rdata_q,32,32,32
u_corr.win_state_q,2,2,2
u_corr.word_pointer_q,5,5,5
u_corr.word_q,31,31,31
u_corr.x_copy_q,128,128,128
u_io.aud_left_pin,64,64,64
u_io.aud_right_pin,64,64,64
u_io.aud_valid_pin,4,4,4
u_io.iq_data,96,96,96
u_io.iq_valid,4,4,4
u_io.vid_field_pin,4,4,4
u_io.vid_hsync_pin,4,4,4
u_io.vid_luma_pin,40,40,40
u_io.vid_valid_pin,4,4,4
u_io.vid_vsync_pin,4,4,4
u_io_reset.stage_q,1,1,1
u_irq.corr_done_mask_q,1,1,1
u_irq.corr_done_q,1,1,1
u_irq.corr_refused_mask_q,1,1,1
u_irq.corr_refused_q,1,1,1
u_irq.gcr_done_mask_q,4,4,4
u_irq.gcr_done_q,4,4,4
u_irq.irq_q,1,1,1
u_irq.overflow_mask_q,4,4,4
u_irq.overflow_q,4,4,4
u_irq.sync_lost_mask_q,4,4,4
u_irq.sync_lost_q,4,4,4
u_irq.u_irq_sync.meta_q,1,1,1
u_irq.u_irq_sync.sync_q,1,1,1
u_reg_reset.stage_q,2,2,2
u_regbus.bus_ack_q,1,1,1
u_regbus.bus_rdata_q,32,32,32
u_regbus.cfg_channel_q,2,2,2
u_regbus.cfg_req_q,4,4,4
u_regbus.corr_channel_q,2,2,2
u_regbus.corr_start_q,1,1,1
u_regbus.peak_guard_q,10,10,10
u_regbus.state_q,2,2,2
u_regbus.status_done_q,1,1,1
u_regbus.status_reference_q,1,1,1
u_regbus.status_refused_q,1,1,1
u_regbus.status_window_q,1,1,1
u_regbus.win_req_q,1,1,1
u_regport.abandoned_q,1,1,1
u_regport.acknowledge_q,1,1,1
u_regport.active_q,1,1,1
u_regport.armed_q,1,1,1
u_regport.bus_addr_q,16,16,16
u_regport.bus_req_q,1,1,1
u_regport.bus_wdata_q,32,32,32
u_regport.bus_we_q,1,1,1
u_regport.core_rdata_q,32,32,32
u_regport.core_state_q,2,2,2
u_regport.hold_addr_q,16,16,16
u_regport.hold_wdata_q,32,32,32
u_regport.hold_we_q,1,1,1
u_regport.port_state_q,2,2,2
u_regport.reg_ack_q,1,1,1
u_regport.reg_rdata_q,32,32,32
u_regport.request_q,1,1,1
u_regport.u_ack_sync.meta_q,1,1,1
u_regport.u_ack_sync.sync_q,1,1,1
u_regport.u_request_sync.meta_q,1,1,1
u_regport.u_request_sync.sync_q,1,1,1
u_top_reset.stage_q,1,1,1
