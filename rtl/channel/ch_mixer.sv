// Picture-carrier NCO, complex mixer and carrier loop
//
// A sample arriving in cycle T looks up its phase in the sine table, and one
// multiplier forms Q*COS, I*SIN, I*COS and Q*SIN in cycles T+2 to T+5. The
// carrier loop turns mq into corr by T+6, and the phase for the next sample is
// advanced in cycle T+3 with the corr of the previous sample, which gives the
// loop its two-sample latency at any input pacing.
module ch_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // channelizer samples
  input  logic               iq_valid,
  input  logic        [23:0] iq_data,

  // configuration
  input  logic        [31:0] carrier_freq,
  input  logic        [4:0]  carrier_kp,
  input  logic        [4:0]  carrier_ki,
  input  logic               carrier_loop_en,

  // mixed samples
  output logic               mix_valid,
  output logic signed [11:0] mi,
  output logic signed [11:0] mq
);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // stage valids, stage[k] is high k + 1 cycles after iq_valid
  logic [5:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:0], iq_valid};
    end
  end

  // Each register group outside the multiplier loads once a sample and has
  // its own clock gate, opened in the stage that loads it.
  logic capture_clk;
  logic hold_clk;
  logic phase_clk;
  logic mq_clk;
  logic loop_clk;
  logic corr_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (iq_valid),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (gate_test),
    .gated_clk   (hold_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (gate_test),
    .gated_clk   (phase_clk)
  );

  clock_gate u_mq_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (gate_test),
    .gated_clk   (mq_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (gate_test),
    .gated_clk   (loop_clk)
  );

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (gate_test),
    .gated_clk   (corr_clk)
  );

  // sine table
  logic        [31:0] phase;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  ch_sine_rom u_sine_rom (
    .clk    (clk),
    .angle  (phase[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  // sample capture
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] sine_hold;

  always_ff @(posedge capture_clk) begin
    if (iq_valid) begin
      sample_i <= iq_data[11:0];
      sample_q <= iq_data[23:12];
    end
  end

  always_ff @(posedge hold_clk) begin
    if (stage[1]) begin
      sine_hold <= sine;
    end
  end

  // shared multiplier
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product;
  logic signed [23:0] product_previous;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      operand_a <= sample_q;
      operand_b <= cosine;
    end else if (stage[1]) begin
      operand_a <= sample_i;
      operand_b <= sine;
    end else if (stage[2]) begin
      operand_a <= sample_i;
      operand_b <= cosine;
    end else if (stage[3]) begin
      operand_a <= sample_q;
      operand_b <= sine_hold;
    end
    product          <= operand_a * operand_b;
    product_previous <= product;
  end

  // sums, shift and saturation
  logic signed [24:0] quadrature_sum;
  logic signed [24:0] in_phase_sum;
  logic signed [13:0] quadrature_shifted;
  logic signed [13:0] in_phase_shifted;
  logic signed [11:0] mq_next;
  logic signed [11:0] mi_next;

  assign quadrature_sum     = 25'(product_previous) - 25'(product);
  assign in_phase_sum       = 25'(product_previous) + 25'(product);
  assign quadrature_shifted = 14'(quadrature_sum >>> 11);
  assign in_phase_shifted   = 14'(in_phase_sum >>> 11);
  assign mq_next = (quadrature_shifted > 14'sd2047) ? 12'sd2047 : (quadrature_shifted < -14'sd2048) ? -12'sd2048 : quadrature_shifted[11:0];
  assign mi_next = (in_phase_shifted > 14'sd2047) ? 12'sd2047 : (in_phase_shifted < -14'sd2048) ? -12'sd2048 : in_phase_shifted[11:0];

  always_ff @(posedge mq_clk) begin
    if (stage[3]) begin
      mq <= mq_next;
    end
  end

  always_ff @(posedge corr_clk) begin
    if (stage[5]) begin
      mi <= mi_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= stage[5];
    end
  end

  // carrier loop
  logic [31:0] integ;
  logic [31:0] corr;
  logic [31:0] mq_proportional;
  logic        loop_enabled;
  logic [31:0] mq_wide;

  assign mq_wide = 32'(mq);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ        <= '0;
      loop_enabled <= 1'b0;
    end else if (stage[4]) begin
      loop_enabled <= carrier_loop_en;
      if (carrier_loop_en) begin
        integ <= integ + (mq_wide << carrier_ki);
      end else begin
        integ <= '0;
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (stage[4]) begin
      mq_proportional <= mq_wide << carrier_kp;
    end
  end

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr <= '0;
    end else if (stage[5]) begin
      if (loop_enabled) begin
        corr <= integ + mq_proportional;
      end else begin
        corr <= '0;
      end
    end
  end

  // NCO, advanced for the next sample with the previous sample's corr
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (stage[2]) begin
      phase <= phase + carrier_freq + corr;
    end
  end

endmodule
