// Single-port 512x32 kit SRAM. Read data is captured two cycles after the
// read, so a port is never read in two consecutive cycles (the constraints
// carry a two-cycle path from the macro clock to rdata_q).
module sram_1p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [31:0] dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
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

  // capture two cycles after the read
  always_ff @(posedge clk) begin
    if (read_d1) begin
      rdata_q <= dout;
    end
  end

  assign rdata  = rdata_q;
  assign rvalid = rvalid_q;

  // access rule
  property no_back_to_back_read;
    @(posedge clk) disable iff (!rst_n) read |=> !read;
  endproperty
  assert property (no_back_to_back_read) else $error("sram_1p_512x32: read in two consecutive cycles");

  property no_read_with_write;
    @(posedge clk) disable iff (!rst_n) !(read && write);
  endproperty
  assert property (no_read_with_write) else $error("sram_1p_512x32: read and write in one cycle");

endmodule
