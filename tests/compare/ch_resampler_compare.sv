// Resampler beside its release 2.4 copy on one random sample stream
`timescale 1ns/1ps

module ch_resampler_compare;

  localparam int          SAMPLES = 24000;
  localparam int          PHASES  = 6;
  localparam logic [22:0] ONE     = 23'd4194304;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // inputs, shared by both units
  logic               sample_valid = 1'b0;
  logic        [11:0] sample_y = '0;
  logic               sample_hedge = 1'b0;
  logic        [9:0]  sample_hfrac = '0;
  logic               sample_vsync = 1'b0;
  logic               sample_field = 1'b0;
  logic        [2:0]  sample_fc = '0;
  logic        [9:0]  sample_line = '0;
  logic               sample_standard = 1'b0;
  logic               line_loop_en = 1'b1;
  logic               update_ready = 1'b0;
  logic               update_jump = 1'b0;
  logic signed [10:0] update_lc_shift = '0;
  logic signed [23:0] update_mu_shift = '0;
  logic        [22:0] update_step = ONE;

  // outputs of the new unit (n_) and the old one (o_)
  logic               n_edge_valid, o_edge_valid;
  logic        [10:0] n_edge_lc, o_edge_lc;
  logic        [10:0] n_edge_mu, o_edge_mu;
  logic        [9:0]  n_edge_hfrac, o_edge_hfrac;
  logic               n_edge_standard, o_edge_standard;
  logic               n_update_taken, o_update_taken;
  logic               n_r_valid, o_r_valid;
  logic        [11:0] n_r, o_r;
  logic        [10:0] n_r_lc, o_r_lc;
  logic               n_r_hsync, o_r_hsync;
  logic               n_r_vsync, o_r_vsync;
  logic               n_r_field, o_r_field;
  logic        [2:0]  n_r_fc, o_r_fc;
  logic        [9:0]  n_r_line, o_r_line;
  logic               n_overflow, o_overflow;

  ch_resampler u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .sample_valid (sample_valid), .sample_y (sample_y), .sample_hedge (sample_hedge),
    .sample_hfrac (sample_hfrac), .sample_vsync (sample_vsync), .sample_field (sample_field),
    .sample_fc (sample_fc), .sample_line (sample_line), .sample_standard (sample_standard),
    .line_loop_en (line_loop_en),
    .edge_valid (n_edge_valid), .edge_lc (n_edge_lc), .edge_mu (n_edge_mu),
    .edge_hfrac (n_edge_hfrac), .edge_standard (n_edge_standard),
    .update_ready (update_ready), .update_jump (update_jump), .update_lc_shift (update_lc_shift),
    .update_mu_shift (update_mu_shift), .update_step (update_step), .update_taken (n_update_taken),
    .r_valid (n_r_valid), .r (n_r), .r_lc (n_r_lc), .r_hsync (n_r_hsync), .r_vsync (n_r_vsync),
    .r_field (n_r_field), .r_fc (n_r_fc), .r_line (n_r_line),
    .overflow (n_overflow)
  );

  ch_resampler_old u_old (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .sample_valid (sample_valid), .sample_y (sample_y), .sample_hedge (sample_hedge),
    .sample_hfrac (sample_hfrac), .sample_vsync (sample_vsync), .sample_field (sample_field),
    .sample_fc (sample_fc), .sample_line (sample_line), .sample_standard (sample_standard),
    .line_loop_en (line_loop_en),
    .edge_valid (o_edge_valid), .edge_lc (o_edge_lc), .edge_mu (o_edge_mu),
    .edge_hfrac (o_edge_hfrac), .edge_standard (o_edge_standard),
    .update_ready (update_ready), .update_jump (update_jump), .update_lc_shift (update_lc_shift),
    .update_mu_shift (update_mu_shift), .update_step (update_step), .update_taken (o_update_taken),
    .r_valid (o_r_valid), .r (o_r), .r_lc (o_r_lc), .r_hsync (o_r_hsync), .r_vsync (o_r_vsync),
    .r_field (o_r_field), .r_fc (o_r_fc), .r_line (o_r_line),
    .overflow (o_overflow)
  );

  // sample source with the sync slicer's flag pattern: the line counts up at
  // an edge and saturates at 1023, and a vsync clears it and advances the
  // frame count and field
  int          sent;
  int          phase;
  int          edge_gap;
  int          vsync_gap;
  int          since_edge;
  int          since_vsync;
  logic        fault;
  logic        slow_step;

  initial begin
    fault = $test$plusargs("fault");
    sent = 0;
    since_edge = 0;
    since_vsync = 0;
    edge_gap = 40;
    vsync_gap = 300;
    slow_step = 1'b0;
    sample_line = 10'd1019;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (phase = 0; phase < PHASES; phase++) begin
      // modes: both standards, loop on and off, a slow step that backs the FIFO up
      line_loop_en    <= phase != 4;
      sample_standard <= phase[0];
      slow_step        = phase == 2 || phase == 5;

      for (int k = 0; k < SAMPLES / PHASES; k++) begin
        @(posedge clk);
        sample_valid <= 1'b1;
        sample_y     <= 12'($urandom);
        sample_hfrac <= 10'($urandom);
        since_edge++;
        since_vsync++;

        // an edge, or a vsync that can land a few samples after one
        sample_hedge <= 1'b0;
        sample_vsync <= 1'b0;
        if (since_edge >= edge_gap) begin
          sample_hedge <= 1'b1;
          if (sample_line != 10'd1023) begin
            sample_line <= sample_line + 10'd1;
          end
          since_edge = 0;
          edge_gap   = slow_step ? 600 + int'($urandom_range(0, 400)) : 24 + int'($urandom_range(0, 200));
        end else if (since_vsync >= vsync_gap && since_edge > 0) begin
          sample_vsync <= 1'b1;
          sample_line  <= '0;
          sample_fc    <= sample_fc + 3'd1;
          sample_field <= 1'($urandom);
          since_vsync = 0;
          vsync_gap   = (!slow_step && $urandom_range(0, 3) == 0) ? edge_gap - since_edge + int'($urandom_range(1, 6))
                                                    : 150 + int'($urandom_range(0, 600));
        end

        // a rare standard change inside a phase
        if ($urandom_range(0, 2999) == 0) begin
          sample_standard <= !sample_standard;
        end

        @(posedge clk);
        sample_valid <= 1'b0;
        repeat (2) @(posedge clk);

        // mostly the closest spacing, sometimes a longer gap
        if ($urandom_range(0, 7) == 0) begin
          repeat ($urandom_range(1, 12)) @(posedge clk);
        end
        sent++;
      end
    end

    repeat (400) @(posedge clk);
    finish_compare();
  end

  // line loop stand-in: an update some cycles after each edge sample, held
  // until it is taken
  int update_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
      update_delay <= -1;
    end else begin
      if (n_update_taken) begin
        update_ready <= 1'b0;
      end
      if (n_edge_valid) begin
        update_delay <= ($urandom_range(0, 3) == 0) ? int'($urandom_range(6, 30)) : 6;
      end else if (update_delay > 0) begin
        update_delay <= update_delay - 1;
      end else if (update_delay == 0) begin
        update_delay    <= -1;
        update_ready    <= 1'b1;
        update_jump     <= ($urandom_range(0, 3) == 0);
        update_lc_shift <= 11'($signed($urandom_range(0, 40)) - 20);
        update_mu_shift <= 24'($signed($urandom_range(0, 8000000)) - 4000000);
        update_step     <= slow_step ? ONE - 23'($urandom_range(500000, 1000000))
                                     : ONE - 23'(100000) + 23'($urandom_range(0, 200000));
      end
    end
  end

  // The edge record, update handshake and overflow are compared cycle by
  // cycle. The new unit sends each output one cycle earlier, so the output
  // records go through queues and are compared in order.
  logic [38:0] new_queue [$];
  logic [38:0] old_queue [$];
  int          sent_new;
  int outputs;
  int edges;
  int overflows;
  int errors;
  int faulted;
  int queue_full;

  initial begin
    queue_full = 0;
    outputs = 0;
    sent_new = 0;
    edges = 0;
    overflows = 0;
    errors = 0;
    faulted = 0;
  end

  function automatic void miss(input string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %0t %s", $time, what);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      logic [11:0] r_seen;

      r_seen = n_r;
      if (fault && n_r_valid && sent_new == 1000 && faulted == 0) begin
        r_seen  = n_r ^ 12'd1;
        faulted = 1;
      end

      if (n_r_valid === 1'b1) begin
        sent_new++;
        new_queue.push_back({r_seen, n_r_lc, n_r_hsync, n_r_vsync, n_r_field, n_r_fc, n_r_line});
      end else if (n_r_valid !== 1'b0) begin
        miss("r_valid unknown");
      end
      if (o_r_valid === 1'b1) begin
        old_queue.push_back({o_r, o_r_lc, o_r_hsync, o_r_vsync, o_r_field, o_r_fc, o_r_line});
      end
      while (new_queue.size() > 0 && old_queue.size() > 0) begin
        logic [38:0] new_record;
        logic [38:0] old_record;

        new_record = new_queue.pop_front();
        old_record = old_queue.pop_front();
        outputs++;
        if (new_record !== old_record) begin
          miss($sformatf("output %0d: new %h old %h", outputs, new_record, old_record));
        end
      end

      if (n_edge_valid !== o_edge_valid) begin
        miss("edge_valid");
      end else if (o_edge_valid) begin
        edges++;
        if ({n_edge_lc, n_edge_mu, n_edge_hfrac, n_edge_standard} !== {o_edge_lc, o_edge_mu, o_edge_hfrac, o_edge_standard}) begin
          miss("edge record");
        end
      end

      if (n_update_taken !== o_update_taken) begin
        miss("update_taken");
      end
      // the new FIFO's record queue with both records taken
      if (u_new.record_fill == 2'd2) begin
        queue_full++;
      end

      if (n_overflow !== o_overflow) begin
        miss("overflow");
      end else if (o_overflow) begin
        overflows++;
      end
    end
  end

  task automatic finish_compare();
    $display("samples %0d outputs %0d edges %0d overflows %0d full record queue %0d cycles mismatches %0d",
             sent, outputs, edges, overflows, queue_full, errors);
    if (new_queue.size() != 0 || old_queue.size() != 0) begin
      miss($sformatf("%0d new and %0d old outputs left unmatched", new_queue.size(), old_queue.size()));
    end
    if (errors != 0 || outputs < 10000 || edges < 50 || overflows == 0 || queue_full == 0) begin
      $display("COMPARE FAIL");
      $error("ch_resampler_compare: %0d mismatches", errors);
      $finish;
    end
    $display("COMPARE PASS");
    $finish;
  endtask

endmodule
