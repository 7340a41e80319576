// One add/subtract lane of the correlator, clocked only when it adds
module top_corr_lane (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        enable,
  input  logic        first,
  input  logic        subtract,
  input  logic [31:0] data,
  output logic [31:0] sum
);

  logic        lane_clk;
  logic [31:0] base;
  logic [31:0] operand;
  logic [31:0] sum_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // the first add of a batch starts from zero
  assign base    = first ? 32'd0 : sum_q;
  assign operand = data ^ {32{subtract}};

  always_ff @(posedge lane_clk) begin
    sum_q <= base + operand + {31'd0, subtract};
  end

  assign sum = sum_q;

endmodule
