// Reset asserted asynchronously and released after STAGES clock edges.
// test_mode hands the raw reset through, so scan controls it.
module reset_sync #(
  parameter int STAGES      = 2,
  parameter bit GATE_OUTPUT = 1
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

  // Where the input is itself a synchronized reset (GATE_OUTPUT), the output
  // is the last stage ANDed with the input, so it follows a low input at
  // once, as the cleared stages do in silicon. A simulation that starts with
  // that input already low sees no falling edge, and without the gate the
  // stages would keep their random start values until the first clock edge.
  // The gate is a library cell with a fixed name, so that the constraints
  // can name the input's path through it. A synchronizer of a raw reset pin
  // keeps the plain form, so that the raw reset reaches its stages alone.
  if (GATE_OUTPUT) begin : g_gate
    logic release_n;

    assign release_n = test_mode | stage_q[STAGES];

    sg13g2_and2_1 u_release_gate (
      .A (rst_in_n),
      .B (release_n),
      .X (rst_out_n)
    );
  end else begin : g_plain
    // The bypass is a library mux with test_mode on its select. Written as
    // a conditional, it was once mapped to NAND gates in which the raw
    // reset reconverged with the last stage, so the raw reset reached the
    // whole domain in functional mode, for timing and the crossing check.
    sg13g2_mux2_1 u_bypass (
      .A0 (stage_q[STAGES]),
      .A1 (rst_in_n),
      .S  (test_mode),
      .X  (rst_out_n)
    );
  end

  // The input reaches the output only while falling: a rise of the output
  // comes from the last stage, one edge after the input was already high.
  // The constraints take the input's path through the gate out of the
  // release timing on this ground.
  /* verilator lint_off SYNCASYNCNET */
  property release_from_last_stage;
    @(posedge clk) disable iff (test_mode)
      $rose(rst_out_n) |-> $past(rst_in_n);
  endproperty
  assert property (release_from_last_stage)
    else $error("reset_sync: output released by the input itself");
  /* verilator lint_on SYNCASYNCNET */

endmodule
