// Reset asserted asynchronously and released after STAGES clock edges.
// test_mode hands the raw reset through, so scan controls it.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES:0] stage_q;

  assign stage_q[0] = 1'b1;

  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage_q[i] <= 1'b0;
      end else begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage_q[STAGES];

endmodule
