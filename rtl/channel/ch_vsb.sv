// Nyquist-slope VSB filter, complex in, real video out
//
// The 17 taps are folded into eight pre-added in-phase pairs, eight
// pre-subtracted quadrature pairs and the centre tap. Four multipliers each
// take one pair per cycle over the four cycles of a sample, and their products
// are summed into a register and added into one accumulator a cycle later.
// The centre tap uses a constant multiplier and joins the first sum.
module ch_vsb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // mixed samples
  input  logic               mix_valid,
  input  logic signed [11:0] mi,
  input  logic signed [11:0] mq,

  // configuration
  input  logic               standard,

  // video samples, with the standard that filtered them
  output logic               v_valid,
  output logic signed [11:0] v,
  output logic               v_standard
);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // stage valids, stage[k] is high k + 1 cycles after mix_valid
  logic [6:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:0], mix_valid};
    end
  end

  // delay lines, index k holds sample n - k
  logic signed [11:0] in_phase_line   [17];
  logic signed [11:0] quadrature_line [17];
  logic signed [11:0] in_phase_next   [17];
  logic signed [11:0] quadrature_next [17];
  logic               standard_sample;

  assign in_phase_next[0]   = mi;
  assign quadrature_next[0] = mq;

  for (genvar k = 1; k < 17; k++) begin : g_link
    assign in_phase_next[k]   = in_phase_line[k - 1];
    assign quadrature_next[k] = quadrature_line[k - 1];
  end

  // one clock gate a bank of three taps of both lines
  logic [5:0] bank_clk;

  for (genvar b = 0; b < 6; b++) begin : g_bank
    clock_gate u_gate (
      .clk         (clk),
      .enable      (mix_valid),
      .test_enable (gate_test),
      .gated_clk   (bank_clk[b])
    );
  end

  for (genvar k = 0; k < 17; k++) begin : g_tap
    logic signed [11:0] in_phase_q;
    logic signed [11:0] quadrature_q;

    always_ff @(posedge bank_clk[k / 3] or negedge rst_n) begin
      if (!rst_n) begin
        in_phase_q   <= '0;
        quadrature_q <= '0;
      end else if (mix_valid) begin
        in_phase_q   <= in_phase_next[k];
        quadrature_q <= quadrature_next[k];
      end
    end

    assign in_phase_line[k]   = in_phase_q;
    assign quadrature_line[k] = quadrature_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standard_sample <= 1'b0;
    end else if (mix_valid) begin
      standard_sample <= standard;
    end
  end

  // slot within the sample, 0 to 3
  logic [1:0] slot;

  always_comb begin
    slot = 2'd0;
    if (stage[1]) begin
      slot = 2'd1;
    end
    if (stage[2]) begin
      slot = 2'd2;
    end
    if (stage[3]) begin
      slot = 2'd3;
    end
  end

  // coefficients, multiplier 0 and 1 take HI[slot] and HI[4 + slot],
  // multiplier 2 and 3 take HQ[slot] and HQ[4 + slot]
  function automatic logic signed [9:0] coefficient(input logic set_625, input logic [1:0] multiplier, input logic [1:0] index);
    logic signed [9:0] value;
    case ({set_625, multiplier, index})
      5'b0_00_00: value = -10'sd18;
      5'b0_00_01: value = -10'sd61;
      5'b0_00_10: value = -10'sd47;
      5'b0_00_11: value = -10'sd18;
      5'b0_01_00: value = 10'sd25;
      5'b0_01_01: value = 10'sd82;
      5'b0_01_10: value = 10'sd166;
      5'b0_01_11: value = 10'sd244;
      5'b0_10_00: value = -10'sd33;
      5'b0_10_01: value = 10'sd14;
      5'b0_10_10: value = 10'sd72;
      5'b0_10_11: value = 10'sd111;
      5'b0_11_00: value = 10'sd143;
      5'b0_11_01: value = 10'sd166;
      5'b0_11_10: value = 10'sd161;
      5'b0_11_11: value = 10'sd103;
      5'b1_00_00: value = 10'sd53;
      5'b1_00_01: value = 10'sd13;
      5'b1_00_10: value = -10'sd52;
      5'b1_00_11: value = -10'sd61;
      5'b1_01_00: value = -10'sd45;
      5'b1_01_01: value = 10'sd19;
      5'b1_01_10: value = 10'sd135;
      5'b1_01_11: value = 10'sd279;
      5'b1_10_00: value = 10'sd7;
      5'b1_10_01: value = -10'sd45;
      5'b1_10_10: value = -10'sd9;
      5'b1_10_11: value = 10'sd54;
      5'b1_11_00: value = 10'sd123;
      5'b1_11_01: value = 10'sd190;
      5'b1_11_10: value = 10'sd224;
      5'b1_11_11: value = 10'sd160;
      default:    value = 10'sd0;
    endcase
    return value;
  endfunction

  // folded pairs of the slot, tap k with tap 16 - k
  logic        [4:0]  tap_low;
  logic        [4:0]  tap_high;
  logic        [4:0]  mirror_low;
  logic        [4:0]  mirror_high;
  logic signed [12:0] in_phase_pair_low;
  logic signed [12:0] in_phase_pair_high;
  logic signed [12:0] quadrature_pair_low;
  logic signed [12:0] quadrature_pair_high;

  assign tap_low              = {3'b000, slot};
  assign tap_high             = {3'b001, slot};
  assign mirror_low           = 5'd16 - tap_low;
  assign mirror_high          = 5'd16 - tap_high;
  assign in_phase_pair_low    = 13'(in_phase_line[tap_low]) + 13'(in_phase_line[mirror_low]);
  assign in_phase_pair_high   = 13'(in_phase_line[tap_high]) + 13'(in_phase_line[mirror_high]);
  assign quadrature_pair_low  = 13'(quadrature_line[tap_low]) - 13'(quadrature_line[mirror_low]);
  assign quadrature_pair_high = 13'(quadrature_line[tap_high]) - 13'(quadrature_line[mirror_high]);

  // operand registers
  logic signed [12:0] operand [4];
  logic signed [9:0]  weight  [4];
  logic        [1:0]  weight_slot;
  logic               weight_set;

  // The weights are constants of the set and slot, so we register those three
  // bits and decode the weights behind them.
  always_ff @(posedge clk) begin
    if (|stage[3:0]) begin
      operand[0]  <= in_phase_pair_low;
      operand[1]  <= in_phase_pair_high;
      operand[2]  <= quadrature_pair_low;
      operand[3]  <= quadrature_pair_high;
      weight_slot <= slot;
      weight_set  <= standard_sample;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_weight
    assign weight[j] = coefficient(weight_set, 2'(j), weight_slot);
  end

  // The slot's four products are summed into product_sum_q, and the
  // accumulator takes that sum a cycle later, so that the products and the
  // accumulate each get a cycle. The centre product joins the slot-0 sum.
  // The last slot's sum is not stored: it goes from the adder straight into
  // v, so v still loads a cycle after the last products. The centre tap is
  // read from the delay line, which holds still until the next sample, four
  // or more cycles after this one.
  logic signed [21:0] centre_product;
  logic signed [24:0] product_sum;
  logic signed [24:0] product_sum_q;
  logic signed [24:0] accumulator;
  logic signed [24:0] accumulator_next;
  logic signed [14:0] accumulator_shifted;

  assign centre_product = standard_sample ? 22'(in_phase_line[8]) * 22'sd342 : 22'(in_phase_line[8]) * 22'sd278;
  assign product_sum    = 25'(operand[0] * weight[0]) + 25'(operand[1] * weight[1])
                        + 25'(operand[2] * weight[2]) + 25'(operand[3] * weight[3]);

  always_ff @(posedge clk) begin
    if (|stage[4:1]) begin
      product_sum_q <= product_sum;
    end
  end

  assign accumulator_next = (stage[2] ? 25'(centre_product) : accumulator) + product_sum_q;

  always_ff @(posedge clk) begin
    if (|stage[4:2]) begin
      accumulator <= accumulator_next;
    end
  end

  // standard of the sample, kept past the next sample's arrival
  logic standard_output;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      standard_output <= standard_sample;
    end
  end

  // shift and saturation of the finished sum
  assign accumulator_shifted = 15'(accumulator_next >>> 10);

  // The sum is finished a cycle before v_valid is raised. v loads then,
  // because the next sample may start a new sum soon after.
  always_ff @(posedge clk) begin
    if (stage[5]) begin
      v_standard <= standard_output;
      v          <= (accumulator_shifted > 15'sd2047) ? 12'sd2047 : (accumulator_shifted < -15'sd2048) ? -12'sd2048 : accumulator_shifted[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= stage[6];
    end
  end

  // rules the design relies on
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) mix_valid |-> !(|stage[2:0]);
  endproperty
  assert property (sample_spacing) else $error("ch_vsb: samples closer than four cycles");

endmodule
