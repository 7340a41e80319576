// Four-channel analog TV demodulator: four channel partitions, the shared
// correlator, the register port and the stream port registers.
module mapocho_atvd (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // channelizer streams
  input  logic [23:0] iq0_data,
  input  logic        iq0_valid,
  input  logic [23:0] iq1_data,
  input  logic        iq1_valid,
  input  logic [23:0] iq2_data,
  input  logic        iq2_valid,
  input  logic [23:0] iq3_data,
  input  logic        iq3_valid,

  // video streams
  output logic [9:0]  vid0_luma,
  output logic        vid0_hsync,
  output logic        vid0_vsync,
  output logic        vid0_field,
  output logic        vid0_valid,
  output logic [9:0]  vid1_luma,
  output logic        vid1_hsync,
  output logic        vid1_vsync,
  output logic        vid1_field,
  output logic        vid1_valid,
  output logic [9:0]  vid2_luma,
  output logic        vid2_hsync,
  output logic        vid2_vsync,
  output logic        vid2_field,
  output logic        vid2_valid,
  output logic [9:0]  vid3_luma,
  output logic        vid3_hsync,
  output logic        vid3_vsync,
  output logic        vid3_field,
  output logic        vid3_valid,

  // audio streams
  output logic [15:0] aud0_left,
  output logic [15:0] aud0_right,
  output logic        aud0_valid,
  output logic [15:0] aud1_left,
  output logic [15:0] aud1_right,
  output logic        aud1_valid,
  output logic [15:0] aud2_left,
  output logic [15:0] aud2_right,
  output logic        aud2_valid,
  output logic [15:0] aud3_left,
  output logic [15:0] aud3_right,
  output logic        aud3_valid,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // PORT SHELL: the units are instantiated here

  assign scan_out = 10'd0;

endmodule
