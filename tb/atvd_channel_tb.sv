// Channel partition testbench
module atvd_channel_tb;

  logic        clk_core;
  logic        rst_core_n;
  logic [23:0] iq_data;
  logic        iq_valid;
  logic [9:0]  vid_luma;
  logic        vid_hsync;
  logic        vid_vsync;
  logic        vid_field;
  logic        vid_valid;
  logic [15:0] aud_left;
  logic [15:0] aud_right;
  logic        aud_valid;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        gcr_lock;
  logic        gcr_rd_req;
  logic [9:0]  gcr_rd_addr;
  logic [31:0] gcr_rd_data;
  logic        gcr_rd_valid;
  logic        gcr_done;
  logic        evt_gcr_done;
  logic        evt_overflow;
  logic        evt_sync_lost;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  atvd_channel dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .vid_luma      (vid_luma),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .vid_field     (vid_field),
    .vid_valid     (vid_valid),
    .aud_left      (aud_left),
    .aud_right     (aud_right),
    .aud_valid     (aud_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .gcr_lock      (gcr_lock),
    .gcr_rd_req    (gcr_rd_req),
    .gcr_rd_addr   (gcr_rd_addr),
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

  channel_bench bench (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .vid_luma      (vid_luma),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .vid_field     (vid_field),
    .vid_valid     (vid_valid),
    .aud_left      (aud_left),
    .aud_right     (aud_right),
    .aud_valid     (aud_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .gcr_lock      (gcr_lock),
    .gcr_rd_req    (gcr_rd_req),
    .gcr_rd_addr   (gcr_rd_addr),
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
