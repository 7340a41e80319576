// ch_equalizer against release 2.4's copy, at 16, 18 and 72 dense taps

module ch_equalizer_compare_pair #(
  parameter int DENSE_TAPS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  r_valid,
  input  logic [11:0]           r,
  input  logic [2:0]            r_flags,
  input  logic [71:0][11:0]     coef_bank,
  input  logic [3:0][10:0]      echo_delay,
  input  logic [3:0][11:0]      echo_gain,
  input  logic                  fault,
  output int                    compared,
  output int                    mismatches,
  output int                    saturated,
  output int                    pending
);

  logic [DENSE_TAPS-1:0][11:0] eq_coef;

  assign eq_coef = coef_bank[DENSE_TAPS-1:0];

  logic       new_valid;
  logic [9:0] new_luma;
  logic [2:0] new_flags;
  logic       old_valid;
  logic [9:0] old_luma;
  logic [2:0] old_flags;

  ch_equalizer #(.DENSE_TAPS(DENSE_TAPS)) u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .r_valid    (r_valid),
    .r          (r),
    .r_hsync    (r_flags[2]),
    .r_vsync    (r_flags[1]),
    .r_field    (r_flags[0]),
    .eq_coef    (eq_coef),
    .echo_delay (echo_delay),
    .echo_gain  (echo_gain),
    .luma_valid (new_valid),
    .luma       (new_luma),
    .luma_hsync (new_flags[2]),
    .luma_vsync (new_flags[1]),
    .luma_field (new_flags[0])
  );

  ch_equalizer_old #(.DENSE_TAPS(DENSE_TAPS)) u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .r_valid    (r_valid),
    .r          (r),
    .r_hsync    (r_flags[2]),
    .r_vsync    (r_flags[1]),
    .r_field    (r_flags[0]),
    .eq_coef    (eq_coef),
    .echo_delay (echo_delay),
    .echo_gain  (echo_gain),
    .luma_valid (old_valid),
    .luma       (old_luma),
    .luma_hsync (old_flags[2]),
    .luma_vsync (old_flags[1]),
    .luma_field (old_flags[0])
  );

  // output queues, compared in order
  logic [12:0] new_queue [$];
  logic [12:0] old_queue [$];
  int          new_count;

  initial begin
    compared   = 0;
    mismatches = 0;
    saturated  = 0;
    new_count  = 0;
  end

  always @(posedge clk) begin
    logic [12:0] new_word;
    logic [12:0] old_word;

    if (rst_n && new_valid) begin
      new_word = {new_flags, new_luma};
      // +fault corrupts one word of the new unit
      if (fault && new_count == 3000) begin
        new_word[0] = !new_word[0];
      end
      new_queue.push_back(new_word);
      new_count = new_count + 1;
    end
    if (rst_n && old_valid) begin
      old_queue.push_back({old_flags, old_luma});
    end

    while (new_queue.size() > 0 && old_queue.size() > 0) begin
      new_word = new_queue.pop_front();
      old_word = old_queue.pop_front();
      if (new_word != old_word) begin
        if (mismatches < 10) begin
          $display("MISMATCH taps %0d output %0d: new %h old %h", DENSE_TAPS, compared, new_word, old_word);
        end
        mismatches = mismatches + 1;
      end
      if (old_word[9:0] == 10'd0 || old_word[9:0] == 10'd1023) begin
        saturated = saturated + 1;
      end
      compared = compared + 1;
    end
  end

  assign pending = new_queue.size() + old_queue.size();

endmodule

module ch_equalizer_compare;

  localparam int SAMPLES = 24000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                r_valid;
  logic [11:0]         r;
  logic [2:0]          r_flags;
  logic [71:0][11:0]   coef_bank;
  logic [3:0][10:0]    echo_delay;
  logic [3:0][11:0]    echo_gain;
  logic                fault;

  int compared   [3];
  int mismatches [3];
  int saturated  [3];
  int pending    [3];

  ch_equalizer_compare_pair #(.DENSE_TAPS(16)) u_taps16 (
    .clk, .rst_n, .r_valid, .r, .r_flags, .coef_bank, .echo_delay, .echo_gain, .fault,
    .compared (compared[0]), .mismatches (mismatches[0]), .saturated (saturated[0]), .pending (pending[0])
  );

  ch_equalizer_compare_pair #(.DENSE_TAPS(18)) u_taps18 (
    .clk, .rst_n, .r_valid, .r, .r_flags, .coef_bank, .echo_delay, .echo_gain, .fault,
    .compared (compared[1]), .mismatches (mismatches[1]), .saturated (saturated[1]), .pending (pending[1])
  );

  ch_equalizer_compare_pair #(.DENSE_TAPS(72)) u_taps72 (
    .clk, .rst_n, .r_valid, .r, .r_flags, .coef_bank, .echo_delay, .echo_gain, .fault,
    .compared (compared[2]), .mismatches (mismatches[2]), .saturated (saturated[2]), .pending (pending[2])
  );

  // register values as firmware writes them
  function automatic logic [11:0] random_coef(input int tap, input int mode);
    int spread;
    spread = (mode == 2) ? 2048 : (tap < 4) ? 600 : 120;
    if (mode == 0) begin
      return (tap == 0) ? 12'd1024 : 12'd0;
    end
    return 12'($signed($urandom_range(2 * spread - 1)) - spread);
  endfunction

  function automatic logic [10:0] random_delay();
    case ($urandom_range(5))
      0:       return 11'($urandom_range(10));
      1:       return 11'($urandom_range(2047, 1530));
      2:       return 11'($urandom_range(40, 8));
      default: return 11'($urandom_range(1535, 8));
    endcase
  endfunction

  function automatic logic [11:0] random_gain(input int mode);
    if (mode == 0) begin
      return 12'd0;
    end
    if (mode == 2 && $urandom_range(3) == 0) begin
      return 12'($urandom);
    end
    return 12'($signed($urandom_range(599)) - 300);
  endfunction

  // modes by sample count: 0 pass-through, 1 moderate echoes, 2 full-range values
  int samples;
  int mode;
  int gap;
  int idle;
  int writes;
  int delay_writes;
  int exact_gaps;

  assign mode = (samples < 3000) ? 0 : (samples < 15000) ? 1 : 2;

  initial begin
    fault = $test$plusargs("fault");
    r_valid = 1'b0;
    r = '0;
    r_flags = '0;
    for (int k = 0; k < 72; k++) begin
      coef_bank[k] = (k == 0) ? 12'd1024 : 12'd0;
    end
    for (int j = 0; j < 4; j++) begin
      echo_delay[j] = 11'd1535;
      echo_gain[j]  = 12'd0;
    end
    samples      = 0;
    gap          = 0;
    idle         = 0;
    writes       = 0;
    delay_writes = 0;
    exact_gaps   = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // sample stream, one sample every four cycles at the closest
  always @(posedge clk) begin
    if (rst_n && samples < SAMPLES) begin
      if (idle > 0) begin
        r_valid <= 1'b0;
        idle = idle - 1;
      end else begin
        r_valid <= 1'b1;
        case ($urandom_range(19))
          0:       r <= 12'd0;
          1:       r <= 12'd4095;
          2, 3, 4: r <= 12'($urandom);
          default: r <= 12'($urandom_range(1740, 720));
        endcase
        r_flags <= {$urandom_range(63) == 0, $urandom_range(255) == 0, 1'($urandom)};
        samples = samples + 1;
        case ($urandom_range(19))
          0:       gap = 4 + $urandom_range(60);
          1, 2, 3: gap = 5 + $urandom_range(3);
          default: gap = 4;
        endcase
        if (gap == 4) begin
          exact_gaps = exact_gaps + 1;
        end
        idle = gap - 1;
      end
    end else begin
      r_valid <= 1'b0;
    end
  end

  // register writes at any cycle, as the register block makes them
  always @(posedge clk) begin
    int pick;
    int tap;
    if (rst_n && $urandom_range(199) == 0) begin
      pick = $urandom_range(9);
      tap  = $urandom_range(71);
      writes = writes + 1;
      if (pick < 6) begin
        coef_bank[tap] <= random_coef(tap, mode);
      end else if (pick < 8) begin
        echo_gain[$urandom_range(3)] <= random_gain(mode);
      end else if (mode != 0) begin
        echo_delay[$urandom_range(3)] <= random_delay();
        delay_writes = delay_writes + 1;
      end
    end
  end

  // results
  initial begin
    int total;
    int failed;
    wait (samples == SAMPLES);
    repeat (400) @(posedge clk);
    total  = 0;
    failed = 0;
    for (int t = 0; t < 3; t++) begin
      $display("taps %0d: %0d outputs compared, %0d mismatches, %0d saturated, %0d left in the queues",
               t == 0 ? 16 : t == 1 ? 18 : 72, compared[t], mismatches[t], saturated[t], pending[t]);
      total = total + compared[t];
      if (mismatches[t] != 0 || pending[t] != 0 || compared[t] != SAMPLES) begin
        failed = 1;
      end
    end
    $display("%0d samples (%0d at exactly four cycles), %0d register writes (%0d echo delays)",
             samples, exact_gaps, writes, delay_writes);
    if (failed != 0) begin
      $display("COMPARE FAIL");
      $error("ch_equalizer_compare: outputs differ from release 2.4");
    end else begin
      $display("%0d outputs compared", total);
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
