// One demodulator channel, hardened once and placed four times.
module atvd_channel #(
  parameter int DENSE_TAPS = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // channelizer stream
  input  logic [23:0] iq_data,
  input  logic        iq_valid,

  // video stream
  output logic [9:0]  vid_luma,
  output logic        vid_hsync,
  output logic        vid_vsync,
  output logic        vid_field,
  output logic        vid_valid,

  // audio stream
  output logic [15:0] aud_left,
  output logic [15:0] aud_right,
  output logic        aud_valid,

  // register bus
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // correlator read port
  input  logic        gcr_lock,
  input  logic        gcr_rd_req,
  input  logic [9:0]  gcr_rd_addr,
  output logic [31:0] gcr_rd_data,
  output logic        gcr_rd_valid,
  output logic        gcr_done,

  // events
  output logic        evt_gcr_done,
  output logic        evt_overflow,
  output logic        evt_sync_lost,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in is wired to the chains by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // reset, retimed by one register so that the partition leaves reset on the
  // same edge as the top
  logic rst_n;

  reset_sync #(.STAGES(1)) u_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // input port registers
  logic        iq_valid_q;
  logic [23:0] iq_data_q;
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        gcr_lock_q;
  logic        gcr_rd_req_q;
  logic [9:0]  gcr_rd_addr_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid_q   <= 1'b0;
      cfg_req_q    <= 1'b0;
      gcr_lock_q   <= 1'b0;
      gcr_rd_req_q <= 1'b0;
    end else begin
      iq_valid_q   <= iq_valid;
      cfg_req_q    <= cfg_req;
      gcr_lock_q   <= gcr_lock;
      gcr_rd_req_q <= gcr_rd_req;
    end
  end

  always_ff @(posedge clk_core) begin
    iq_data_q     <= iq_data;
    cfg_we_q      <= cfg_we;
    cfg_addr_q    <= cfg_addr;
    cfg_wdata_q   <= cfg_wdata;
    gcr_rd_addr_q <= gcr_rd_addr;
  end

  // configuration and status
  logic                        standard;
  logic [31:0]                 carrier_freq;
  logic [4:0]                  carrier_kp;
  logic [4:0]                  carrier_ki;
  logic                        carrier_loop_en;
  logic [11:0]                 agc_gain;
  logic [3:0]                  agc_gain_shift;
  logic [3:0]                  agc_clamp_shift;
  logic                        agc_loop_en;
  logic [15:0]                 agc_clamp;
  logic                        agc_gain_load;
  logic                        agc_clamp_load;
  logic [3:0]                  line_kp;
  logic [3:0]                  line_ki;
  logic                        line_loop_en;
  logic [31:0]                 sound_freq;
  logic [31:0]                 pilot_freq;
  logic [4:0]                  fm_shift;
  logic [4:0]                  pilot_kp;
  logic [4:0]                  pilot_ki;
  logic                        pilot_loop_en;
  logic                        gcr_arm;
  logic [2:0]                  gcr_fields;
  logic [7:0]                  gcr_pattern;
  logic [2:0]                  gcr_start;
  logic [9:0]                  gcr_line;
  logic [9:0]                  gcr_offset;
  logic [3:0][10:0]            echo_delay;
  logic [3:0][11:0]            echo_gain;
  logic [DENSE_TAPS-1:0][11:0] eq_coef;
  logic [2:0]                  ch_state_fc;
  logic                        ch_state_field;
  logic [9:0]                  ch_state_line;
  logic [11:0]                 agc_state_gain;
  logic signed [15:0]          agc_state_clamp;
  logic [15:0]                 line_state_error;
  logic [10:0]                 line_state_lc;
  logic                        gcr_done_state;
  logic                        gcr_armed;
  logic                        gcr_capturing;
  logic [2:0]                  gcr_field_index;
  logic                        gcr_done_event;
  logic                        overflow;
  logic                        sync_lost;
  logic                        sum_read;
  logic [9:0]                  sum_read_index;
  logic                        sum_read_valid;
  logic                        sum_read_refused;
  logic [31:0]                 sum_read_data;
  logic                        cfg_ack_d;
  logic [31:0]                 cfg_rdata_d;

  ch_regs #(.DENSE_TAPS(DENSE_TAPS)) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req_q),
    .cfg_we           (cfg_we_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_ack          (cfg_ack_d),
    .cfg_rdata        (cfg_rdata_d),
    .standard         (standard),
    .carrier_freq     (carrier_freq),
    .carrier_kp       (carrier_kp),
    .carrier_ki       (carrier_ki),
    .carrier_loop_en  (carrier_loop_en),
    .agc_gain         (agc_gain),
    .agc_gain_shift   (agc_gain_shift),
    .agc_clamp_shift  (agc_clamp_shift),
    .agc_loop_en      (agc_loop_en),
    .agc_clamp        (agc_clamp),
    .agc_gain_load    (agc_gain_load),
    .agc_clamp_load   (agc_clamp_load),
    .line_kp          (line_kp),
    .line_ki          (line_ki),
    .line_loop_en     (line_loop_en),
    .sound_freq       (sound_freq),
    .pilot_freq       (pilot_freq),
    .fm_shift         (fm_shift),
    .pilot_kp         (pilot_kp),
    .pilot_ki         (pilot_ki),
    .pilot_loop_en    (pilot_loop_en),
    .gcr_arm          (gcr_arm),
    .gcr_fields       (gcr_fields),
    .gcr_pattern      (gcr_pattern),
    .gcr_start        (gcr_start),
    .gcr_line         (gcr_line),
    .gcr_offset       (gcr_offset),
    .echo_delay       (echo_delay),
    .echo_gain        (echo_gain),
    .eq_coef          (eq_coef),
    .ch_state_fc      (ch_state_fc),
    .ch_state_field   (ch_state_field),
    .ch_state_line    (ch_state_line),
    .agc_state_gain   (agc_state_gain),
    .agc_state_clamp  (agc_state_clamp),
    .line_state_error (line_state_error),
    .line_state_lc    (line_state_lc),
    .gcr_done         (gcr_done_state),
    .gcr_armed        (gcr_armed),
    .gcr_capturing    (gcr_capturing),
    .gcr_field_index  (gcr_field_index),
    .overflow         (overflow),
    .sync_lost        (sync_lost),
    .gcr_lock         (gcr_lock_q),
    .sum_read         (sum_read),
    .sum_read_index   (sum_read_index),
    .sum_read_valid   (sum_read_valid),
    .sum_read_refused (sum_read_refused),
    .sum_read_data    (sum_read_data)
  );

  // mixer and audio
  logic               mix_valid;
  logic signed [11:0] mi;
  logic signed [11:0] mq;

  ch_mixer u_mixer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .iq_valid        (iq_valid_q),
    .iq_data         (iq_data_q),
    .carrier_freq    (carrier_freq),
    .carrier_kp      (carrier_kp),
    .carrier_ki      (carrier_ki),
    .carrier_loop_en (carrier_loop_en),
    .mix_valid       (mix_valid),
    .mi              (mi),
    .mq              (mq)
  );

  // The audio ports come straight from the sound unit's output registers.
  ch_audio u_audio (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mix_valid     (mix_valid),
    .mi            (mi),
    .mq            (mq),
    .sound_freq    (sound_freq),
    .pilot_freq    (pilot_freq),
    .fm_shift      (fm_shift),
    .pilot_kp      (pilot_kp),
    .pilot_ki      (pilot_ki),
    .pilot_loop_en (pilot_loop_en),
    .aud_valid     (aud_valid),
    .aud_left      (aud_left),
    .aud_right     (aud_right)
  );

  // video front end
  logic               v_valid;
  logic signed [11:0] v;
  logic               v_standard;
  logic               y_valid;
  logic [11:0]        y;
  logic               y_standard;
  logic               hedge_valid;
  logic               hedge;
  logic               vquiet;
  logic               sample_valid;
  logic [11:0]        sample_y;
  logic               sample_hedge;
  logic [9:0]         sample_hfrac;
  logic               sample_vsync;
  logic               sample_field;
  logic [2:0]         sample_fc;
  logic [9:0]         sample_line;
  logic               sample_standard;
  logic               edge_valid;
  logic [10:0]        edge_lc;
  logic [10:0]        edge_mu;
  logic [9:0]         edge_hfrac;
  logic               edge_standard;
  logic               update_ready;
  logic               update_jump;
  logic signed [10:0] update_lc_shift;
  logic signed [23:0] update_mu_shift;
  logic [22:0]        update_step;
  logic               update_taken;
  logic signed [13:0] update_mu_applied;
  logic               r_valid;
  logic [11:0]        r;
  logic [10:0]        r_lc;
  logic               r_hsync;
  logic               r_vsync;
  logic               r_field;
  logic [2:0]         r_fc;
  logic [9:0]         r_line;

  ch_vsb u_vsb (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mi         (mi),
    .mq         (mq),
    .standard   (standard),
    .v_valid    (v_valid),
    .v          (v),
    .v_standard (v_standard)
  );

  ch_agc u_agc (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .v_valid         (v_valid),
    .v               (v),
    .v_standard      (v_standard),
    .hedge_valid     (hedge_valid),
    .hedge           (hedge),
    .vquiet          (vquiet),
    .sync_lost       (sync_lost),
    .agc_gain_load   (agc_gain_load),
    .agc_clamp_load  (agc_clamp_load),
    .agc_gain        (agc_gain),
    .agc_gain_shift  (agc_gain_shift),
    .agc_clamp_shift (agc_clamp_shift),
    .agc_loop_en     (agc_loop_en),
    .agc_clamp       (agc_clamp),
    .y_valid         (y_valid),
    .y               (y),
    .y_standard      (y_standard),
    .agc_state_gain  (agc_state_gain),
    .agc_state_clamp (agc_state_clamp)
  );

  ch_sync u_sync (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .y_valid         (y_valid),
    .y               (y),
    .y_standard      (y_standard),
    .hedge_valid     (hedge_valid),
    .hedge           (hedge),
    .vquiet          (vquiet),
    .sample_valid    (sample_valid),
    .sample_y        (sample_y),
    .sample_hedge    (sample_hedge),
    .sample_hfrac    (sample_hfrac),
    .sample_vsync    (sample_vsync),
    .sample_field    (sample_field),
    .sample_fc       (sample_fc),
    .sample_line     (sample_line),
    .sample_standard (sample_standard),
    .ch_state_fc     (ch_state_fc),
    .ch_state_field  (ch_state_field),
    .ch_state_line   (ch_state_line),
    .sync_lost       (sync_lost)
  );

  ch_linepll u_linepll (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .edge_lc          (edge_lc),
    .edge_mu          (edge_mu),
    .edge_hfrac       (edge_hfrac),
    .edge_standard    (edge_standard),
    .line_kp          (line_kp),
    .line_ki          (line_ki),
    .update_taken     (update_taken),
    .update_mu_applied (update_mu_applied),
    .update_ready     (update_ready),
    .update_jump      (update_jump),
    .update_lc_shift  (update_lc_shift),
    .update_mu_shift  (update_mu_shift),
    .update_step      (update_step),
    .line_state_error (line_state_error),
    .line_state_lc    (line_state_lc)
  );

  ch_resampler u_resampler (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_y        (sample_y),
    .sample_hedge    (sample_hedge),
    .sample_hfrac    (sample_hfrac),
    .sample_vsync    (sample_vsync),
    .sample_field    (sample_field),
    .sample_fc       (sample_fc),
    .sample_line     (sample_line),
    .sample_standard (sample_standard),
    .line_loop_en    (line_loop_en),
    .edge_valid      (edge_valid),
    .edge_lc         (edge_lc),
    .edge_mu         (edge_mu),
    .edge_hfrac      (edge_hfrac),
    .edge_standard   (edge_standard),
    .update_ready    (update_ready),
    .update_jump     (update_jump),
    .update_lc_shift (update_lc_shift),
    .update_mu_shift (update_mu_shift),
    .update_step     (update_step),
    .update_taken    (update_taken),
    .update_mu_applied (update_mu_applied),
    .r_valid         (r_valid),
    .r               (r),
    .r_lc            (r_lc),
    .r_hsync         (r_hsync),
    .r_vsync         (r_vsync),
    .r_field         (r_field),
    .r_fc            (r_fc),
    .r_line          (r_line),
    .overflow        (overflow)
  );

  // equalizer, whose output registers drive the video ports
  ch_equalizer #(.DENSE_TAPS(DENSE_TAPS)) u_equalizer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .r_valid    (r_valid),
    .r          (r),
    .r_hsync    (r_hsync),
    .r_vsync    (r_vsync),
    .r_field    (r_field),
    .eq_coef    (eq_coef),
    .echo_delay (echo_delay),
    .echo_gain  (echo_gain),
    .luma_valid (vid_valid),
    .luma       (vid_luma),
    .luma_hsync (vid_hsync),
    .luma_vsync (vid_vsync),
    .luma_field (vid_field)
  );

  // GCR capture
  logic        gcr_rd_valid_d;
  logic [31:0] gcr_rd_data_d;

  ch_gcr u_gcr (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .r_valid          (r_valid),
    .r                (r),
    .r_lc             (r_lc),
    .r_vsync          (r_vsync),
    .r_fc             (r_fc),
    .r_line           (r_line),
    .gcr_arm          (gcr_arm),
    .gcr_fields       (gcr_fields),
    .gcr_pattern      (gcr_pattern),
    .gcr_start        (gcr_start),
    .gcr_line         (gcr_line),
    .gcr_offset       (gcr_offset),
    .gcr_done         (gcr_done_state),
    .gcr_armed        (gcr_armed),
    .gcr_capturing    (gcr_capturing),
    .gcr_field_index  (gcr_field_index),
    .gcr_done_event   (gcr_done_event),
    .sum_read         (sum_read),
    .sum_read_index   (sum_read_index),
    .sum_read_valid   (sum_read_valid),
    .sum_read_refused (sum_read_refused),
    .sum_read_data    (sum_read_data),
    .gcr_lock         (gcr_lock_q),
    .gcr_rd_req       (gcr_rd_req_q),
    .gcr_rd_addr      (gcr_rd_addr_q),
    .gcr_rd_valid     (gcr_rd_valid_d),
    .gcr_rd_data      (gcr_rd_data_d)
  );

  // output port registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack       <= 1'b0;
      gcr_rd_valid  <= 1'b0;
      gcr_done      <= 1'b0;
      evt_gcr_done  <= 1'b0;
      evt_overflow  <= 1'b0;
      evt_sync_lost <= 1'b0;
    end else begin
      cfg_ack       <= cfg_ack_d;
      gcr_rd_valid  <= gcr_rd_valid_d;
      gcr_done      <= gcr_done_state;
      evt_gcr_done  <= gcr_done_event;
      evt_overflow  <= overflow;
      evt_sync_lost <= sync_lost;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_rdata   <= cfg_rdata_d;
    gcr_rd_data <= gcr_rd_data_d;
  end

  // The scan chains are stitched by the flow.
  assign scan_out = 2'b00;

endmodule
