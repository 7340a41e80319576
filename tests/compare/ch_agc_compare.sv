// ch_agc against release 2.4's ch_agc_old on one random stream of video lines
module ch_agc_compare;

  localparam int SAMPLES  = 250000;
  localparam int FAULT_AT = 5000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // stimulus, shared by both units
  logic               v_valid         = 1'b0;
  logic signed [11:0] v               = '0;
  logic               v_standard      = 1'b0;
  logic               hedge_valid     = 1'b0;
  logic               hedge           = 1'b0;
  logic               vquiet          = 1'b0;
  logic               sync_lost       = 1'b0;
  logic        [11:0] agc_gain        = 12'd1024;
  logic        [3:0]  agc_gain_shift  = 4'd3;
  logic        [3:0]  agc_clamp_shift = 4'd2;
  logic               agc_loop_en     = 1'b0;
  logic signed [15:0] agc_clamp       = 16'sd960;
  logic               agc_gain_load   = 1'b0;
  logic               agc_clamp_load  = 1'b0;

  logic               y_valid_new;
  logic        [11:0] y_new;
  logic               y_standard_new;
  logic        [11:0] state_gain_new;
  logic signed [15:0] state_clamp_new;
  logic               y_valid_old;
  logic        [11:0] y_old;
  logic               y_standard_old;
  logic        [11:0] state_gain_old;
  logic signed [15:0] state_clamp_old;

  ch_agc u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .v_valid         (v_valid),
    .v               (v),
    .v_standard      (v_standard),
    .hedge_valid     (hedge_valid),
    .hedge           (hedge),
    .vquiet          (vquiet),
    .sync_lost       (sync_lost),
    .agc_gain        (agc_gain),
    .agc_gain_shift  (agc_gain_shift),
    .agc_clamp_shift (agc_clamp_shift),
    .agc_loop_en     (agc_loop_en),
    .agc_clamp       (agc_clamp),
    .agc_gain_load   (agc_gain_load),
    .agc_clamp_load  (agc_clamp_load),
    .y_valid         (y_valid_new),
    .y               (y_new),
    .y_standard      (y_standard_new),
    .agc_state_gain  (state_gain_new),
    .agc_state_clamp (state_clamp_new)
  );

  ch_agc_old u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .v_valid         (v_valid),
    .v               (v),
    .v_standard      (v_standard),
    .hedge_valid     (hedge_valid),
    .hedge           (hedge),
    .vquiet          (vquiet),
    .sync_lost       (sync_lost),
    .agc_gain        (agc_gain),
    .agc_gain_shift  (agc_gain_shift),
    .agc_clamp_shift (agc_clamp_shift),
    .agc_loop_en     (agc_loop_en),
    .agc_clamp       (agc_clamp),
    .agc_gain_load   (agc_gain_load),
    .agc_clamp_load  (agc_clamp_load),
    .y_valid         (y_valid_old),
    .y               (y_old),
    .y_standard      (y_standard_old),
    .agc_state_gain  (state_gain_old),
    .agc_state_clamp (state_clamp_old)
  );

  // output words in order, standard in bit 12 and y in bits 11:0
  logic [12:0] words_new [$];
  logic [12:0] words_old [$];
  int          outputs_new    = 0;
  int          outputs_old    = 0;
  int          compared       = 0;
  int          mismatches     = 0;
  int          state_errors   = 0;
  int          limited        = 0;
  int          gain_changes   = 0;
  int          clamp_changes  = 0;
  int          per_standard [2] = '{0, 0};
  int          load_recent    = 0;
  logic [11:0] gain_previous  = 12'd1024;
  logic [15:0] clamp_previous = 16'd960;
  bit          fault;

  always @(posedge clk) begin
    if (rst_n) begin
      if (y_valid_new) begin
        outputs_new++;
        words_new.push_back({y_standard_new, (fault && outputs_new == FAULT_AT) ? y_new ^ 12'd1 : y_new});
      end
      if (y_valid_old) begin
        outputs_old++;
        words_old.push_back({y_standard_old, y_old});
      end
      while (words_new.size() > 0 && words_old.size() > 0) begin
        logic [12:0] word_new;
        logic [12:0] word_old;
        word_new = words_new.pop_front();
        word_old = words_old.pop_front();
        compared++;
        per_standard[word_old[12]]++;
        if (word_old[11:0] == 12'd0 || word_old[11:0] == 12'd4095) limited++;
        if (word_new !== word_old) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at output %0d: new standard %0d y %0d, old standard %0d y %0d", compared,
                     word_new[12], word_new[11:0], word_old[12], word_old[11:0]);
          end
        end
      end

      // the state registers read back in every cycle
      if (state_gain_new !== state_gain_old || state_clamp_new !== state_clamp_old) begin
        state_errors++;
        if (state_errors <= 10) begin
          $display("state differs at %0t: new gain %0d clamp %0d, old gain %0d clamp %0d", $time,
                   state_gain_new, state_clamp_new, state_gain_old, state_clamp_old);
        end
      end
      if (state_gain_old !== gain_previous && load_recent == 0) gain_changes++;
      if (state_clamp_old !== clamp_previous && load_recent == 0) clamp_changes++;
      load_recent <= (agc_gain_load || agc_clamp_load) ? 8 : (load_recent > 0 ? load_recent - 1 : 0);
      gain_previous  <= state_gain_old;
      clamp_previous <= state_clamp_old;
    end
  end

  // register writes, either register at random, at least 20 cycles apart
  int write_quiet = 0;
  int writes      = 0;

  always @(posedge clk) begin
    agc_gain_load  <= 1'b0;
    agc_clamp_load <= 1'b0;
    if (write_quiet > 0) begin
      write_quiet--;
    end else if (rst_n && $urandom_range(0, 19999) == 0) begin
      write_quiet = 20;
      writes++;
      if ($urandom_range(0, 1)) begin
        agc_gain        <= 12'($urandom_range(2700, 3400));
        agc_gain_shift  <= 4'($urandom_range(0, 4));
        agc_clamp_shift <= 4'($urandom_range(0, 4));
        agc_loop_en     <= $urandom_range(0, 5) != 0;
        agc_gain_load   <= 1'b1;
      end else begin
        agc_clamp      <= 16'($urandom_range(3300, 4000));
        agc_clamp_load <= 1'b1;
      end
    end
  end

  // sync decisions, each due in a given cycle
  typedef struct {
    longint cycle;
    bit     hedge;
    bit     vquiet;
    bit     sync_lost;
  } decision_t;

  decision_t decisions [$];
  longint    cycle = 0;
  int        delay;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hedge_valid <= 1'b0;
    hedge       <= 1'b0;
    sync_lost   <= 1'b0;
    if (decisions.size() > 0 && decisions[0].cycle == cycle + 1) begin
      hedge_valid <= 1'b1;
      hedge       <= decisions[0].hedge;
      vquiet      <= decisions[0].vquiet;
      sync_lost   <= decisions[0].sync_lost;
      void'(decisions.pop_front());
    end
  end

  // video by line: a sync tip, blanking, a back porch and picture
  int          samples     = 0;
  int          gap;
  int          spaced_four = 0;
  int          line_length;
  int          position;
  int          tip_level;
  int          noise;
  int          edges       = 0;
  bit          random_line;

  function automatic logic signed [11:0] video(input int at);
    int value;
    if (random_line) begin
      value = $signed(12'($urandom));
    end else begin
      if (at < 120) value = tip_level;
      else if (at < 250) value = 900;
      else value = $urandom_range(100, 900);
      value = value + $urandom_range(0, 2 * noise) - noise;
    end
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  initial begin
    fault = $test$plusargs("fault");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // firmware presets the loop and then enables it
    agc_gain       <= 12'd3060;
    agc_loop_en    <= 1'b1;
    agc_gain_load  <= 1'b1;
    agc_clamp      <= 16'sd3648;
    agc_clamp_load <= 1'b1;
    repeat (30) @(negedge clk);

    position    = 0;
    line_length = 300;
    while (samples < SAMPLES) begin
      if (position == line_length) begin
        position    = 0;
        line_length = $urandom_range(0, 7) == 0 ? $urandom_range(60, 235) : $urandom_range(240, 520);
        tip_level   = $urandom_range(1000, 1400);
        noise       = $urandom_range(0, 3) == 0 ? 400 : $urandom_range(0, 40);
        random_line = $urandom_range(0, 15) == 0;
        if ($urandom_range(0, 7) == 0) v_standard <= !v_standard;
      end

      // one sample every four cycles at most, often exactly four
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4, 5: gap = 4;
        6, 7:             gap = $urandom_range(5, 7);
        8:                gap = $urandom_range(8, 20);
        default:          gap = $urandom_range(21, 60);
      endcase
      if (gap == 4) spaced_four++;

      // ch_sync decides four cycles after the sample, sometimes later
      delay = (gap > 5 && $urandom_range(0, 4) == 0) ? $urandom_range(1, gap - 5) : 0;
      decisions.push_back('{cycle + 4 + delay, position == 2 && $urandom_range(0, 19) != 0,
                            $urandom_range(0, 19) != 0, $urandom_range(0, 299) == 0});
      if (position == 2) edges++;

      v_valid <= 1'b1;
      v       <= video(position);
      samples++;
      position++;
      @(negedge clk);
      v_valid <= 1'b0;
      v       <= 12'($urandom);
      repeat (gap - 1) @(negedge clk);
    end

    repeat (40) @(negedge clk);

    $display("%0d samples (%0d at four cycles), %0d lines, %0d writes, %0d outputs compared (standards %0d and %0d, %0d at a limit), the loop moved the gain %0d times and the clamp %0d times, %0d mismatches, %0d state differences",
             samples, spaced_four, edges, writes, compared, per_standard[0], per_standard[1], limited,
             gain_changes, clamp_changes, mismatches, state_errors);
    if (mismatches == 0 && state_errors == 0 && outputs_new == samples && outputs_old == samples && compared == samples
        && per_standard[0] > 1000 && per_standard[1] > 1000 && limited > 0 && gain_changes > 20 && clamp_changes > 20) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("ch_agc differs from release 2.4");
    end
    $finish;
  end

endmodule
