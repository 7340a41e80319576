// Correlator reference bank: 32 words, each behind its own write clock gate
module top_corr_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,

  input  logic [4:0]  read_word,
  output logic [31:0] read_data
);

  logic [31:0][31:0] words;

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_word == 5'(w)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= write_data;
      end
    end

    assign words[w] = word_q;
  end

  assign read_data = words[read_word];

endmodule
