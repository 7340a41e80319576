// Single-port 512x32 kit SRAM. The macro is clocked on the falling edge of
// clk, so a read sampled in the middle of cycle C has a cycle and a half to
// reach rdata_q, which loads at the end of cycle C + 1. The port is not
// clocked into a new access in the cycle after any access. The capture
// register is clocked through a gate that only that cycle opens.
module sram_1p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        rvalid
);

  logic        read_d1;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        read_clk;
  logic [31:0] dout;
  logic        macro_clk;

  // The slowest read takes longer than a cycle at the slow corner, so the
  // macro samples its inputs half a cycle after they launch.
  clock_inverter u_clock_invert (
    .clk          (clk),
    .inverted_clk (macro_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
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

  // Access rule: the port is not clocked into a new access in the cycle after
  // any access. At the slow corner a read is not done before the macro's next
  // clock edge, and the kit's data give no write cycle at this period.
  property no_access_after_access;
    @(posedge clk) disable iff (!rst_n) (read || write) |=> !(read || write);
  endproperty
  assert property (no_access_after_access) else $error("sram_1p_512x32: access in the cycle after an access");
  property no_read_with_write;
    @(posedge clk) disable iff (!rst_n) !(read && write);
  endproperty
  assert property (no_read_with_write) else $error("sram_1p_512x32: read and write in one cycle");

endmodule
