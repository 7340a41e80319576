// Four-state reset check of the top's netlist with the partitions' netlists
`timescale 1ns / 1ps
module top_reset_tb;

  localparam real CORE_PERIOD  = 7.142;  // the grade's clk_core period (no delays are simulated)
  localparam real REG_PERIOD   = 40.0;
  localparam int  CORE_RESET   = 16;
  localparam int  REG_RESET    = 4;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  SAMPLES      = 3000;
  localparam int  READS        = 8;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic [23:0] iq_data;
  logic        iq_valid;
  logic        reg_req;
  logic [15:0] reg_addr;
  logic [9:0]  vid_luma [4];
  logic        vid_hsync [4];
  logic        vid_vsync [4];
  logic        vid_field [4];
  logic        vid_valid [4];
  logic [15:0] aud_left [4];
  logic [15:0] aud_right [4];
  logic        aud_valid [4];
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [9:0]  scan_out;

  // every channel gets the same samples
  mapocho_atvd dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .iq0_data   (iq_data),
    .iq0_valid  (iq_valid),
    .iq1_data   (iq_data),
    .iq1_valid  (iq_valid),
    .iq2_data   (iq_data),
    .iq2_valid  (iq_valid),
    .iq3_data   (iq_data),
    .iq3_valid  (iq_valid),
    .vid0_luma  (vid_luma[0]),
    .vid0_hsync (vid_hsync[0]),
    .vid0_vsync (vid_vsync[0]),
    .vid0_field (vid_field[0]),
    .vid0_valid (vid_valid[0]),
    .vid1_luma  (vid_luma[1]),
    .vid1_hsync (vid_hsync[1]),
    .vid1_vsync (vid_vsync[1]),
    .vid1_field (vid_field[1]),
    .vid1_valid (vid_valid[1]),
    .vid2_luma  (vid_luma[2]),
    .vid2_hsync (vid_hsync[2]),
    .vid2_vsync (vid_vsync[2]),
    .vid2_field (vid_field[2]),
    .vid2_valid (vid_valid[2]),
    .vid3_luma  (vid_luma[3]),
    .vid3_hsync (vid_hsync[3]),
    .vid3_vsync (vid_vsync[3]),
    .vid3_field (vid_field[3]),
    .vid3_valid (vid_valid[3]),
    .aud0_left  (aud_left[0]),
    .aud0_right (aud_right[0]),
    .aud0_valid (aud_valid[0]),
    .aud1_left  (aud_left[1]),
    .aud1_right (aud_right[1]),
    .aud1_valid (aud_valid[1]),
    .aud2_left  (aud_left[2]),
    .aud2_right (aud_right[2]),
    .aud2_valid (aud_valid[2]),
    .aud3_left  (aud_left[3]),
    .aud3_right (aud_right[3]),
    .aud3_valid (aud_valid[3]),
    .reg_req    (reg_req),
    .reg_we     (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // control outputs at every edge, and what each valid qualifies while it is high
  bit    core_checking;
  bit    reg_checking;
  int    unknown_control;
  int    unknown_qualified;
  int    edges;
  int    reg_edges;
  int    video_words;
  int    audio_words;
  int    reads;
  string unknown_data;

  task automatic control(string name, logic value, int edge_count);
    if ($isunknown(value)) begin
      unknown_control++;
      if (unknown_control <= 10) $display("GATES unknown %s at edge %0d", name, edge_count);
    end
  endtask

  task automatic qualified(string name, logic valid, logic [31:0] value, int edge_count);
    if (valid === 1'b1 && $isunknown(value)) begin
      unknown_qualified++;
      if (unknown_qualified <= 10) $display("GATES unknown %s with its valid at edge %0d", name, edge_count);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checking) begin
      edges++;
      for (int c = 0; c < 4; c++) begin
        control($sformatf("vid%0d_valid", c), vid_valid[c], edges);
        control($sformatf("aud%0d_valid", c), aud_valid[c], edges);
        qualified($sformatf("vid%0d_hsync", c), vid_valid[c], vid_hsync[c], edges);
        qualified($sformatf("vid%0d_vsync", c), vid_valid[c], vid_vsync[c], edges);
        qualified($sformatf("vid%0d_field", c), vid_valid[c], vid_field[c], edges);
        qualified($sformatf("vid%0d_luma", c), vid_valid[c], vid_luma[c], edges);
        qualified($sformatf("aud%0d_left", c), aud_valid[c], aud_left[c], edges);
        qualified($sformatf("aud%0d_right", c), aud_valid[c], aud_right[c], edges);
        if (vid_valid[c] === 1'b1) video_words++;
        if (aud_valid[c] === 1'b1) audio_words++;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checking) begin
      reg_edges++;
      control("reg_ack", reg_ack, reg_edges);
      control("reg_irq", reg_irq, reg_edges);
      qualified("reg_rdata", reg_ack, reg_rdata, reg_edges);
    end
  end

  // one read as a four-phase handshake, inputs changed in the middle of a clk_reg cycle
  task automatic reg_read(logic [15:0] address);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b1) reads++;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  initial begin
    logic [23:0] lfsr;
    core_checking = 1'b0;
    reg_checking = 1'b0;
    unknown_control = 0;
    unknown_qualified = 0;
    edges = 0;
    reg_edges = 0;
    video_words = 0;
    audio_words = 0;
    reads = 0;
    iq_data = '0;
    iq_valid = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;

    // both resets from an unknown start at their minimum lengths, then idle cycles
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_checking = 1'b1;
      end
    join
    wait (edges == IDLE_CYCLES);

    unknown_data = "";
    for (int c = 0; c < 4; c++) begin
      if ($isunknown({vid_hsync[c], vid_vsync[c], vid_field[c]})) unknown_data = {unknown_data, $sformatf(" vid%0d flags", c)};
      if ($isunknown(vid_luma[c])) unknown_data = {unknown_data, $sformatf(" vid%0d_luma", c)};
      if ($isunknown({aud_left[c], aud_right[c]})) unknown_data = {unknown_data, $sformatf(" aud%0d", c)};
    end
    if ($isunknown(reg_rdata)) unknown_data = {unknown_data, " reg_rdata"};
    if ($isunknown(scan_out)) unknown_data = {unknown_data, " scan_out"};
    $display("GATES unknown after the idle cycles, not checked:%s", unknown_data == "" ? " none" : unknown_data);

    // a sample every four cycles on every channel, and register reads in mid-stream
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
        reg_read(16'h0000);
        reg_read(16'h0001);
        reg_read(16'h0004);
        reg_read(16'h1000);
        reg_read(16'h2003);
        reg_read(16'h3008);
        reg_read(16'h400A);
        reg_read(16'h0120);
      end
    join
    repeat (100) @(negedge clk_core);
    core_checking = 1'b0;
    reg_checking = 1'b0;

    $display("GATES checked %0d edges, %0d unknown control outputs, %0d unknown while valid",
             edges, unknown_control, unknown_qualified);
    $display("GATES seen %0d video words, %0d audio words, %0d of %0d reads",
             video_words, audio_words, reads, READS);
    if (reg_edges > 0 && unknown_control == 0 && unknown_qualified == 0 && video_words > 0 && reads == READS) begin
      $display("GATES RESET PASS");
    end else begin
      $error("GATES RESET FAIL");
    end
    $finish;
  end

endmodule
