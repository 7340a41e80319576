// Configuration register clocked through its own gate when written
module ch_config_register #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic write_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= data;
    end
  end

endmodule
