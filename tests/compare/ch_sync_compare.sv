// Sync slicer beside its release 2.4 copy on one random video stream
`timescale 1ns/1ps

module ch_sync_compare;

  localparam int LINES = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // inputs, shared by both units
  logic        y_valid = 1'b0;
  logic [11:0] y = '0;
  logic        y_standard = 1'b0;

  // outputs of the new unit (n_) and the old one (o_)
  logic        n_hedge_valid, o_hedge_valid;
  logic        n_hedge, o_hedge;
  logic        n_vquiet, o_vquiet;
  logic        n_sample_valid, o_sample_valid;
  logic [11:0] n_sample_y, o_sample_y;
  logic        n_sample_hedge, o_sample_hedge;
  logic [9:0]  n_sample_hfrac, o_sample_hfrac;
  logic        n_sample_vsync, o_sample_vsync;
  logic        n_sample_field, o_sample_field;
  logic [2:0]  n_sample_fc, o_sample_fc;
  logic [9:0]  n_sample_line, o_sample_line;
  logic        n_sample_standard, o_sample_standard;
  logic [2:0]  n_ch_state_fc, o_ch_state_fc;
  logic        n_ch_state_field, o_ch_state_field;
  logic [9:0]  n_ch_state_line, o_ch_state_line;
  logic        n_sync_lost, o_sync_lost;

  ch_sync u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .y_valid (y_valid), .y (y), .y_standard (y_standard),
    .hedge_valid (n_hedge_valid), .hedge (n_hedge), .vquiet (n_vquiet),
    .sample_valid (n_sample_valid), .sample_y (n_sample_y), .sample_hedge (n_sample_hedge),
    .sample_hfrac (n_sample_hfrac), .sample_vsync (n_sample_vsync), .sample_field (n_sample_field),
    .sample_fc (n_sample_fc), .sample_line (n_sample_line), .sample_standard (n_sample_standard),
    .ch_state_fc (n_ch_state_fc), .ch_state_field (n_ch_state_field), .ch_state_line (n_ch_state_line),
    .sync_lost (n_sync_lost)
  );

  ch_sync_old u_old (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .y_valid (y_valid), .y (y), .y_standard (y_standard),
    .hedge_valid (o_hedge_valid), .hedge (o_hedge), .vquiet (o_vquiet),
    .sample_valid (o_sample_valid), .sample_y (o_sample_y), .sample_hedge (o_sample_hedge),
    .sample_hfrac (o_sample_hfrac), .sample_vsync (o_sample_vsync), .sample_field (o_sample_field),
    .sample_fc (o_sample_fc), .sample_line (o_sample_line), .sample_standard (o_sample_standard),
    .ch_state_fc (o_ch_state_fc), .ch_state_field (o_ch_state_field), .ch_state_line (o_ch_state_line),
    .sync_lost (o_sync_lost)
  );

  // one sample at the closest spacing, sometimes with a longer gap
  int sent;

  task automatic send(input logic [11:0] value);
    @(posedge clk);
    y_valid <= 1'b1;
    y       <= value;
    @(posedge clk);
    y_valid <= 1'b0;
    repeat (2) @(posedge clk);
    if ($urandom_range(0, 7) == 0) begin
      repeat ($urandom_range(1, 9)) @(posedge clk);
    end
    sent++;
  endtask

  function automatic logic [11:0] level(input int base, input int noise);
    int value;
    value = base + int'($urandom_range(0, 2 * noise)) - noise;
    return (value < 0) ? 12'd0 : (value > 4095) ? 12'd4095 : 12'(value);
  endfunction

  // video: a sync tip at every line start, broad pulses after a few lines so
  // that a vsync is found, noise crossings inside the line, and now and then
  // a missing sync tip that lets the slicer lose the line
  initial begin
    int length;
    int tip;

    sent = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int standard = 0; standard < 2; standard++) begin
      y_standard <= standard[0];
      for (int line = 0; line < LINES; line++) begin
        length = (standard != 0 ? 1728 : 1716) + int'($urandom_range(0, 8)) - 4;
        tip    = ($urandom_range(0, 11) == 0) ? 0 : 126;

        if (line % 8 == 5) begin
          // broad pulses, longer than the vsync run
          for (int k = 0; k < 520; k++) begin
            send(level(200, 150));
          end
          for (int k = 520; k < length; k++) begin
            send(level(1500, 600));
          end
        end else begin
          for (int k = 0; k < tip; k++) begin
            send(level(180, 170));
          end
          for (int k = tip; k < length; k++) begin
            // a short dip below the slice level now and then
            send(($urandom_range(0, 199) == 0) ? level(400, 120) : level(1800, 1300));
          end
        end
      end
    end

    repeat (20) @(posedge clk);
    finish_compare();
  end

  // The decisions and state are compared cycle by cycle. The new unit sends
  // each sample one cycle earlier, so the sample records go through queues
  // and are compared in order.
  logic [38:0] new_queue [$];
  logic [38:0] old_queue [$];
  int          sent_new;
  logic fault;
  int   samples;
  int   edges;
  int   vsyncs;
  int   losses;
  int   errors;
  int   faulted;

  initial begin
    fault = $test$plusargs("fault");
    samples = 0;
    sent_new = 0;
    edges = 0;
    vsyncs = 0;
    losses = 0;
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
      logic [9:0] hfrac_seen;

      hfrac_seen = n_sample_hfrac;
      if (fault && n_sample_valid && sent_new == 1000 && faulted == 0) begin
        hfrac_seen = n_sample_hfrac ^ 10'd1;
        faulted    = 1;
      end

      if ({n_hedge_valid, n_hedge, n_vquiet, n_sync_lost, n_ch_state_fc, n_ch_state_field, n_ch_state_line} !==
          {o_hedge_valid, o_hedge, o_vquiet, o_sync_lost, o_ch_state_fc, o_ch_state_field, o_ch_state_line}) begin
        miss("decision or state");
      end

      if (n_sample_valid === 1'b1) begin
        sent_new++;
        new_queue.push_back({n_sample_y, n_sample_hedge, hfrac_seen, n_sample_vsync, n_sample_field, n_sample_fc, n_sample_line, n_sample_standard});
      end else if (n_sample_valid !== 1'b0) begin
        miss("sample_valid unknown");
      end
      if (o_sample_valid === 1'b1) begin
        old_queue.push_back({o_sample_y, o_sample_hedge, o_sample_hfrac, o_sample_vsync, o_sample_field, o_sample_fc, o_sample_line, o_sample_standard});
        edges += int'(o_sample_hedge);
        vsyncs += int'(o_sample_vsync);
      end
      while (new_queue.size() > 0 && old_queue.size() > 0) begin
        logic [38:0] new_record;
        logic [38:0] old_record;

        new_record = new_queue.pop_front();
        old_record = old_queue.pop_front();
        samples++;
        if (new_record !== old_record) begin
          miss($sformatf("sample %0d: new %h old %h", samples, new_record, old_record));
        end
      end

      if (o_sync_lost) begin
        losses++;
      end
    end
  end

  task automatic finish_compare();
    $display("samples %0d edges %0d vsyncs %0d lost %0d mismatches %0d", samples, edges, vsyncs, losses, errors);
    if (new_queue.size() != 0 || old_queue.size() != 0) begin
      miss($sformatf("%0d new and %0d old samples left unmatched", new_queue.size(), old_queue.size()));
    end
    if (errors != 0 || samples < 50000 || edges < 20 || vsyncs < 4 || losses == 0) begin
      $display("COMPARE FAIL");
      $error("ch_sync_compare: %0d mismatches", errors);
      $finish;
    end
    $display("COMPARE PASS");
    $finish;
  endtask

endmodule
