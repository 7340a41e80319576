// ch_vsb against release 2.4's ch_vsb_old on one random sample stream
module ch_vsb_compare;

  localparam int SAMPLES  = 24000;
  localparam int SEGMENT  = 600;
  localparam int FAULT_AT = 1000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // stimulus, shared by both units
  logic               mix_valid = 1'b0;
  logic signed [11:0] mi        = '0;
  logic signed [11:0] mq        = '0;
  logic               standard  = 1'b0;

  logic               v_valid_new;
  logic signed [11:0] v_new;
  logic               v_standard_new;
  logic               v_valid_old;
  logic signed [11:0] v_old;
  logic               v_standard_old;

  ch_vsb u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .mix_valid  (mix_valid),
    .mi         (mi),
    .mq         (mq),
    .standard   (standard),
    .v_valid    (v_valid_new),
    .v          (v_new),
    .v_standard (v_standard_new)
  );

  ch_vsb_old u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .mix_valid  (mix_valid),
    .mi         (mi),
    .mq         (mq),
    .standard   (standard),
    .v_valid    (v_valid_old),
    .v          (v_old),
    .v_standard (v_standard_old)
  );

  // sample values by segment kind: 0 full range, 1 extremes, 2 small, 3 slow ramp
  int unsigned kind;
  int unsigned ramp_step;
  int unsigned ramp_phase;

  function automatic logic signed [11:0] sample_value(input int unsigned which);
    logic signed [11:0] value;
    case (kind)
      0: value = 12'($urandom);
      1: value = $urandom_range(0, 1) ? 12'sd2047 : -12'sd2048;
      2: value = 12'($signed(5'($urandom)));
      default: value = 12'(ramp_phase >> 8) + 12'(which * 1024);
    endcase
    return value;
  endfunction

  // output words in order, set bit 12 and value bits 11:0
  logic [12:0] words_new [$];
  logic [12:0] words_old [$];
  int          outputs_new = 0;
  int          outputs_old = 0;
  int          compared    = 0;
  int          mismatches  = 0;
  int          saturated   = 0;
  int          per_set [2] = '{0, 0};
  bit          fault;

  always @(posedge clk) begin
    if (rst_n) begin
      if (v_valid_new) begin
        outputs_new++;
        words_new.push_back({v_standard_new, (fault && outputs_new == FAULT_AT) ? v_new ^ 12'sd1 : v_new});
      end
      if (v_valid_old) begin
        outputs_old++;
        words_old.push_back({v_standard_old, v_old});
      end
      while (words_new.size() > 0 && words_old.size() > 0) begin
        logic [12:0] word_new;
        logic [12:0] word_old;
        word_new = words_new.pop_front();
        word_old = words_old.pop_front();
        compared++;
        per_set[word_old[12]]++;
        if (word_old[11:0] == 12'h7ff || word_old[11:0] == 12'h800) saturated++;
        if (word_new !== word_old) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at output %0d: new set %0d v %0d, old set %0d v %0d", compared,
                     word_new[12], $signed(word_new[11:0]), word_old[12], $signed(word_old[11:0]));
          end
        end
      end
    end
  end

  // the standard bit is a register field, so it may change in any cycle
  always @(posedge clk) begin
    if ($urandom_range(0, 499) == 0) standard <= !standard;
  end

  int samples = 0;
  int gap;
  int spaced_four = 0;

  initial begin
    fault = $test$plusargs("fault");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    while (samples < SAMPLES) begin
      if (samples % SEGMENT == 0) begin
        kind       = $urandom_range(0, 3);
        ramp_step  = $urandom_range(1, 200);
        ramp_phase = $urandom;
        standard  <= $urandom_range(0, 1);
      end
      ramp_phase = ramp_phase + ramp_step;

      // one sample every four cycles at most, often exactly four
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4, 5: gap = 4;
        6, 7:             gap = $urandom_range(5, 7);
        8:                gap = $urandom_range(8, 20);
        default:          gap = $urandom_range(21, 80);
      endcase
      if (gap == 4) spaced_four++;

      mix_valid <= 1'b1;
      mi        <= sample_value(0);
      mq        <= sample_value(1);
      samples++;
      @(negedge clk);
      mix_valid <= 1'b0;
      mi        <= 12'($urandom);
      mq        <= 12'($urandom);
      repeat (gap - 1) @(negedge clk);
    end

    repeat (40) @(negedge clk);

    $display("%0d samples (%0d at four cycles), %0d outputs compared (set 525 %0d, set 625 %0d, %0d saturated), %0d mismatches",
             samples, spaced_four, compared, per_set[0], per_set[1], saturated, mismatches);
    if (mismatches == 0 && outputs_new == samples && outputs_old == samples && compared == samples
        && per_set[0] > 1000 && per_set[1] > 1000 && saturated > 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("ch_vsb differs from release 2.4");
    end
    $finish;
  end

endmodule
