// Sound demodulator: sound NCO, decimation by 64, FM discriminator, pilot loop,
// stereo decoder and 48 kHz output
//
// Each mixer sample is mixed down by the sound NCO on one multiplier that forms
// its four products in turn, and two sums of eight decimate it by 64. At the
// audio rate there are at least 256 cycles per sample, so the discriminator,
// pilot detector and stereo products run on a serial shift-and-add unit, and
// the shifts by FM_SHIFT and the pilot loop gains are done one bit a cycle in
// the same accumulator.
module ch_audio (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // mixed samples
  input  logic               mix_valid,
  input  logic signed [11:0] mi,
  input  logic signed [11:0] mq,

  // configuration
  input  logic        [31:0] sound_freq,
  input  logic        [31:0] pilot_freq,
  input  logic        [4:0]  fm_shift,
  input  logic        [4:0]  pilot_kp,
  input  logic        [4:0]  pilot_ki,
  input  logic               pilot_loop_en,

  // audio samples
  output logic               aud_valid,
  output logic signed [15:0] aud_left,
  output logic signed [15:0] aud_right
);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // sample timing, stage[k] is set k cycles after mix_valid
  logic [7:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], mix_valid};
    end
  end

  // sine table, shared with the audio-rate sequencer in the cycles without a
  // sample lookup
  logic        [9:0]  rom_angle;
  logic        [9:0]  rate_angle;
  logic signed [11:0] rom_sine;
  logic signed [11:0] rom_cosine;
  logic        [31:0] sphase;

  assign rom_angle = mix_valid ? sphase[31:22] : rate_angle;

  ch_sine_rom u_sine_rom (
    .clk    (clk),
    .angle  (rom_angle),
    .sine   (rom_sine),
    .cosine (rom_cosine)
  );

  // Each register group of the sample side has its own clock gate, opened in
  // the stage that loads it.
  logic capture_clk;
  logic hold_clk;
  logic product_clk;
  logic si_clk;
  logic sq_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (mix_valid),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (gate_test),
    .gated_clk   (hold_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|stage[5:1]),
    .test_enable (gate_test),
    .gated_clk   (product_clk)
  );

  clock_gate u_si_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (gate_test),
    .gated_clk   (si_clk)
  );

  clock_gate u_sq_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (gate_test),
    .gated_clk   (sq_clk)
  );

  // sound NCO and sample capture
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] cosine_hold;
  logic signed [11:0] sine_hold;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sphase <= '0;
    end else begin
      sphase <= sphase + sound_freq;
    end
  end

  always_ff @(posedge capture_clk) begin
    sample_i <= mi;
    sample_q <= mq;
  end

  always_ff @(posedge hold_clk) begin
    cosine_hold <= rom_cosine;
    sine_hold   <= rom_sine;
  end

  // mixing products: I*COS, Q*SIN, Q*COS, I*SIN in stages 1 to 4
  logic signed [11:0] mix_a;
  logic signed [11:0] mix_b;
  logic signed [23:0] mix_product;
  logic signed [23:0] mix_product_previous;

  always_ff @(posedge product_clk) begin
    if (stage[1]) begin
      mix_a <= sample_i;
      mix_b <= rom_cosine;
    end else if (stage[2]) begin
      mix_a <= sample_q;
      mix_b <= sine_hold;
    end else if (stage[3]) begin
      mix_a <= sample_q;
      mix_b <= cosine_hold;
    end else begin
      mix_a <= sample_i;
      mix_b <= sine_hold;
    end
    mix_product          <= mix_a * mix_b;
    mix_product_previous <= mix_product;
  end

  // si in stage 4, sq in stage 6
  logic signed [13:0] mix_shifted;
  logic signed [11:0] mix_saturated;
  logic signed [11:0] si;
  logic signed [11:0] sq;

  // The low 11 bits of the sum only carry into the result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] mix_sum_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mix_sum_full  = stage[4] ? 25'(mix_product_previous) + 25'(mix_product) :
                                    25'(mix_product_previous) - 25'(mix_product);
  assign mix_shifted   = mix_sum_full[24:11];
  assign mix_saturated = (mix_shifted[13:11] == '0 || mix_shifted[13:11] == '1) ? mix_shifted[11:0] :
                         {mix_shifted[13], {11{!mix_shifted[13]}}};

  always_ff @(posedge si_clk) begin
    si <= mix_saturated;
  end

  always_ff @(posedge sq_clk) begin
    sq <= mix_saturated;
  end

  // decimation: two sums of eight
  logic        [2:0]  count1;
  logic        [2:0]  count2;
  logic signed [14:0] sum1_i;
  logic signed [14:0] sum1_q;
  logic signed [14:0] sum2_i;
  logic signed [14:0] sum2_q;
  logic signed [14:0] sum1_i_next;
  logic signed [14:0] sum1_q_next;
  logic signed [14:0] sum2_i_next;
  logic signed [14:0] sum2_q_next;
  logic signed [11:0] d1_i;
  logic signed [11:0] d1_q;
  logic signed [11:0] d2_i;
  logic signed [11:0] d2_q;
  logic               d1_load;
  logic               d2_load;
  logic               d1_valid;
  logic               d2_valid;
  logic               sum1_clk;
  logic               sum2_clk;
  logic               d1_clk;
  logic               d2_clk;

  assign sum1_i_next = ((count1 == 3'd0) ? 15'sd0 : sum1_i) + 15'(si);
  assign sum1_q_next = ((count1 == 3'd0) ? 15'sd0 : sum1_q) + 15'(sq);
  assign sum2_i_next = ((count2 == 3'd0) ? 15'sd0 : sum2_i) + 15'(d1_i);
  assign sum2_q_next = ((count2 == 3'd0) ? 15'sd0 : sum2_q) + 15'(d1_q);
  assign d1_load     = stage[7] && count1 == 3'd7;
  assign d2_load     = d1_valid && count2 == 3'd7;

  clock_gate u_sum1_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (gate_test),
    .gated_clk   (sum1_clk)
  );

  clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d1_load),
    .test_enable (gate_test),
    .gated_clk   (d1_clk)
  );

  clock_gate u_sum2_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (gate_test),
    .gated_clk   (sum2_clk)
  );

  clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d2_load),
    .test_enable (gate_test),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= d1_load;
      d2_valid <= d2_load;
    end
  end

  always_ff @(posedge sum1_clk or negedge rst_n) begin
    if (!rst_n) begin
      count1 <= '0;
      sum1_i <= '0;
      sum1_q <= '0;
    end else begin
      count1 <= count1 + 3'd1;
      sum1_i <= sum1_i_next;
      sum1_q <= sum1_q_next;
    end
  end

  always_ff @(posedge sum2_clk or negedge rst_n) begin
    if (!rst_n) begin
      count2 <= '0;
      sum2_i <= '0;
      sum2_q <= '0;
    end else begin
      count2 <= count2 + 3'd1;
      sum2_i <= sum2_i_next;
      sum2_q <= sum2_q_next;
    end
  end

  always_ff @(posedge d1_clk) begin
    d1_i <= sum1_i_next[14:3];
    d1_q <= sum1_q_next[14:3];
  end

  always_ff @(posedge d2_clk) begin
    d2_i <= sum2_i_next[14:3];
    d2_q <= sum2_q_next[14:3];
  end

  // audio-rate sequencer
  typedef enum logic [3:0] {
    RATE_IDLE,
    RATE_DISC_FIRST,
    RATE_DISC_SECOND,
    RATE_FM_SHIFT,
    RATE_PILOT_LOOKUP,
    RATE_PILOT_PRODUCT,
    RATE_STEREO_LOOKUP,
    RATE_STEREO_PRODUCT,
    RATE_FILTER,
    RATE_PHASE_FREQ,
    RATE_PHASE_CORR,
    RATE_INTEG_SHIFT,
    RATE_INTEG_ADD,
    RATE_CORR_SHIFT,
    RATE_CORR_ADD,
    RATE_OUTPUT
  } rate_state_t;

  rate_state_t        rate_state;
  logic        [4:0]  rate_count;
  logic               lookup_sent;
  logic               rate_busy;
  logic               rate_clk;
  logic               product_state;
  logic               product_last;
  logic               shift_done;

  assign rate_busy     = rate_state != RATE_IDLE || d2_valid;
  assign product_state = rate_state == RATE_DISC_FIRST || rate_state == RATE_DISC_SECOND ||
                         rate_state == RATE_PILOT_PRODUCT || rate_state == RATE_STEREO_PRODUCT;
  assign product_last  = rate_count == 5'd11;
  assign shift_done    = rate_count == '0;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_busy),
    .test_enable (gate_test),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_state  <= RATE_IDLE;
      rate_count  <= '0;
      lookup_sent <= 1'b0;
    end else begin
      case (rate_state)
        RATE_IDLE: begin
          rate_count <= '0;
          if (d2_valid) begin
            rate_state <= RATE_DISC_FIRST;
          end
        end

        RATE_DISC_FIRST, RATE_PILOT_PRODUCT: begin
          rate_count <= product_last ? 5'd0 : rate_count + 5'd1;
          if (product_last) begin
            rate_state <= (rate_state == RATE_DISC_FIRST) ? RATE_DISC_SECOND : RATE_STEREO_LOOKUP;
          end
        end

        RATE_DISC_SECOND: begin
          rate_count <= product_last ? fm_shift : rate_count + 5'd1;
          if (product_last) begin
            rate_state <= RATE_FM_SHIFT;
          end
        end

        RATE_STEREO_PRODUCT: begin
          rate_count <= product_last ? 5'd0 : rate_count + 5'd1;
          if (product_last) begin
            rate_state <= RATE_FILTER;
          end
        end

        RATE_FM_SHIFT: begin
          rate_count <= rate_count - 5'd1;
          if (shift_done) begin
            rate_count <= '0;
            rate_state <= RATE_PILOT_LOOKUP;
          end
        end

        // The angle goes out in a cycle without a sample lookup, and the
        // table answers in the next one.
        RATE_PILOT_LOOKUP, RATE_STEREO_LOOKUP: begin
          if (!lookup_sent) begin
            lookup_sent <= !mix_valid;
          end else begin
            lookup_sent <= 1'b0;
            rate_state  <= (rate_state == RATE_PILOT_LOOKUP) ? RATE_PILOT_PRODUCT : RATE_STEREO_PRODUCT;
          end
        end

        RATE_FILTER: begin
          rate_state <= RATE_PHASE_FREQ;
        end

        RATE_PHASE_FREQ: begin
          rate_state <= RATE_PHASE_CORR;
        end

        RATE_PHASE_CORR: begin
          rate_count <= pilot_ki;
          rate_state <= RATE_INTEG_SHIFT;
        end

        RATE_INTEG_SHIFT, RATE_CORR_SHIFT: begin
          rate_count <= rate_count - 5'd1;
          if (shift_done) begin
            rate_count <= '0;
            rate_state <= (rate_state == RATE_INTEG_SHIFT) ? RATE_INTEG_ADD : RATE_CORR_ADD;
          end
        end

        RATE_INTEG_ADD: begin
          rate_count <= pilot_kp;
          rate_state <= RATE_CORR_SHIFT;
        end

        RATE_CORR_ADD: begin
          rate_state <= RATE_OUTPUT;
        end

        default: begin
          rate_state <= RATE_IDLE;
        end
      endcase
    end
  end

  // One accumulator does the serial products (acc +-= multiplicand << i for
  // each set bit i of the multiplier, the sign bit with the opposite sign),
  // the shifts, the pilot loop sums and the pilot phase update.
  logic signed [31:0] acc;
  logic signed [26:0] multiplicand;
  logic        [11:0] multiplier;
  logic               acc_subtract;
  logic signed [31:0] acc_addend;
  logic signed [31:0] acc_step;

  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [15:0] mpx;
  logic signed [15:0] pd;
  logic        [31:0] pphase;
  logic        [31:0] pint;
  logic        [31:0] pcorr_previous;
  logic signed [23:0] sum_f;
  logic signed [23:0] diff_f;
  logic        [10:0] racc;

  // the second discriminator product is subtracted
  assign acc_subtract = product_state && ((rate_state == RATE_DISC_SECOND) ^ product_last);

  always_comb begin
    case (rate_state)
      RATE_PHASE_FREQ: acc_addend = pilot_freq;
      RATE_PHASE_CORR: acc_addend = pcorr_previous;
      RATE_INTEG_ADD:  acc_addend = pint;
      RATE_CORR_ADD:   acc_addend = pint;
      default:         acc_addend = multiplier[0] ? 32'(multiplicand) : 32'sd0;
    endcase
  end

  assign acc_step   = acc_subtract ? acc - acc_addend : acc + acc_addend;
  assign rate_angle = (rate_state == RATE_STEREO_LOOKUP) ? pphase[30:21] : pphase[31:22];

  always_ff @(posedge rate_clk) begin
    case (rate_state)
      RATE_IDLE: begin
        acc          <= '0;
        multiplicand <= 27'(previous_i);
        multiplier   <= d2_q;
      end

      RATE_DISC_FIRST, RATE_DISC_SECOND, RATE_PILOT_PRODUCT, RATE_STEREO_PRODUCT: begin
        acc          <= acc_step;
        multiplicand <= multiplicand <<< 1;
        multiplier   <= multiplier >> 1;
        if (product_last && rate_state == RATE_DISC_FIRST) begin
          multiplicand <= 27'(previous_q);
          multiplier   <= d2_i;
        end
      end

      RATE_FM_SHIFT: begin
        if (!shift_done) begin
          acc <= acc >>> 1;
        end
      end

      RATE_PILOT_LOOKUP, RATE_STEREO_LOOKUP: begin
        acc          <= '0;
        multiplicand <= 27'(mpx);
        multiplier   <= rom_cosine;
      end

      RATE_FILTER: begin
        acc <= pphase;
      end

      RATE_PHASE_FREQ: begin
        acc <= acc_step;
      end

      RATE_PHASE_CORR, RATE_INTEG_ADD: begin
        acc <= 32'(pd);
      end

      default: begin
        if (!shift_done) begin
          acc <= acc <<< 1;
        end
      end
    endcase
  end

  // saturations out of the accumulator
  logic signed [15:0] mpx_next;
  logic signed [15:0] diff;

  assign mpx_next = (acc[31:15] == '0 || acc[31:15] == '1) ? acc[15:0] : {acc[31], {15{!acc[31]}}};
  assign diff     = (acc[31:25] == '0 || acc[31:25] == '1) ? acc[25:10] : {acc[31], {15{!acc[31]}}};

  // discriminator history, FM output and pilot detector
  logic previous_clk;
  logic mpx_clk;
  logic pd_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_DISC_SECOND && product_last),
    .test_enable (gate_test),
    .gated_clk   (previous_clk)
  );

  clock_gate u_mpx_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_FM_SHIFT && shift_done),
    .test_enable (gate_test),
    .gated_clk   (mpx_clk)
  );

  clock_gate u_pd_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_PILOT_PRODUCT && product_last),
    .test_enable (gate_test),
    .gated_clk   (pd_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= d2_i;
      previous_q <= d2_q;
    end
  end

  always_ff @(posedge mpx_clk) begin
    mpx <= mpx_next;
  end

  // pd = (mpx * COS[b]) >> 11
  always_ff @(posedge pd_clk) begin
    pd <= acc_step[26:11];
  end

  // de-emphasis and anti-alias filters and the 48 kHz rate accumulator, from
  // the stereo product; the differences take 25 bits, the filters wrap at 24
  //
  // Both filters share one datapath. diff_f is updated in RATE_FILTER, while
  // acc still holds the stereo product, and sum_f in RATE_PHASE_FREQ from mpx.
  // Neither is read before RATE_OUTPUT.
  logic               filter_diff;
  logic               diff_clk;
  logic               sum_clk;
  logic signed [15:0] filter_input;
  logic signed [23:0] filter_value;
  logic signed [24:0] filter_step;
  logic signed [23:0] filter_next;
  logic        [10:0] racc_step;

  assign filter_diff  = rate_state == RATE_FILTER;
  assign filter_input = filter_diff ? diff : mpx;
  assign filter_value = filter_diff ? diff_f : sum_f;
  assign filter_step  = (25'(filter_input) <<< 8) - 25'(filter_value);
  assign filter_next  = filter_value + 24'(filter_step >>> 5);
  assign racc_step    = racc + 11'd128;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_diff),
    .test_enable (gate_test),
    .gated_clk   (diff_clk)
  );

  clock_gate u_sum_filter_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_PHASE_FREQ),
    .test_enable (gate_test),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_f <= '0;
      racc   <= '0;
    end else begin
      diff_f <= filter_next;
      racc   <= (racc_step >= 11'd1125) ? racc_step - 11'd1125 : racc_step;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_f <= '0;
    end else begin
      sum_f <= filter_next;
    end
  end

  // pilot phase: pphase + PILOT_FREQ + pcorr[k-1], after both lookups
  logic phase_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_PHASE_CORR),
    .test_enable (gate_test),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      pphase <= '0;
    end else begin
      pphase <= acc_step;
    end
  end

  // pilot loop: pint += pd << ki, then pcorr = pint + (pd << kp)
  logic integ_clk;
  logic corr_clk;

  clock_gate u_integ_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_INTEG_ADD),
    .test_enable (gate_test),
    .gated_clk   (integ_clk)
  );

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (rate_state == RATE_CORR_ADD),
    .test_enable (gate_test),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      pint <= '0;
    end else begin
      pint <= pilot_loop_en ? acc_step : '0;
    end
  end

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcorr_previous <= '0;
    end else begin
      pcorr_previous <= pilot_loop_en ? acc_step : '0;
    end
  end

  // 48 kHz pick: left and right share one adder in two cycles
  //
  // The pair is loaded one cycle after the sequencer's last state, so that
  // aud_left, aud_right and aud_valid can drive the partition's ports with no
  // copy. The filters and racc only change in RATE_FILTER, so they still hold
  // the sample's values in that cycle.
  logic               emit;
  logic               emit_left;
  logic               emit_right;
  logic signed [16:0] stereo_shifted;
  logic signed [15:0] stereo_saturated;

  // The low 8 bits of the sum are dropped by the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] stereo_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign emit      = racc < 11'd128;
  assign emit_left = rate_state == RATE_OUTPUT && emit;

  assign stereo_sum       = emit_right ? 25'(sum_f) - 25'(diff_f) : 25'(sum_f) + 25'(diff_f);
  assign stereo_shifted   = stereo_sum[24:8];
  assign stereo_saturated = (stereo_shifted[16] == stereo_shifted[15]) ? stereo_shifted[15:0] :
                            {stereo_shifted[16], {15{!stereo_shifted[16]}}};

  // The pair drives the partition's ports, so it stays on the plain clock
  // like every port register, whose budgets count from the mean arrival. It
  // loads whenever its gate would have opened, in reset and scan as well.
  always_ff @(posedge clk) begin
    if (emit_left || gate_test) begin
      aud_left <= stereo_saturated;
    end
    if (emit_right || gate_test) begin
      aud_right <= stereo_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_right <= 1'b0;
      aud_valid  <= 1'b0;
    end else begin
      emit_right <= emit_left;
      aud_valid  <= emit_right;
    end
  end

  // rules the design relies on
  property rate_done_in_time;
    @(posedge clk) disable iff (!rst_n) d2_valid |-> rate_state == RATE_IDLE;
  endproperty
  assert property (rate_done_in_time) else $error("ch_audio: audio-rate sample before the last one was done");

  property right_after_left;
    @(posedge clk) disable iff (!rst_n) emit_right |-> rate_state == RATE_IDLE;
  endproperty
  assert property (right_after_left) else $error("ch_audio: filters moved before the right sample was taken");

  property sum_filter_follows;
    @(posedge clk) disable iff (!rst_n) filter_diff |=> rate_state == RATE_PHASE_FREQ;
  endproperty
  assert property (sum_filter_follows) else $error("ch_audio: sum filter not updated right after the difference filter");

  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) mix_valid |-> !(|stage[3:1]);
  endproperty
  assert property (sample_spacing) else $error("ch_audio: samples closer than four cycles");

endmodule
