// ch_mixer against release 2.4's ch_mixer_old on one random sample stream
module ch_mixer_compare;

  localparam int SAMPLES  = 24000;
  localparam int SEGMENT  = 500;
  localparam int FAULT_AT = 1000;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // stimulus, shared by both units
  logic        iq_valid        = 1'b0;
  logic [23:0] iq_data         = '0;
  logic [31:0] carrier_freq    = '0;
  logic [4:0]  carrier_kp      = '0;
  logic [4:0]  carrier_ki      = '0;
  logic        carrier_loop_en = 1'b0;

  logic               mix_valid_new;
  logic signed [11:0] mi_new;
  logic signed [11:0] mq_new;
  logic               mix_valid_old;
  logic signed [11:0] mi_old;
  logic signed [11:0] mq_old;

  ch_mixer u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .iq_valid        (iq_valid),
    .iq_data         (iq_data),
    .carrier_freq    (carrier_freq),
    .carrier_kp      (carrier_kp),
    .carrier_ki      (carrier_ki),
    .carrier_loop_en (carrier_loop_en),
    .mix_valid       (mix_valid_new),
    .mi              (mi_new),
    .mq              (mq_new)
  );

  ch_mixer_old u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .iq_valid        (iq_valid),
    .iq_data         (iq_data),
    .carrier_freq    (carrier_freq),
    .carrier_kp      (carrier_kp),
    .carrier_ki      (carrier_ki),
    .carrier_loop_en (carrier_loop_en),
    .mix_valid       (mix_valid_old),
    .mi              (mi_old),
    .mq              (mq_old)
  );

  // sample values by segment kind: 0 full range, 1 extremes, 2 small, 3 slow ramp
  int unsigned kind;
  int unsigned ramp_step;
  int unsigned ramp_phase;

  function automatic logic [11:0] sample_value(input int unsigned which);
    logic [11:0] value;
    case (kind)
      0: value = 12'($urandom);
      1: value = $urandom_range(0, 1) ? 12'h7ff : 12'h800;
      2: value = 12'($signed(5'($urandom)));
      default: value = 12'(ramp_phase >> 8) + 12'(which * 1024);
    endcase
    return value;
  endfunction

  // register fields as firmware writes them
  task automatic write_loop_settings();
    carrier_loop_en <= $urandom_range(0, 9) < 7;
    carrier_kp      <= $urandom_range(0, 3) == 0 ? 5'($urandom) : 5'($urandom_range(0, 12));
    carrier_ki      <= $urandom_range(0, 3) == 0 ? 5'($urandom) : 5'($urandom_range(0, 8));
  endtask

  // output words in order, mi in bits 23:12 and mq in bits 11:0
  logic [23:0] words_new [$];
  logic [23:0] words_old [$];
  int          outputs_new = 0;
  int          outputs_old = 0;
  int          compared    = 0;
  int          mismatches  = 0;
  int          saturated   = 0;
  bit          fault;

  always @(posedge clk) begin
    if (rst_n) begin
      if (mix_valid_new) begin
        outputs_new++;
        words_new.push_back({mi_new, (fault && outputs_new == FAULT_AT) ? mq_new ^ 12'sd1 : mq_new});
      end
      if (mix_valid_old) begin
        outputs_old++;
        words_old.push_back({mi_old, mq_old});
      end
      while (words_new.size() > 0 && words_old.size() > 0) begin
        logic [23:0] word_new;
        logic [23:0] word_old;
        word_new = words_new.pop_front();
        word_old = words_old.pop_front();
        compared++;
        if (word_old[23:12] == 12'h7ff || word_old[23:12] == 12'h800 || word_old[11:0] == 12'h7ff || word_old[11:0] == 12'h800) saturated++;
        if (word_new !== word_old) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("mismatch at output %0d: new mi %0d mq %0d, old mi %0d mq %0d", compared,
                     $signed(word_new[23:12]), $signed(word_new[11:0]), $signed(word_old[23:12]), $signed(word_old[11:0]));
          end
        end
      end
    end
  end

  // a register write may land in any cycle
  always @(posedge clk) begin
    case ($urandom_range(0, 999))
      0:       carrier_freq <= $urandom;
      1:       write_loop_settings();
      default: ;
    endcase
  end

  int samples = 0;
  int gap;
  int spaced_four = 0;
  int per_loop [2] = '{0, 0};

  initial begin
    fault = $test$plusargs("fault");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    while (samples < SAMPLES) begin
      if (samples % SEGMENT == 0) begin
        kind          = $urandom_range(0, 3);
        ramp_step     = $urandom_range(1, 200);
        ramp_phase    = $urandom;
        carrier_freq <= $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 32'h0400_0000);
        write_loop_settings();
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

      iq_valid <= 1'b1;
      iq_data  <= {sample_value(1), sample_value(0)};
      per_loop[carrier_loop_en]++;
      samples++;
      @(negedge clk);
      iq_valid <= 1'b0;
      iq_data  <= $urandom;
      repeat (gap - 1) @(negedge clk);
    end

    repeat (40) @(negedge clk);

    $display("%0d samples (%0d at four cycles, %0d with the carrier loop on, %0d off), %0d outputs compared (%0d saturated), %0d mismatches",
             samples, spaced_four, per_loop[1], per_loop[0], compared, saturated, mismatches);
    if (mismatches == 0 && outputs_new == samples && outputs_old == samples && compared == samples
        && per_loop[0] > 1000 && per_loop[1] > 1000 && saturated > 0) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("ch_mixer differs from release 2.4");
    end
    $finish;
  end

endmodule
