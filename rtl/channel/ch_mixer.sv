// Picture-carrier NCO, complex mixer and carrier loop
//
// A sample arriving in cycle T looks up its phase in the sine table, one
// factor a cycle, and one multiplier forms Q*COS, -I*SIN, I*COS and Q*SIN in
// cycles T+2 to T+5. The carrier loop takes mq into integ in T+5, and the
// phase for the next sample is advanced in its cycle T+3 by the previous
// sample's corr, formed then from integ and mq, which gives the loop its
// two-sample latency at any input pacing.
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
  logic phase_clk;
  logic mq_clk;
  logic loop_clk;
  logic mi_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (iq_valid),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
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

  clock_gate u_mi_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (gate_test),
    .gated_clk   (mi_clk)
  );

  // One table lookup serves both factors. The angle is a quarter turn ahead
  // (COS[a] = SIN[a + 256]) in the cycles that fetch the cosine for the next
  // cycle's operand, and the phase holds still until the sample's last lookup.
  // The sine for I*SIN is fetched a half turn ahead, as -SIN, so that mq and mi
  // are both sums of two products.
  logic        [31:0] phase;
  logic        [1:0]  quadrant_offset;
  logic        [9:0]  angle;
  logic signed [11:0] table_value;
  logic signed [11:0] unused_cosine;

  assign quadrant_offset = stage[0] ? 2'd2 : stage[2] ? 2'd0 : 2'd1;
  assign angle           = {phase[31:30] + quadrant_offset, phase[29:22]};

  ch_sine_rom u_sine_rom (
    .clk    (clk),
    .angle  (angle),
    .sine   (table_value),
    .cosine (unused_cosine)
  );

  // sample capture
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  always_ff @(posedge capture_clk) begin
    if (iq_valid) begin
      sample_i <= iq_data[11:0];
      sample_q <= iq_data[23:12];
    end
  end

  // shared multiplier
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [23:0] product;
  logic signed [23:0] product_previous;

  always_ff @(posedge clk) begin
    if (|stage[3:0]) begin
      operand_a <= (stage[1] || stage[2]) ? sample_i : sample_q;
      operand_b <= table_value;
    end
    product          <= operand_a * operand_b;
    product_previous <= product;
  end

  // sum, shift and saturation, taken as mq after Q*COS - I*SIN and as mi
  // after I*COS + Q*SIN
  logic signed [24:0] product_sum;
  logic signed [13:0] sum_shifted;
  logic signed [11:0] mix_next;

  assign product_sum = 25'(product_previous) + 25'(product);
  assign sum_shifted = 14'(product_sum >>> 11);
  assign mix_next    = (sum_shifted > 14'sd2047) ? 12'sd2047 : (sum_shifted < -14'sd2048) ? -12'sd2048 : sum_shifted[11:0];

  always_ff @(posedge mq_clk) begin
    if (stage[3]) begin
      mq <= mix_next;
    end
  end

  always_ff @(posedge mi_clk) begin
    if (stage[5]) begin
      mi <= mix_next;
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
  logic        loop_enabled;
  logic [4:0]  proportional_shift;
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
      proportional_shift <= carrier_kp;
    end
  end

  // corr is formed only when the next sample's phase step reads it. integ, mq
  // and the shift still hold this sample's values then, because the next
  // sample loads its own after that step.
  assign corr = loop_enabled ? integ + (mq_wide << proportional_shift) : '0;

  // NCO, advanced for the next sample with the previous sample's corr
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (stage[2]) begin
      phase <= phase + carrier_freq + corr;
    end
  end

  // rules the design relies on
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) iq_valid |-> !(|stage[2:0]);
  endproperty
  assert property (sample_spacing) else $error("ch_mixer: samples closer than four cycles");

endmodule
