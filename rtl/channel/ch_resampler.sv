// Input FIFO and cubic Farrow resampler to 1,716 or 1,728 samples a line
//
// A sample leaves the FIFO in a start cycle, which shifts it into the window
// and either issues the first output or, with no output due, ends the sample.
// Each output owns a slot of four cycles, and the last cycle of a slot decides
// whether the sample gives another output or ends. A line loop update is due
// two samples after its edge sample. We apply its phase and step as the sample
// before that ends, which waits for ch_linepll if the update is not ready, and
// a line counter jump as the due sample starts. The Farrow products run on two
// multipliers, and the output leaves seven cycles after the issue.
module ch_resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // samples with flags from ch_sync
  input  logic               sample_valid,
  input  logic        [11:0] sample_y,
  input  logic               sample_hedge,
  input  logic        [9:0]  sample_hfrac,
  input  logic               sample_vsync,
  input  logic               sample_field,
  input  logic        [2:0]  sample_fc,
  input  logic        [9:0]  sample_line,
  input  logic               sample_standard,

  // configuration
  input  logic               line_loop_en,

  // edge sample to ch_linepll, edge_mu is mu >> 12
  output logic               edge_valid,
  output logic        [10:0] edge_lc,
  output logic        [10:0] edge_mu,
  output logic        [9:0]  edge_hfrac,
  output logic               edge_standard,

  // update from ch_linepll
  input  logic               update_ready,
  input  logic               update_jump,
  input  logic signed [10:0] update_lc_shift,
  input  logic signed [23:0] update_mu_shift,
  input  logic        [22:0] update_step,
  output logic               update_taken,
  output logic signed [13:0] update_mu_applied,

  // resampled video
  output logic               r_valid,
  output logic        [11:0] r,
  output logic        [10:0] r_lc,
  output logic               r_hsync,
  output logic               r_vsync,
  output logic               r_field,
  output logic        [2:0]  r_fc,
  output logic        [9:0]  r_line,

  // events
  output logic               overflow
);

  localparam int unsigned DEPTH = 16;
  localparam logic [23:0] ONE   = 24'd4194304;

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // FIFO, the edge position is held once beside it because two edge samples
  // are always more than the FIFO depth apart
  logic [DEPTH-1:0][15:0] fifo_entry;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fill;
  logic        pop;
  logic        push;
  logic [9:0]  hfrac_hold;
  logic        hedge_held;

  assign push = sample_valid && (fill != 5'd16 || pop);

  // Line, frame count and field change only at edge and vsync samples, so an
  // entry keeps a flag where they differ from the sample pushed before it, and
  // the new values wait in a queue of two records beside the FIFO.
  logic [13:0] record_in;
  logic [13:0] record_last;
  logic        record_known;
  logic        record_changed;
  logic [13:0] record_queue [2];
  logic        record_write;
  logic        record_read;
  logic        record_clk;

  assign record_in      = {sample_line, sample_fc, sample_field};
  assign record_changed = !record_known || record_in != record_last;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (gate_test),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_last <= record_in;
    if (push && record_changed) begin
      record_queue[record_write] <= record_in;
    end
  end

  // one clock gate an entry, opened by a push to it
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        entry_push;
    logic [15:0] entry_q;

    assign entry_push = push && write_pointer == 4'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    // The gate opens on exactly this entry's push, so the entry needs no hold
    // mux of its own: it loads on every edge that passes the gate, which in
    // reset and scan shift is every edge, and the FIFO is empty after reset.
    always_ff @(posedge entry_clk) begin
      entry_q <= {sample_standard, record_changed, sample_vsync, sample_hedge, sample_y};
    end

    assign fifo_entry[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (push && sample_hedge) begin
      hfrac_hold <= sample_hfrac;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      overflow      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        fill <= fill + 5'd1;
      end else if (pop && !push) begin
        fill <= fill - 5'd1;
      end
      overflow <= sample_valid && !push;
    end
  end

  // head of the FIFO
  logic [11:0] head_y;
  logic        head_hedge;
  logic        head_vsync;
  logic        head_changed;
  logic        head_standard;

  assign {head_standard, head_changed, head_vsync, head_hedge, head_y} = fifo_entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_known <= 1'b0;
      record_write <= 1'b0;
      record_read  <= 1'b0;
    end else begin
      if (push) begin
        record_known <= 1'b1;
      end
      if (push && record_changed) begin
        record_write <= !record_write;
      end
      if (pop && head_changed) begin
        record_read <= !record_read;
      end
    end
  end

  // resampler state
  logic [23:0] mu;
  logic [22:0] step;
  logic [10:0] lc;
  logic [11:0] window [4];
  logic        busy;
  logic [1:0]  slot;
  logic [1:0]  update_wait;
  logic        jump_due;
  logic        vsync_pending;
  logic        standard_sample;
  logic        field_sample;
  logic [2:0]  fc_sample;
  logic [9:0]  line_sample;

  // sample control
  logic        active_standard;
  logic [10:0] line_length;
  logic        mu_below_one;
  logic        edge_now;
  logic [1:0]  wait_at_end;
  logic        apply_due;
  logic        start;
  logic        issue;
  logic        slot_end;
  logic        finish;

  assign active_standard = busy ? standard_sample : head_standard;
  assign line_length     = active_standard ? 11'd1728 : 11'd1716;
  assign mu_below_one    = mu[23:22] == 2'b00;
  assign edge_now        = head_hedge && line_loop_en;
  assign wait_at_end     = (!busy && edge_now) ? 2'd2 : update_wait;
  assign apply_due       = wait_at_end == 2'd1;
  assign start           = !busy && fill != 5'd0 && (mu_below_one || !apply_due || update_ready);
  assign slot_end        = busy && slot == 2'd3;
  assign issue           = (start && mu_below_one) || (busy && slot == 2'd0);
  assign finish          = (start && !mu_below_one) || (slot_end && !mu_below_one && (!apply_due || update_ready));
  assign pop             = start;

  // line counter, with a jump applied as the due sample starts because it
  // wraps at that sample's line length; the wraps also hold for a counter
  // left above a new shorter line
  logic [11:0] lc_jump;
  logic [10:0] lc_jumped;
  logic [10:0] lc_current;
  logic [11:0] lc_next;
  logic [10:0] lc_incremented;

  assign lc_jump        = 12'(lc) - 12'(update_lc_shift);
  assign lc_jumped      = lc_jump[11] ? 11'(lc_jump + 12'(line_length)) : (lc_jump >= 12'(line_length)) ? 11'(lc_jump - 12'(line_length)) : lc_jump[10:0];
  assign lc_current     = (start && jump_due) ? lc_jumped : lc;
  assign lc_next        = 12'(lc_current) + 12'd1;
  assign lc_incremented = (lc_next >= 12'(line_length)) ? 11'(lc_next - 12'(line_length)) : lc_next[10:0];

  // phase at the end of a sample, with a tracking update applied
  logic [23:0]        mu_end;
  logic signed [24:0] mu_tracked;
  logic [23:0]        mu_clipped;
  logic signed [24:0] mu_moved;

  assign mu_end     = mu - ONE;
  assign mu_tracked = $signed({1'b0, mu_end}) + 25'(update_mu_shift);
  assign mu_clipped = mu_tracked[24] ? 24'd0 : (mu_tracked > 25'sd8388607) ? 24'd8388607 : mu_tracked[23:0];
  assign mu_moved   = $signed({1'b0, mu_clipped}) - $signed({1'b0, mu_end});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu              <= '0;
      lc              <= '0;
      busy            <= 1'b0;
      slot            <= '0;
      update_wait     <= '0;
      jump_due        <= 1'b0;
      vsync_pending   <= 1'b0;
      standard_sample <= 1'b0;
      update_taken    <= 1'b0;
      update_mu_applied <= '0;
    end else begin
      standard_sample <= active_standard;
      update_taken    <= finish && apply_due;

      if (issue) begin
        mu   <= mu + 24'(step);
        lc   <= lc_incremented;
        busy <= 1'b1;
        slot <= 2'd1;
      end else if (finish) begin
        busy <= 1'b0;
        slot <= 2'd0;
        if (apply_due && !update_jump) begin
          mu                <= mu_clipped;
          update_mu_applied <= 14'(mu_moved >>> 12);
        end else begin
          mu <= mu_end;
        end
        lc <= lc_current;
      end else if (busy && slot != 2'd3) begin
        slot <= slot + 2'd1;
      end else if (slot_end && mu_below_one) begin
        slot <= 2'd0;
      end

      if (finish && apply_due) begin
        jump_due <= update_jump;
      end else if (start) begin
        jump_due <= 1'b0;
      end

      if (finish) begin
        update_wait <= (wait_at_end == 2'd0) ? 2'd0 : wait_at_end - 2'd1;
      end else if (start) begin
        update_wait <= wait_at_end;
      end

      if (issue) begin
        vsync_pending <= 1'b0;
      end else if (start && head_vsync) begin
        vsync_pending <= 1'b1;
      end
    end
  end

  // The step is taken with an update, and a sample that takes one has waited
  // for update_ready, so the gate opens on that alone.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (update_ready),
    .test_enable (gate_test),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= ONE[22:0];
    end else if (finish && apply_due) begin
      step <= update_step;
    end
  end

  // window and flags of the current sample
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (gate_test),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        window[k] <= '0;
      end
    end else if (start) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
      window[3] <= head_y;
    end
  end

  always_ff @(posedge start_clk) begin
    if (start && head_changed) begin
      {line_sample, fc_sample, field_sample} <= record_queue[record_read];
    end
  end

  // edge sample to the line loop
  logic edge_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= start && edge_now;
    end
  end

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (start && edge_now),
    .test_enable (gate_test),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (start && edge_now) begin
      edge_lc       <= lc_current;
      edge_mu       <= mu[22:12];
      edge_hfrac    <= hfrac_hold;
      edge_standard <= active_standard;
    end
  end

  // Farrow pipeline valids, farrow[k] is high k + 1 cycles after the issue
  logic [6:0] farrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      farrow <= '0;
    end else begin
      farrow <= {farrow[5:0], issue};
    end
  end

  // output record at the issue, and a second copy half way down the pipeline
  logic [11:0] t_issue;
  logic [10:0] lc_issue;
  logic        vsync_issue;
  logic [11:0] t_late;
  logic [11:0] w1_late;
  logic [10:0] lc_late;
  logic        vsync_late;
  logic        field_late;
  logic [2:0]  fc_late;
  logic [9:0]  line_late;

  always_ff @(posedge clk) begin
    if (issue) begin
      t_issue     <= mu[21:10];
      lc_issue    <= lc_current;
      vsync_issue <= vsync_pending || (start && head_vsync);
    end
    if (farrow[2]) begin
      t_late     <= t_issue;
      w1_late    <= window[1];
      lc_late    <= lc_issue;
      vsync_late <= vsync_issue;
      field_late <= field_sample;
      fc_late    <= fc_sample;
      line_late  <= line_sample;
    end
  end

  // Farrow coefficients
  logic signed [12:0] c1;
  logic signed [15:0] c2;
  logic signed [15:0] w0_wide;
  logic signed [15:0] w1_wide;
  logic signed [15:0] w2_wide;
  logic signed [15:0] w3_wide;

  assign w0_wide = $signed({4'd0, window[0]});
  assign w1_wide = $signed({4'd0, window[1]});
  assign w2_wide = $signed({4'd0, window[2]});
  assign w3_wide = $signed({4'd0, window[3]});

  // c2 is formed from the window as the second Horner step needs it. The
  // window only shifts at a start, and no start can come until the cycle
  // after farrow[2], so it still holds the issue's samples there.
  assign c2 = 16'((w0_wide <<< 1) - (w1_wide <<< 2) - w1_wide + (w2_wide <<< 2) - w3_wide);

  // Horner steps, the first two on one multiplier and the third on another.
  // c3 goes straight into the first multiplier operand.
  logic signed [16:0] horner_a;
  logic signed [29:0] horner_product_a;
  logic signed [16:0] horner_b;
  logic signed [29:0] horner_product_b;

  always_ff @(posedge clk) begin
    if (farrow[0]) begin
      c1       <= 13'(w2_wide - w0_wide);
      horner_a <= 17'(w3_wide - w0_wide + (w1_wide <<< 1) + w1_wide - (w2_wide <<< 1) - w2_wide);
    end else if (farrow[2]) begin
      horner_a <= 17'(horner_product_a >>> 12) + 17'(c2);
    end
    if (farrow[1] || farrow[3]) begin
      horner_product_a <= horner_a * $signed({1'b0, t_issue});
    end
    if (farrow[4]) begin
      horner_b <= 17'(horner_product_a >>> 12) + 17'(c1);
    end
    if (farrow[5]) begin
      horner_product_b <= horner_b * $signed({1'b0, t_late});
    end
  end

  // output
  logic signed [17:0] horner_result;
  logic signed [17:0] output_sum;

  assign horner_result = 18'(horner_product_b >>> 12);
  assign output_sum    = $signed({6'd0, w1_late}) + (horner_result >>> 1);

  // The output leaves in farrow[6] straight from the last product and the
  // late record. The next issue's late record loads at the end of that cycle.
  assign r_valid = farrow[6];
  assign r       = output_sum[17] ? 12'd0 : (output_sum > 18'sd4095) ? 12'd4095 : output_sum[11:0];
  assign r_lc    = lc_late;
  assign r_hsync = lc_late == 11'd0;
  assign r_vsync = vsync_late;
  assign r_field = field_late;
  assign r_fc    = fc_late;
  assign r_line  = line_late;

  // Two edge samples never share the FIFO, and no edge sample starts while an
  // update is pending, because ch_sync accepts edges at least 1,502 samples
  // apart. The register below is read by the checks alone. No start comes
  // in the two cycles after an issue, so the window still holds the issue's
  // samples when c2 is formed, and issues are four cycles apart, so the late
  // record holds until its output leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hedge_held <= 1'b0;
    end else begin
      if (push && sample_hedge) begin
        hedge_held <= 1'b1;
      end else if (pop && head_hedge) begin
        hedge_held <= 1'b0;
      end
      assert (!(push && sample_hedge && hedge_held && !(pop && head_hedge)));
      assert (!(start && edge_now && update_wait != 2'd0));
      assert (!(start && (farrow[0] || farrow[1])));
      assert (!(issue && (farrow[0] || farrow[1] || farrow[2])));
    end
  end

  // The record queue never holds more than two changes, because the FIFO
  // never holds two edge samples and vsync samples are a field apart.
  logic [1:0] record_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_fill <= '0;
    end else begin
      record_fill <= record_fill + 2'(push && record_changed) - 2'(pop && head_changed);
    end
  end

  property record_room;
    @(posedge clk) disable iff (!rst_n) push && record_changed && !(pop && head_changed) |-> record_fill != 2'd2;
  endproperty
  assert property (record_room) else $error("ch_resampler: line record queue overflow");

  // samples arrive at most once in four cycles
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) sample_valid |-> !$past(sample_valid, 1) && !$past(sample_valid, 2) && !$past(sample_valid, 3);
  endproperty
  assert property (sample_spacing) else $error("ch_resampler: samples closer than four cycles");

endmodule
