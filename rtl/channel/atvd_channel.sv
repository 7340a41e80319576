// One demodulator channel, hardened once and placed four times.
module atvd_channel #(
  parameter int DENSE_TAPS = 64
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // channelizer stream
  input  logic [23:0] iq_data,
  input  logic        iq_valid,

  // video stream
  output logic [9:0]  vid_luma,
  output logic        vid_hsync,
  output logic        vid_vsync,
  output logic        vid_field,
  output logic        vid_valid,

  // audio stream
  output logic [15:0] aud_left,
  output logic [15:0] aud_right,
  output logic        aud_valid,

  // register bus
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // correlator read port
  input  logic        gcr_lock,
  input  logic        gcr_rd_req,
  input  logic [9:0]  gcr_rd_addr,
  output logic [31:0] gcr_rd_data,
  output logic        gcr_rd_valid,
  output logic        gcr_done,

  // events
  output logic        evt_gcr_done,
  output logic        evt_overflow,
  output logic        evt_sync_lost,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // PORT SHELL: the units are instantiated here

  assign scan_out = 2'b00;

endmodule
