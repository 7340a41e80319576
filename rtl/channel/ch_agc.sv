// Sync-tip AGC with back-porch clamp
//
// The sync tip is the mean over samples 64 to 95 after the accepted edge of
// the scaled sample before its limit at 0, held to -2,048 to 4,095, so that
// noise on the tip does not lift the mean. The back-porch level is the mean
// of y over samples 192 to 223. pos holds the position of the sample being
// updated, so each window is one value of pos[11:5] and needs no comparator.
// The gain moves only when every sample of the tip window was below the
// slicer level, while the clamp follows any full back-porch window, which
// brings blanking back above the slicer level when a strong signal has pushed
// it below. The windows of the first edge and of an edge found while sync was
// lost are not used, and a gain or clamp load discards the line in progress.
//
// The video sample is scaled by the gain in the cycle after it arrives and
// clamped and inverted in the next one. The loop state is updated in the
// following cycle from y and from the sync decisions of two samples earlier,
// and the gain and clamp corrections are formed in that cycle from the
// previous state, so the new values are in use from the next sample. A
// register write that loads the gain or clamp while a sample is in
// flight waits for that sample's update. The loop enable and both shifts of
// AGC_CTRL are taken together with the gain, so every field of a write lands
// between the same two samples.
module ch_agc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // video samples
  input  logic               v_valid,
  input  logic signed [11:0] v,
  input  logic               v_standard,

  // decisions from ch_sync, one per sample y
  input  logic               hedge_valid,
  input  logic               hedge,
  input  logic               vquiet,
  input  logic               sync_lost,

  // configuration, with a load pulse for each write of AGC_CTRL and AGC_CLAMP
  input  logic        [11:0] agc_gain,
  input  logic        [3:0]  agc_gain_shift,
  input  logic        [3:0]  agc_clamp_shift,
  input  logic               agc_loop_en,
  input  logic signed [15:0] agc_clamp,
  input  logic               agc_gain_load,
  input  logic               agc_clamp_load,

  // scaled video
  output logic               y_valid,
  output logic        [11:0] y,
  output logic               y_standard,

  // status
  output logic        [11:0] agc_state_gain,
  output logic signed [15:0] agc_state_clamp
);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // stage valids, stage[k] is high k + 1 cycles after v_valid
  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], v_valid};
    end
  end

  // loop state
  logic        [11:0] gain;
  logic signed [15:0] clamp;
  logic signed [17:0] tip_sum;
  logic               tip_valid;
  logic               level_valid;
  logic               sync_missing;
  logic        [16:0] bp_sum;
  logic        [11:0] pos;

  // loop settings, taken from AGC_CTRL with the gain
  logic               loop_enable;
  logic        [3:0]  gain_shift;
  logic        [3:0]  clamp_shift;

  // scaling
  logic signed [11:0] v_sample;
  logic               standard_sample;
  logic signed [24:0] product;
  logic signed [16:0] clamp_difference;

  // Sample capture and the first two stages have a clock gate each, opened
  // in the cycle that loads them.
  logic capture_clk;
  logic scale_clk;
  logic clamp_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (v_valid),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (stage[0]),
    .test_enable (gate_test),
    .gated_clk   (scale_clk)
  );

  clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (gate_test),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (v_valid) begin
      v_sample        <= v;
      standard_sample <= v_standard;
    end
  end

  always_ff @(posedge scale_clk) begin
    if (stage[0]) begin
      product <= v_sample * $signed({1'b0, gain});
    end
  end

  assign clamp_difference = 17'(clamp) - 17'(product >>> 10);

  always_ff @(posedge clamp_clk) begin
    if (stage[1]) begin
      y_standard <= standard_sample;
      y          <= (clamp_difference < 17'sd0) ? 12'd0 : (clamp_difference > 17'sd4095) ? 12'd4095 : clamp_difference[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= stage[1];
    end
  end

  // corrections from the back-porch level and the sync tip
  logic signed [12:0] tip;
  logic        [11:0] level;
  logic signed [13:0] gain_error;
  logic signed [12:0] clamp_error;
  logic signed [14:0] gain_sum;
  logic signed [16:0] clamp_sum;
  logic        [11:0] gain_candidate;
  logic signed [15:0] clamp_candidate;

  assign tip   = tip_sum[17:5];
  assign level = bp_sum[16:5];

  // The candidates are formed in the update cycle itself. The window sums,
  // gain, clamp and shifts change only in an update or a load, so they still
  // hold the values that the sample's earlier stages saw.
  assign gain_error  = 14'sd896 - (14'($signed({1'b0, level})) - 14'(tip));
  assign clamp_error = 13'sd960 - 13'($signed({1'b0, level}));

  assign gain_sum  = 15'($signed({1'b0, gain})) + 15'(gain_error >>> gain_shift);
  assign clamp_sum = 17'(clamp) + 17'(clamp_error >>> clamp_shift);

  assign gain_candidate  = (gain_sum < 15'sd64) ? 12'd64 : (gain_sum > 15'sd4095) ? 12'd4095 : gain_sum[11:0];
  assign clamp_candidate = (clamp_sum < -17'sd32768) ? -16'sd32768 : (clamp_sum > 17'sd32767) ? 16'sd32767 : clamp_sum[15:0];

  // sync decisions of the last two samples
  logic hedge_previous;
  logic hedge_known;
  logic vquiet_previous;
  logic vquiet_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hedge_previous  <= 1'b0;
      hedge_known     <= 1'b0;
      vquiet_previous <= 1'b0;
      vquiet_known    <= 1'b0;
    end else if (hedge_valid) begin
      hedge_previous  <= hedge;
      hedge_known     <= hedge_previous;
      vquiet_previous <= vquiet;
      vquiet_known    <= vquiet_previous;
    end
  end

  // Register loads wait while a sample is between arrival and update. The
  // load pulses are registered once, so that the written value is in place
  // whether a pulse comes with the register write or one cycle later.
  logic gain_load_request;
  logic clamp_load_request;
  logic gain_load_pending;
  logic clamp_load_pending;
  logic sample_in_flight;
  logic gain_load_now;
  logic clamp_load_now;

  assign sample_in_flight = v_valid || |stage;
  assign gain_load_now    = gain_load_pending && (!sample_in_flight || stage[2]);
  assign clamp_load_now   = clamp_load_pending && (!sample_in_flight || stage[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_load_request  <= 1'b0;
      clamp_load_request <= 1'b0;
      gain_load_pending  <= 1'b0;
      clamp_load_pending <= 1'b0;
    end else begin
      gain_load_request  <= agc_gain_load;
      clamp_load_request <= agc_clamp_load;
      if (gain_load_request) begin
        gain_load_pending <= 1'b1;
      end else if (gain_load_now) begin
        gain_load_pending <= 1'b0;
      end
      if (clamp_load_request) begin
        clamp_load_pending <= 1'b1;
      end else if (clamp_load_now) begin
        clamp_load_pending <= 1'b0;
      end
    end
  end

  // The loop state has two clock gates. The gain, clamp and loop settings
  // load at an accepted edge or a register load, the window sums and the
  // position in every update.
  logic loop_clk;
  logic window_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((stage[2] && hedge_known) || gain_load_now || clamp_load_now),
    .test_enable (gate_test),
    .gated_clk   (loop_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage[2] || sync_lost || gain_load_now || clamp_load_now),
    .test_enable (gate_test),
    .gated_clk   (window_clk)
  );

  // The enable and shifts wait for the gain load. Taken straight from the
  // register, a write that turned the loop on just before an update let it
  // correct from the line measured before the write. The reset values are
  // those of AGC_CTRL.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      gain_shift  <= 4'd3;
      clamp_shift <= 4'd2;
    end else if (gain_load_now) begin
      loop_enable <= agc_loop_en;
      gain_shift  <= agc_gain_shift;
      clamp_shift <= agc_clamp_shift;
    end
  end

  // The tip window sums the scaled sample before the limit of y. The clamp
  // and product still hold that sample's values in its update cycle, since
  // samples come at least four cycles apart.
  logic signed [12:0] tip_value;

  assign tip_value = (clamp_difference < -17'sd2048) ? -13'sd2048 : (clamp_difference > 17'sd4095) ? 13'sd4095 : clamp_difference[12:0];

  // Loop update. We keep no back-porch count, because after an edge it is pos
  // minus 192, held to 0 to 32. The window is therefore full once pos[11:5]
  // reaches 7, and level_valid stays low until the first edge.
  logic [11:0] pos_next;
  logic        in_tip_window;
  logic        in_back_porch;
  logic        back_porch_full;
  logic        loads_now;

  assign pos_next        = (pos == 12'd4095) ? 12'd4095 : pos + 12'd1;
  assign in_tip_window   = pos[11:5] == 7'd2;
  assign in_back_porch   = pos[11:5] == 7'd6;
  assign back_porch_full = pos[11:5] >= 7'd7;
  assign loads_now       = gain_load_now || clamp_load_now;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain  <= 12'd1024;
      clamp <= 16'sd960;
    end else begin
      if (stage[2]) begin
        if (hedge_known) begin
          if (loop_enable && vquiet_known && back_porch_full && level_valid) begin
            if (tip_valid) begin
              gain <= gain_candidate;
            end
            clamp <= clamp_candidate;
          end
        end
      end

      // a load lands after the update of the same cycle
      if (gain_load_now) begin
        gain <= agc_gain;
      end
      if (clamp_load_now) begin
        clamp <= agc_clamp;
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_sum      <= '0;
      tip_valid    <= 1'b0;
      level_valid  <= 1'b0;
      sync_missing <= 1'b1;
      bp_sum       <= '0;
      pos          <= 12'd4095;
    end else begin
      // sync_lost comes with hedge_valid, so never in an update cycle
      if (sync_lost) begin
        sync_missing <= 1'b1;
      end

      if (stage[2]) begin
        if (hedge_known) begin
          tip_sum      <= '0;
          tip_valid    <= !sync_missing;
          level_valid  <= !sync_missing;
          sync_missing <= 1'b0;
          bp_sum       <= '0;
          pos          <= 12'd3;
        end else begin
          pos <= pos_next;
          if (in_tip_window) begin
            tip_sum <= tip_sum + 18'(tip_value);
            if (y >= 12'd512) begin
              tip_valid <= 1'b0;
            end
          end
          if (in_back_porch) begin
            bp_sum   <= bp_sum + 17'(y);
          end
        end
      end

      if (loads_now) begin
        tip_valid   <= 1'b0;
        level_valid <= 1'b0;
      end
    end
  end

  assign agc_state_gain  = gain;
  assign agc_state_clamp = clamp;

  // ch_sync decides on each sample before the next sample is scaled, so
  // hedge_known holds the decision of two samples back at every update. The
  // register below is read by the checks alone.
  logic decision_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_due <= 1'b0;
    end else begin
      if (stage[2]) begin
        decision_due <= 1'b1;
      end else if (hedge_valid) begin
        decision_due <= 1'b0;
      end
      assert (!(stage[2] && decision_due));
      assert (!(hedge_valid && !decision_due));
      assert (!(hedge_valid && stage[2]));

      // Update-cycle premise: in the cycle of an update the clamp and the
      // product still hold the values of the sample that gave y, so that the
      // tip value and y come from the same sample. Neither loads in the cycle
      // before an update.
      assert (!stage[2] || (product == $past(product) && clamp == $past(clamp)));
    end
  end

  // rules the design relies on
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) v_valid |-> !(|stage);
  endproperty
  assert property (sample_spacing) else $error("ch_agc: samples closer than four cycles");

endmodule
