// Two-port 512x32 kit SRAM: port A writes, port B reads. Both ports are
// clocked on the falling edge of clk, so a read sampled in the middle of
// cycle C has a cycle and a half to reach rdata_q, which loads at the end of
// cycle C + 1. Neither port is accessed in two consecutive cycles. The capture
// register is clocked through a gate that only that cycle opens.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata,
  output logic        rvalid
);

  logic        read_d1;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        read_clk;
  logic [31:0] dout;
  logic [31:0] unused_dout;
  logic        macro_clk;

  // The slowest read takes longer than a cycle at the slow corner, so the
  // macro samples its inputs half a cycle after they launch.
  clock_inverter u_clock_invert (
    .clk          (clk),
    .inverted_clk (macro_clk)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (write),
    .A_WEN       (write),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (macro_clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1  <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_d1  <= read;
      rvalid_q <= read_d1;
    end
  end

  // capture at the end of the cycle after the read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_d1),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_d1) begin
      rdata_q <= dout;
    end
  end

  assign rdata  = rdata_q;
  assign rvalid = rvalid_q;

  // access rules: neither port is accessed in two consecutive cycles
  property no_back_to_back_write;
    @(posedge clk) disable iff (!rst_n) write |=> !write;
  endproperty
  assert property (no_back_to_back_write) else $error("sram_2p_512x32: write in two consecutive cycles");

  property no_back_to_back_read;
    @(posedge clk) disable iff (!rst_n) read |=> !read;
  endproperty
  assert property (no_back_to_back_read) else $error("sram_2p_512x32: read in two consecutive cycles");

  property no_read_of_written_word;
    @(posedge clk) disable iff (!rst_n) !(read && write && (raddr == waddr));
  endproperty
  assert property (no_read_of_written_word) else $error("sram_2p_512x32: read and write of one word in one cycle");

  // a word being read is not written before its read is done
  property no_write_of_word_being_read;
    @(posedge clk) disable iff (!rst_n) read |=> !(write && (waddr == $past(raddr)));
  endproperty
  assert property (no_write_of_word_being_read) else $error("sram_2p_512x32: write of a word in the cycle after its read");

endmodule
