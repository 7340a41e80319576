// Scan shift through the channel partition's netlist
`timescale 1ns / 1ps
module channel_scan_tb;

  logic        clk;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  logic [9:0]  vid_luma;
  logic        vid_hsync;
  logic        vid_vsync;
  logic        vid_field;
  logic        vid_valid;
  logic [15:0] aud_left;
  logic [15:0] aud_right;
  logic        aud_valid;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [31:0] gcr_rd_data;
  logic        gcr_rd_valid;
  logic        gcr_done;
  logic        evt_gcr_done;
  logic        evt_overflow;
  logic        evt_sync_lost;

  scan_shift #(.CHAINS(2)) u_shift (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // reset released, functional inputs idle
  atvd_channel dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .iq_data       (24'd0),
    .iq_valid      (1'b0),
    .vid_luma      (vid_luma),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .vid_field     (vid_field),
    .vid_valid     (vid_valid),
    .aud_left      (aud_left),
    .aud_right     (aud_right),
    .aud_valid     (aud_valid),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .gcr_lock      (1'b0),
    .gcr_rd_req    (1'b0),
    .gcr_rd_addr   (10'd0),
    .gcr_rd_data   (gcr_rd_data),
    .gcr_rd_valid  (gcr_rd_valid),
    .gcr_done      (gcr_done),
    .evt_gcr_done  (evt_gcr_done),
    .evt_overflow  (evt_overflow),
    .evt_sync_lost (evt_sync_lost),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
