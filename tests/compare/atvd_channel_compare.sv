// Channel partition against release 2.4's, on one random channelizer stream
module atvd_channel_compare;

  int cycles_needed = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #2 clk = !clk;

  // shared inputs
  logic        iq_valid = 1'b0;
  logic [23:0] iq_data = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        gcr_lock = 1'b0;
  logic        gcr_rd_req = 1'b0;
  logic [9:0]  gcr_rd_addr = '0;

  // outputs, packed in the same order for both
  logic [9:0]  new_luma, old_luma;
  logic [3:0]  new_video_flags, old_video_flags;
  logic [15:0] new_left, old_left, new_right, old_right;
  logic        new_aud_valid, old_aud_valid;
  logic        new_ack, old_ack;
  logic [31:0] new_rdata, old_rdata;
  logic [31:0] new_gcr_data, old_gcr_data;
  logic [4:0]  new_events, old_events;
  logic [1:0]  new_scan, old_scan;

  atvd_channel #(.DENSE_TAPS(16)) u_new (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .vid_luma      (new_luma),
    .vid_hsync     (new_video_flags[0]),
    .vid_vsync     (new_video_flags[1]),
    .vid_field     (new_video_flags[2]),
    .vid_valid     (new_video_flags[3]),
    .aud_left      (new_left),
    .aud_right     (new_right),
    .aud_valid     (new_aud_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (new_ack),
    .cfg_rdata     (new_rdata),
    .gcr_lock      (gcr_lock),
    .gcr_rd_req    (gcr_rd_req),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (new_gcr_data),
    .gcr_rd_valid  (new_events[0]),
    .gcr_done      (new_events[1]),
    .evt_gcr_done  (new_events[2]),
    .evt_overflow  (new_events[3]),
    .evt_sync_lost (new_events[4]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (new_scan)
  );

  atvd_channel_old #(.DENSE_TAPS(16)) u_old (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .vid_luma      (old_luma),
    .vid_hsync     (old_video_flags[0]),
    .vid_vsync     (old_video_flags[1]),
    .vid_field     (old_video_flags[2]),
    .vid_valid     (old_video_flags[3]),
    .aud_left      (old_left),
    .aud_right     (old_right),
    .aud_valid     (old_aud_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (old_ack),
    .cfg_rdata     (old_rdata),
    .gcr_lock      (gcr_lock),
    .gcr_rd_req    (gcr_rd_req),
    .gcr_rd_addr   (gcr_rd_addr),
    .gcr_rd_data   (old_gcr_data),
    .gcr_rd_valid  (old_events[0]),
    .gcr_done      (old_events[1]),
    .evt_gcr_done  (old_events[2]),
    .evt_overflow  (old_events[3]),
    .evt_sync_lost (old_events[4]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (old_scan)
  );

  // Video is compared as a stream, because its latency may differ. Every
  // other port is compared in every cycle, audio data always and the other
  // data where it is qualified.
  logic [12:0] new_video [$];
  logic [12:0] old_video [$];
  int          new_count = 0;
  logic [12:0] video_word;
  logic [12:0] video_want;
  int          cycles = 0;
  int          video_samples = 0;
  int          video_errors = 0;
  int          port_errors = 0;
  int          audio_pairs = 0;
  int          reads = 0;
  int          gcr_words = 0;
  bit          fault = 1'b0;
  // After the first settings, +reads_only turns the random writes into reads.
  // A write that lands while video flows may reach another sample than in
  // release 2.4, since the resampled stream now reaches the equalizer two
  // cycles earlier, and the interface leaves that sample free.
  bit          reads_only = 1'b0;
  bit          running = 1'b0;
  bit          standards_seen [2];

  initial begin
    fault = $test$plusargs("fault");
    reads_only = $test$plusargs("reads_only");
    void'($value$plusargs("cycles=%d", cycles_needed));
  end

  task automatic port_error(input string name);
    port_errors++;
    if (port_errors < 10) $display("cycle %0d: %s differs from release 2.4", cycles, name);
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycles++;

      if (old_video_flags[3]) begin
        old_video.push_back({old_luma, old_video_flags[2:0]});
      end

      if (new_video_flags[3]) begin
        video_word = {new_luma, new_video_flags[2:0]};
        if (fault && new_count == 100) begin
          video_word[3] = !video_word[3];
        end
        new_video.push_back(video_word);
        new_count++;
      end

      while (new_video.size() > 0 && old_video.size() > 0) begin
        video_word = new_video.pop_front();
        video_want = old_video.pop_front();
        if (video_word !== video_want) begin
          video_errors++;
          if (video_errors < 10) $display("video %0d: new partition gave %h, release 2.4 %h", video_samples, video_word, video_want);
        end
        video_samples++;
      end

      if (new_aud_valid !== old_aud_valid) port_error("aud_valid");
      if (old_aud_valid) audio_pairs++;
      if ({new_left, new_right} !== {old_left, old_right}) port_error("aud_left/aud_right");
      if (new_ack !== old_ack) port_error("cfg_ack");
      if (old_ack) begin
        reads++;
        if (new_rdata !== old_rdata) port_error("cfg_rdata");
      end
      if (new_events !== old_events) port_error("gcr_rd_valid, gcr_done or an event");
      if (old_events[0]) begin
        gcr_words++;
        if (new_gcr_data !== old_gcr_data) port_error("gcr_rd_data");
      end
      if (new_scan !== old_scan) port_error("scan_out");
    end
  end

  // register bus, one request at a time
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req   <= 1'b1;
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    @(negedge clk);
    cfg_req   <= 1'b0;
    cfg_we    <= 1'($urandom());
    cfg_addr  <= 12'($urandom());
    cfg_wdata <= $urandom();
    repeat (8) @(negedge clk);
  endtask

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 5))
      0:       return 12'h100 + 12'($urandom_range(0, 15));
      1:       return 12'h018 + 12'($urandom_range(0, 7));
      2:       return 12'h400 + 12'($urandom_range(0, 1023));
      default: return 12'($urandom_range(0, 31));
    endcase
  endfunction

  // Inputs change on the falling edge to avoid races with the partitions'
  // sampling.
  int gap;
  int standard;

  // The reset falls before the first edge, so that no register starts unset.
  initial begin
    #1;
    rst_n <= 1'b0;
    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    running = 1'b1;
  end

  // channelizer stream: a sample every four cycles, sometimes a longer gap
  initial begin
    wait (running);
    forever begin
      gap = ($urandom_range(0, 3) == 0) ? 4 + $urandom_range(0, 6) : 4;
      iq_valid <= 1'b1;
      iq_data  <= $urandom();
      @(negedge clk);
      iq_valid <= 1'b0;
      iq_data  <= $urandom();
      repeat (gap - 1) @(negedge clk);
    end
  end

  // correlator: holds the lock for a while and reads the sums under it
  initial begin
    wait (running);
    forever begin
      repeat ($urandom_range(200, 3000)) @(negedge clk);
      gcr_lock <= 1'b1;
      repeat (4) @(negedge clk);
      repeat ($urandom_range(1, 60)) begin
        gcr_rd_req  <= 1'b1;
        gcr_rd_addr <= 10'($urandom());
        @(negedge clk);
        gcr_rd_req  <= 1'b0;
        repeat ($urandom_range(1, 20)) @(negedge clk);
      end
      repeat (4) @(negedge clk);
      gcr_lock <= 1'b0;
    end
  end

  // settings: each standard in turn, then random writes and reads
  initial begin
    wait (running);
    for (standard = 0; standard < 2; standard++) begin
      standards_seen[standard] = 1'b1;
      cfg_access(1'b1, 12'h001, 32'(standard));
      cfg_access(1'b1, 12'h00B, $urandom());
      cfg_access(1'b1, 12'h00C, $urandom_range(0, 32'h3fff_ffff));
      while (cycles < (standard + 1) * cycles_needed / 2) begin
        repeat ($urandom_range(0, 2000)) @(negedge clk);
        if ($urandom_range(0, 1) == 0) begin
          cfg_access(1'b0, random_address(), '0);
        end else if (reads_only) begin
          cfg_access(1'b0, random_address(), '0);
        end else if ($urandom_range(0, 7) == 0) begin
          cfg_access(1'b1, 12'h010, $urandom() | ($urandom_range(0, 1) << 31));
        end else begin
          cfg_access(1'b1, 12'($urandom_range(3, 31)), $urandom());
        end
      end
    end

    repeat (400) @(negedge clk);
    $display("%0d cycles, %0d video samples (%0d still queued), %0d audio pairs, %0d register answers, %0d correlator words, standards %0d and %0d, %0d video errors, %0d port errors",
             cycles, video_samples, new_video.size() + old_video.size(), audio_pairs, reads, gcr_words,
             int'(standards_seen[0]), int'(standards_seen[1]), video_errors, port_errors);
    if (video_errors == 0 && port_errors == 0 && video_samples >= 5000 && new_video.size() + old_video.size() <= 2) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("atvd_channel differs from release 2.4");
    end
    $finish;
  end

endmodule
