// Four-state reset check of the channel partition's netlist
`timescale 1ns / 1ps
module channel_reset_tb;

  localparam real PERIOD       = 7.142;  // the grade's clk_core period (no delays are simulated)
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  SAMPLES      = 3000;
  localparam int  READS        = 7;

  logic        clk_core;
  logic        rst_core_n;
  logic [23:0] iq_data;
  logic        iq_valid;
  logic        cfg_req;
  logic [11:0] cfg_addr;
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
    .cfg_we        (1'b0),
    .cfg_addr      (cfg_addr),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  // control outputs at every edge, and what each valid qualifies while it is high
  bit    checking;
  int    unknown_control;
  int    unknown_qualified;
  int    edges;
  int    video_words;
  int    audio_words;
  int    reads;
  string unknown_data;

  task automatic control(string name, logic value);
    if ($isunknown(value)) begin
      unknown_control++;
      if (unknown_control <= 10) $display("GATES unknown %s at edge %0d", name, edges);
    end
  endtask

  task automatic qualified(string name, logic valid, logic [31:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      unknown_qualified++;
      if (unknown_qualified <= 10) $display("GATES unknown %s with its valid at edge %0d", name, edges);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      edges++;
      control("vid_valid", vid_valid);
      control("aud_valid", aud_valid);
      control("cfg_ack", cfg_ack);
      control("gcr_rd_valid", gcr_rd_valid);
      control("gcr_done", gcr_done);
      control("evt_gcr_done", evt_gcr_done);
      control("evt_overflow", evt_overflow);
      control("evt_sync_lost", evt_sync_lost);
      qualified("vid_hsync", vid_valid, vid_hsync);
      qualified("vid_vsync", vid_valid, vid_vsync);
      qualified("vid_field", vid_valid, vid_field);
      qualified("vid_luma", vid_valid, vid_luma);
      qualified("aud_left", aud_valid, aud_left);
      qualified("aud_right", aud_valid, aud_right);
      qualified("cfg_rdata", cfg_ack, cfg_rdata);
      qualified("gcr_rd_data", gcr_rd_valid, gcr_rd_data);
      if (vid_valid === 1'b1) video_words++;
      if (aud_valid === 1'b1) audio_words++;
    end
  end

  // one read, inputs changed in the middle of the cycle
  task automatic cfg_read(logic [11:0] address);
    int waited;
    @(negedge clk_core);
    cfg_addr = address;
    cfg_req = 1'b1;
    @(negedge clk_core);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 50) begin
      @(negedge clk_core);
      waited++;
    end
    if (cfg_ack === 1'b1) reads++;
  endtask

  initial begin
    logic [23:0] lfsr;
    checking = 1'b0;
    unknown_control = 0;
    unknown_qualified = 0;
    edges = 0;
    video_words = 0;
    audio_words = 0;
    reads = 0;
    iq_data = '0;
    iq_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_addr = '0;

    // reset from an unknown start at its minimum length, then idle cycles
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    wait (edges == IDLE_CYCLES);

    unknown_data = "";
    if ($isunknown({vid_hsync, vid_vsync, vid_field})) unknown_data = {unknown_data, " video flags"};
    if ($isunknown(vid_luma)) unknown_data = {unknown_data, " vid_luma"};
    if ($isunknown({aud_left, aud_right})) unknown_data = {unknown_data, " audio"};
    if ($isunknown(cfg_rdata)) unknown_data = {unknown_data, " cfg_rdata"};
    if ($isunknown(gcr_rd_data)) unknown_data = {unknown_data, " gcr_rd_data"};
    if ($isunknown(scan_out)) unknown_data = {unknown_data, " scan_out"};
    $display("GATES unknown after the idle cycles, not checked:%s", unknown_data == "" ? " none" : unknown_data);

    // a sample every four cycles, and register reads in mid-stream
    fork
      begin
        lfsr = 24'h5A3C01;
        for (int n = 0; n < SAMPLES; n++) begin
          @(negedge clk_core);
          lfsr = {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
          iq_data = lfsr;
          iq_valid = 1'b1;
          @(negedge clk_core);
          iq_valid = 1'b0;
          repeat (2) @(negedge clk_core);
        end
      end
      begin
        repeat (1000) @(negedge clk_core);
        cfg_read(12'h000);
        cfg_read(12'h002);
        cfg_read(12'h003);
        cfg_read(12'h008);
        cfg_read(12'h00A);
        cfg_read(12'h018);
        cfg_read(12'h100);
      end
    join
    repeat (100) @(negedge clk_core);
    checking = 1'b0;

    $display("GATES checked %0d edges, %0d unknown control outputs, %0d unknown while valid",
             edges, unknown_control, unknown_qualified);
    $display("GATES seen %0d video words, %0d audio words, %0d of %0d reads",
             video_words, audio_words, reads, READS);
    if (unknown_control == 0 && unknown_qualified == 0 && video_words > 0 && reads == READS) begin
      $display("GATES RESET PASS");
    end else begin
      $error("GATES RESET FAIL");
    end
    $finish;
  end

endmodule
