// Sound unit against release 2.4's, on one random mixer stream
module ch_audio_compare;

  int pairs_needed = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #1 clk = !clk;

  // shared inputs
  logic               mix_valid = 1'b0;
  logic signed [11:0] mi = '0;
  logic signed [11:0] mq = '0;
  logic        [31:0] sound_freq = '0;
  logic        [31:0] pilot_freq = '0;
  logic        [4:0]  fm_shift = 5'd14;
  logic        [4:0]  pilot_kp = 5'd5;
  logic        [4:0]  pilot_ki = 5'd14;
  logic               pilot_loop_en = 1'b0;

  logic               new_valid;
  logic signed [15:0] new_left;
  logic signed [15:0] new_right;
  logic               old_valid;
  logic signed [15:0] old_left;
  logic signed [15:0] old_right;

  ch_audio u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .mix_valid     (mix_valid),
    .mi            (mi),
    .mq            (mq),
    .sound_freq    (sound_freq),
    .pilot_freq    (pilot_freq),
    .fm_shift      (fm_shift),
    .pilot_kp      (pilot_kp),
    .pilot_ki      (pilot_ki),
    .pilot_loop_en (pilot_loop_en),
    .aud_valid     (new_valid),
    .aud_left      (new_left),
    .aud_right     (new_right)
  );

  ch_audio_old u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .mix_valid     (mix_valid),
    .mi            (mi),
    .mq            (mq),
    .sound_freq    (sound_freq),
    .pilot_freq    (pilot_freq),
    .fm_shift      (fm_shift),
    .pilot_kp      (pilot_kp),
    .pilot_ki      (pilot_ki),
    .pilot_loop_en (pilot_loop_en),
    .aud_valid     (old_valid),
    .aud_left      (old_left),
    .aud_right     (old_right)
  );

  // The old partition registered the unit's outputs once more at its ports.
  // We rebuild that stage, so that the port timing can be checked cycle by
  // cycle as well.
  logic               port_valid;
  logic signed [15:0] port_left;
  logic signed [15:0] port_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= old_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_left  <= old_left;
    port_right <= old_right;
  end

  // valid-qualified pairs in order
  logic [31:0] expected [$];
  int          pairs = 0;
  int          errors = 0;
  int          cycle_errors = 0;
  int          samples = 0;
  int          loud_pairs = 0;
  int          quiet_pairs = 0;
  int          loop_pairs = 0;
  bit          fault = 1'b0;
  bit          port_seen = 1'b0;
  logic [31:0] got;
  logic [31:0] want;

  initial begin
    fault = $test$plusargs("fault");
    void'($value$plusargs("pairs=%d", pairs_needed));
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (old_valid) begin
        expected.push_back({old_left, old_right});
      end

      if (new_valid) begin
        got = {new_left, new_right};
        if (fault && pairs == 100) begin
          got[0] = !got[0];
        end
        if (expected.size() == 0) begin
          errors++;
          if (errors < 10) $display("pair %0d: new unit gave %h with none expected", pairs, got);
        end else begin
          want = expected.pop_front();
          if (got !== want) begin
            errors++;
            if (errors < 10) $display("pair %0d: new unit gave %h, release 2.4 %h", pairs, got, want);
          end
        end
        pairs++;
        if (new_left > 16'sd4096 || new_left < -16'sd4096) loud_pairs++;
        if (pilot_loop_en) loop_pairs++;
        if (new_left < 16'sd64 && new_left > -16'sd64) quiet_pairs++;
      end

      // the ports of release 2.4, exactly
      if (port_valid) port_seen = 1'b1;
      if (new_valid !== port_valid || (port_seen && {new_left, new_right} !== {port_left, port_right})) begin
        cycle_errors++;
        if (cycle_errors < 10) $display("cycle check: new %b %h, release 2.4 ports %b %h",
                                        new_valid, {new_left, new_right}, port_valid, {port_left, port_right});
      end
    end
  end

  // Inputs change on the falling edge to avoid races with the units' sampling.

  // stimulus: an FM sound carrier on the NCO's frequency, with a tone, the
  // pilot and a stereo difference on twice the pilot, or plain noise
  localparam real TWO_PI = 6.283185307179586;

  int  gap;
  bit  noise_only;
  real amplitude;
  real carrier;
  real deviation;
  real tone_step;
  real tone_phase;
  real pilot_phase;
  real modulation;

  task automatic new_settings();
    sound_freq    <= $urandom();
    pilot_freq    <= 32'($urandom_range(0, 32'h3fff_ffff));
    fm_shift      <= 5'(($urandom_range(0, 3) == 0) ? $urandom_range(0, 31) : $urandom_range(4, 12));
    pilot_kp      <= 5'($urandom_range(0, 31));
    pilot_ki      <= 5'($urandom_range(0, 31));
    pilot_loop_en <= 1'($urandom_range(0, 1));
    noise_only    = $urandom_range(0, 4) == 0;
    amplitude     = ($urandom_range(0, 3) == 0) ? 2047.0 : 100.0 + $urandom_range(0, 1500);
    deviation     = real'($urandom_range(0, 1000)) / 1000.0 * 4.0e-3;
    tone_step     = real'($urandom_range(1, 1000)) * 1.0e-6;
  endtask

  initial begin
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    new_settings();
    carrier = 0.0;
    tone_phase = 0.0;
    pilot_phase = 0.0;

    while (pairs < pairs_needed) begin
      // settings change now and then, in any cycle, as firmware writes them
      if ($urandom_range(0, 19999) == 0) begin
        new_settings();
      end

      // the pilot advances once per 64 samples at its own rate
      tone_phase += tone_step;
      pilot_phase += real'(pilot_freq) / 4294967296.0 / 64.0;
      modulation = 0.5 * $sin(TWO_PI * tone_phase) + 0.1 * $sin(TWO_PI * pilot_phase)
                 + 0.4 * $sin(2.0 * TWO_PI * pilot_phase) * $sin(TWO_PI * 3.0 * tone_phase);
      carrier += real'(sound_freq) / 4294967296.0 + deviation * modulation;
      carrier -= $floor(carrier);

      // one sample every four cycles, sometimes a longer gap
      gap = ($urandom_range(0, 3) == 0) ? 4 + $urandom_range(0, 12) : 4;
      mix_valid <= 1'b1;
      if (noise_only) begin
        mi <= 12'($urandom_range(0, 4094) - 2047);
        mq <= 12'($urandom_range(0, 4094) - 2047);
      end else begin
        mi <= 12'($rtoi(amplitude * $cos(TWO_PI * carrier)) + $urandom_range(0, 16) - 8);
        mq <= 12'($rtoi(amplitude * $sin(TWO_PI * carrier)) + $urandom_range(0, 16) - 8);
      end
      samples++;
      @(negedge clk);
      mix_valid <= 1'b0;
      mi <= 12'($urandom());
      mq <= 12'($urandom());
      repeat (gap - 1) @(negedge clk);
    end

    repeat (20) @(negedge clk);
    $display("%0d mixer samples, %0d audio pairs (%0d loud, %0d quiet, %0d with the pilot loop on), %0d pairs still queued, %0d pair errors, %0d cycle errors",
             samples, pairs, loud_pairs, quiet_pairs, loop_pairs, expected.size(), errors, cycle_errors);
    if (errors == 0 && cycle_errors == 0 && expected.size() == 0 && pairs >= pairs_needed) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("ch_audio differs from release 2.4");
    end
    $finish;
  end

endmodule
