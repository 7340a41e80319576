// Four-state check: no control output of the top is unknown after reset
module mapocho_atvd_xcheck_tb;

  localparam int SAMPLES = 2500;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic [23:0] iq_data;
  logic        iq_valid;
  logic [9:0]  vid_luma [4];
  logic        vid_hsync [4];
  logic        vid_vsync [4];
  logic        vid_field [4];
  logic        vid_valid [4];
  logic [15:0] aud_left [4];
  logic [15:0] aud_right [4];
  logic        aud_valid [4];
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [9:0]  scan_out;

  bit          checking;
  int unsigned control_errors;
  int unsigned data_errors;
  int unsigned video_words;
  int unsigned audio_words;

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
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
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
    forever #3.846 clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // Control outputs at every edge, data words when their valid is high
  always @(posedge clk_core) begin
    if (checking) begin
      for (int c = 0; c < 4; c++) begin
        if ($isunknown({vid_valid[c], aud_valid[c]})) begin
          control_errors++;
          $error("channel %0d: vid_valid %b, aud_valid %b", c, vid_valid[c], aud_valid[c]);
        end
        if (vid_valid[c] === 1'b1) begin
          video_words++;
          if ($isunknown({vid_hsync[c], vid_vsync[c], vid_field[c]})) begin
            control_errors++;
            $error("channel %0d: video flags %b%b%b", c, vid_hsync[c], vid_vsync[c], vid_field[c]);
          end
          if ($isunknown(vid_luma[c])) begin
            data_errors++;
            if (data_errors <= 8) $error("channel %0d: vid_luma %b", c, vid_luma[c]);
          end
        end
        if (aud_valid[c] === 1'b1) begin
          audio_words++;
          if ($isunknown({aud_left[c], aud_right[c]})) begin
            data_errors++;
            if (data_errors <= 8) $error("channel %0d: audio %h %h", c, aud_left[c], aud_right[c]);
          end
        end
      end
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      if ($isunknown({reg_ack, reg_irq})) begin
        control_errors++;
        $error("reg_ack %b, reg_irq %b", reg_ack, reg_irq);
      end
      if (reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata)) begin
        data_errors++;
        $error("reg_rdata %h", reg_rdata);
      end
    end
  end

  // Inputs change in the middle of a clk_reg cycle
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    int waited;
    @(negedge clk_reg);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= 200) begin
      control_errors++;
      $error("no complete transfer at 0x%04h", addr);
    end
  endtask

  // Resets from an unknown start, then samples and a few register transfers
  initial begin
    logic [23:0] lfsr;
    checking   = 1'b0;
    control_errors = 0;
    data_errors = 0;
    video_words = 0;
    audio_words = 0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    iq_data    = '0;
    iq_valid   = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_reg);
    checking = 1'b1;

    fork
      begin
        lfsr = 24'h5A3C01;
        for (int n = 0; n < SAMPLES; n++) begin
          @(negedge clk_core);
          lfsr     = {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
          iq_data  = lfsr;
          iq_valid = 1'b1;
          @(negedge clk_core);
          iq_valid = 1'b0;
          repeat (2) @(negedge clk_core);
        end
      end
      begin
        reg_access(1'b0, 16'h0000, '0);
        reg_access(1'b1, 16'h0002, 32'h00037777);
        reg_access(1'b0, 16'h0001, '0);
        reg_access(1'b0, 16'h1000, '0);
        reg_access(1'b1, 16'h2006, 32'h01440400);
        reg_access(1'b0, 16'h3008, '0);
      end
    join
    repeat (200) @(posedge clk_core);

    $display("%0d video and %0d audio words; %0d unknown control outputs, %0d unknown data words",
             video_words, audio_words, control_errors, data_errors);
    if (control_errors == 0 && data_errors == 0 && video_words > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
