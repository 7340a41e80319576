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
  // scan_in[9:8] feed the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  logic             core_reset_n;
  logic             top_reset_n;
  logic             io_reset_n;
  logic             reg_reset_n;
  logic             gate_test_enable;
  logic             reg_gate_test_enable;

  logic [3:0][23:0] iq_data_pin;
  logic [3:0]       iq_valid_pin;
  logic [3:0][23:0] iq_data;
  logic [3:0]       iq_valid;
  logic [3:0][9:0]  vid_luma;
  logic [3:0]       vid_hsync;
  logic [3:0]       vid_vsync;
  logic [3:0]       vid_field;
  logic [3:0]       vid_valid;
  logic [3:0][9:0]  vid_luma_pin;
  logic [3:0]       vid_hsync_pin;
  logic [3:0]       vid_vsync_pin;
  logic [3:0]       vid_field_pin;
  logic [3:0]       vid_valid_pin;
  logic [3:0][15:0] aud_left;
  logic [3:0][15:0] aud_right;
  logic [3:0]       aud_valid;
  logic [3:0][15:0] aud_left_pin;
  logic [3:0][15:0] aud_right_pin;
  logic [3:0]       aud_valid_pin;

  logic             bus_req;
  logic             bus_we;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             bus_ack;
  logic [31:0]      bus_rdata;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic             win_req;
  logic             win_ack;
  logic [31:0]      win_rdata;

  logic [31:0]      irq_status;
  logic [31:0]      irq_mask;
  logic             irq_status_clear;
  logic             irq_mask_write;
  logic [3:0]       evt_gcr_done;
  logic [3:0]       evt_overflow;
  logic [3:0]       evt_sync_lost;

  logic             corr_start;
  logic [1:0]       corr_channel;
  logic [9:0]       peak_guard;
  logic             corr_busy;
  logic             corr_accepted;
  logic             corr_refused;
  logic             corr_done;
  logic [15:0]      corr_cycles;
  logic [3:0]       peak_count;
  logic [3:0]       gcr_done;
  logic [3:0]       gcr_lock;
  logic [3:0]       gcr_rd_req;
  logic [9:0]       gcr_rd_addr;
  logic [3:0][31:0] gcr_rd_data;
  logic [3:0]       gcr_rd_valid;

  // ------------------------------------------------------------------ resets

  // The partitions retime core_reset_n by one register, and the top's own
  // clk_core logic does the same, so every register leaves reset together.
  // The stream port registers in the south strip have a retiming register
  // of their own, since one tree could not reach both strips in a cycle.
  reset_sync #(
    .STAGES      (2),
    .GATE_OUTPUT (1'b0)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync #(
    .STAGES (1)
  ) u_top_reset (
    .clk       (clk_core),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (top_reset_n)
  );

  reset_sync #(
    .STAGES (1)
  ) u_io_reset (
    .clk       (clk_core),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (io_reset_n)
  );

  reset_sync #(
    .STAGES      (2),
    .GATE_OUTPUT (1'b0)
  ) u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // every clock gate is open in scan test, and in reset so that the
  // registers behind a gate see edges while reset is asserted
  assign gate_test_enable     = scan_en | test_mode | !top_reset_n;
  assign reg_gate_test_enable = scan_en | test_mode | !reg_reset_n;

  // ------------------------------------------------------------ stream ports
  assign iq_data_pin[0]  = iq0_data;
  assign iq_valid_pin[0] = iq0_valid;
  assign iq_data_pin[1]  = iq1_data;
  assign iq_valid_pin[1] = iq1_valid;
  assign iq_data_pin[2]  = iq2_data;
  assign iq_valid_pin[2] = iq2_valid;
  assign iq_data_pin[3]  = iq3_data;
  assign iq_valid_pin[3] = iq3_valid;
  assign vid0_luma  = vid_luma_pin[0];
  assign vid0_hsync = vid_hsync_pin[0];
  assign vid0_vsync = vid_vsync_pin[0];
  assign vid0_field = vid_field_pin[0];
  assign vid0_valid = vid_valid_pin[0];
  assign aud0_left  = aud_left_pin[0];
  assign aud0_right = aud_right_pin[0];
  assign aud0_valid = aud_valid_pin[0];
  assign vid1_luma  = vid_luma_pin[1];
  assign vid1_hsync = vid_hsync_pin[1];
  assign vid1_vsync = vid_vsync_pin[1];
  assign vid1_field = vid_field_pin[1];
  assign vid1_valid = vid_valid_pin[1];
  assign aud1_left  = aud_left_pin[1];
  assign aud1_right = aud_right_pin[1];
  assign aud1_valid = aud_valid_pin[1];
  assign vid2_luma  = vid_luma_pin[2];
  assign vid2_hsync = vid_hsync_pin[2];
  assign vid2_vsync = vid_vsync_pin[2];
  assign vid2_field = vid_field_pin[2];
  assign vid2_valid = vid_valid_pin[2];
  assign aud2_left  = aud_left_pin[2];
  assign aud2_right = aud_right_pin[2];
  assign aud2_valid = aud_valid_pin[2];
  assign vid3_luma  = vid_luma_pin[3];
  assign vid3_hsync = vid_hsync_pin[3];
  assign vid3_vsync = vid_vsync_pin[3];
  assign vid3_field = vid_field_pin[3];
  assign vid3_valid = vid_valid_pin[3];
  assign aud3_left  = aud_left_pin[3];
  assign aud3_right = aud_right_pin[3];
  assign aud3_valid = aud_valid_pin[3];
  top_io u_io (
    .clk           (clk_core),
    .rst_n         (io_reset_n),
    .iq_data_pin   (iq_data_pin),
    .iq_valid_pin  (iq_valid_pin),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .vid_luma      (vid_luma),
    .vid_hsync     (vid_hsync),
    .vid_vsync     (vid_vsync),
    .vid_field     (vid_field),
    .vid_valid     (vid_valid),
    .vid_luma_pin  (vid_luma_pin),
    .vid_hsync_pin (vid_hsync_pin),
    .vid_vsync_pin (vid_vsync_pin),
    .vid_field_pin (vid_field_pin),
    .vid_valid_pin (vid_valid_pin),
    .aud_left      (aud_left),
    .aud_right     (aud_right),
    .aud_valid     (aud_valid),
    .aud_left_pin  (aud_left_pin),
    .aud_right_pin (aud_right_pin),
    .aud_valid_pin (aud_valid_pin)
  );

  // ------------------------------------------------------------------ channels
  atvd_channel u_channel0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .iq_data       (iq_data[0]),
    .iq_valid      (iq_valid[0]),
    .vid_luma      (vid_luma[0]),
    .vid_hsync     (vid_hsync[0]),
    .vid_vsync     (vid_vsync[0]),
    .vid_field     (vid_field[0]),
    .vid_valid     (vid_valid[0]),
    .aud_left      (aud_left[0]),
    .aud_right     (aud_right[0]),
    .aud_valid     (aud_valid[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_we        (bus_we),
    .cfg_addr      (bus_addr[11:0]),
    .cfg_wdata     (bus_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .gcr_lock      (gcr_lock[0]),
    .gcr_rd_req    (gcr_rd_req[0]),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (gcr_rd_data[0]),
    .gcr_rd_valid  (gcr_rd_valid[0]),
    .gcr_done      (gcr_done[0]),
    .evt_gcr_done  (evt_gcr_done[0]),
    .evt_overflow  (evt_overflow[0]),
    .evt_sync_lost (evt_sync_lost[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  atvd_channel u_channel1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .iq_data       (iq_data[1]),
    .iq_valid      (iq_valid[1]),
    .vid_luma      (vid_luma[1]),
    .vid_hsync     (vid_hsync[1]),
    .vid_vsync     (vid_vsync[1]),
    .vid_field     (vid_field[1]),
    .vid_valid     (vid_valid[1]),
    .aud_left      (aud_left[1]),
    .aud_right     (aud_right[1]),
    .aud_valid     (aud_valid[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_we        (bus_we),
    .cfg_addr      (bus_addr[11:0]),
    .cfg_wdata     (bus_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .gcr_lock      (gcr_lock[1]),
    .gcr_rd_req    (gcr_rd_req[1]),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (gcr_rd_data[1]),
    .gcr_rd_valid  (gcr_rd_valid[1]),
    .gcr_done      (gcr_done[1]),
    .evt_gcr_done  (evt_gcr_done[1]),
    .evt_overflow  (evt_overflow[1]),
    .evt_sync_lost (evt_sync_lost[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  atvd_channel u_channel2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .iq_data       (iq_data[2]),
    .iq_valid      (iq_valid[2]),
    .vid_luma      (vid_luma[2]),
    .vid_hsync     (vid_hsync[2]),
    .vid_vsync     (vid_vsync[2]),
    .vid_field     (vid_field[2]),
    .vid_valid     (vid_valid[2]),
    .aud_left      (aud_left[2]),
    .aud_right     (aud_right[2]),
    .aud_valid     (aud_valid[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_we        (bus_we),
    .cfg_addr      (bus_addr[11:0]),
    .cfg_wdata     (bus_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .gcr_lock      (gcr_lock[2]),
    .gcr_rd_req    (gcr_rd_req[2]),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (gcr_rd_data[2]),
    .gcr_rd_valid  (gcr_rd_valid[2]),
    .gcr_done      (gcr_done[2]),
    .evt_gcr_done  (evt_gcr_done[2]),
    .evt_overflow  (evt_overflow[2]),
    .evt_sync_lost (evt_sync_lost[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  atvd_channel u_channel3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .iq_data       (iq_data[3]),
    .iq_valid      (iq_valid[3]),
    .vid_luma      (vid_luma[3]),
    .vid_hsync     (vid_hsync[3]),
    .vid_vsync     (vid_vsync[3]),
    .vid_field     (vid_field[3]),
    .vid_valid     (vid_valid[3]),
    .aud_left      (aud_left[3]),
    .aud_right     (aud_right[3]),
    .aud_valid     (aud_valid[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_we        (bus_we),
    .cfg_addr      (bus_addr[11:0]),
    .cfg_wdata     (bus_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .gcr_lock      (gcr_lock[3]),
    .gcr_rd_req    (gcr_rd_req[3]),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (gcr_rd_data[3]),
    .gcr_rd_valid  (gcr_rd_valid[3]),
    .gcr_done      (gcr_done[3]),
    .evt_gcr_done  (evt_gcr_done[3]),
    .evt_overflow  (evt_overflow[3]),
    .evt_sync_lost (evt_sync_lost[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // -------------------------------------------------------- register access

  top_regport u_regport (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_reset_n),
    .reg_test_enable (reg_gate_test_enable),
    .clk             (clk_core),
    .rst_n           (top_reset_n),
    .test_enable     (gate_test_enable),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bus_req         (bus_req),
    .bus_we          (bus_we),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata)
  );

  top_regbus u_regbus (
    .clk              (clk_core),
    .rst_n            (top_reset_n),
    .test_enable      (gate_test_enable),
    .bus_req          (bus_req),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata[9:0]),
    .bus_ack          (bus_ack),
    .bus_rdata        (bus_rdata),
    .irq_status       (irq_status),
    .irq_mask         (irq_mask),
    .irq_status_clear (irq_status_clear),
    .irq_mask_write   (irq_mask_write),
    .corr_start       (corr_start),
    .corr_channel     (corr_channel),
    .peak_guard       (peak_guard),
    .corr_busy        (corr_busy),
    .corr_accepted    (corr_accepted),
    .corr_refused     (corr_refused),
    .corr_done        (corr_done),
    .corr_cycles      (corr_cycles),
    .peak_count       (peak_count),
    .win_req          (win_req),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  top_irq u_irq (
    .clk              (clk_core),
    .rst_n            (top_reset_n),
    .test_enable      (gate_test_enable),
    .clk_reg          (clk_reg),
    .rst_reg_n        (reg_reset_n),
    .evt_gcr_done     (evt_gcr_done),
    .evt_overflow     (evt_overflow),
    .evt_sync_lost    (evt_sync_lost),
    .evt_corr_done    (corr_done),
    .evt_corr_refused (corr_refused),
    .status_clear     (irq_status_clear),
    .mask_write       (irq_mask_write),
    .write_data       (bus_wdata),
    .status           (irq_status),
    .mask             (irq_mask),
    .reg_irq          (reg_irq)
  );

  // -------------------------------------------------------------- correlator

  top_corr u_corr (
    .clk           (clk_core),
    .rst_n         (top_reset_n),
    .test_enable   (gate_test_enable),
    .start         (corr_start),
    .start_channel (corr_channel),
    .start_guard   (peak_guard),
    .busy          (corr_busy),
    .accepted      (corr_accepted),
    .refused       (corr_refused),
    .done          (corr_done),
    .cycles        (corr_cycles),
    .peak_count    (peak_count),
    .win_req       (win_req),
    .win_we        (bus_we),
    .win_profile   (bus_addr[11]),
    .win_addr      (bus_addr[9:0]),
    .win_wdata     (bus_wdata),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata),
    .gcr_done      (gcr_done),
    .gcr_lock      (gcr_lock),
    .gcr_rd_req    (gcr_rd_req),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (gcr_rd_data),
    .gcr_rd_valid  (gcr_rd_valid)
  );

  // The top's own chains 8 and 9 are stitched by the flow.
  assign scan_out[9:8] = 2'b00;

endmodule
