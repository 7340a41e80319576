// Correlator against an earlier release's unit, each read back at its own pace
module top_corr_compare;

  localparam int RUNS       = 3;
  localparam int NEW_CYCLES = 21223;
  localparam int OLD_CYCLES = 20199;
  localparam int MAX_CYCLES = 34000;
  localparam int TIMEOUT    = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // run control and GCR state, common to both units
  logic        start = 1'b0;
  logic [1:0]  start_channel = '0;
  logic [9:0]  start_guard = '0;
  logic [3:0]  gcr_done = '0;

  // each unit's own ports, new unit at index 0 and the old one at 1
  logic [1:0]             busy;
  logic [1:0]             accepted;
  logic [1:0]             refused;
  logic [1:0]             done;
  logic [1:0][15:0]       cycles;
  logic [1:0][3:0]        peak_count;
  logic [1:0]             win_req = '0;
  logic [1:0]             win_we = '0;
  logic [1:0]             win_profile = '0;
  logic [1:0][9:0]        win_addr = '0;
  logic [1:0][31:0]       win_wdata = '0;
  logic [1:0]             win_ack;
  logic [1:0][31:0]       win_rdata;
  logic [1:0][3:0]        gcr_lock;
  logic [1:0][3:0]        gcr_rd_req;
  logic [1:0][9:0]        gcr_rd_addr;
  logic [1:0][3:0][31:0]  gcr_rd_data;
  logic [1:0][3:0]        gcr_rd_valid;

  top_corr u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .start         (start),
    .start_channel (start_channel),
    .start_guard   (start_guard),
    .busy          (busy[0]),
    .accepted      (accepted[0]),
    .refused       (refused[0]),
    .done          (done[0]),
    .cycles        (cycles[0]),
    .peak_count    (peak_count[0]),
    .win_req       (win_req[0]),
    .win_we        (win_we[0]),
    .win_profile   (win_profile[0]),
    .win_addr      (win_addr[0]),
    .win_wdata     (win_wdata[0]),
    .win_ack       (win_ack[0]),
    .win_rdata     (win_rdata[0]),
    .gcr_done      (gcr_done),
    .gcr_lock      (gcr_lock[0]),
    .gcr_rd_req    (gcr_rd_req[0]),
    .gcr_rd_addr   (gcr_rd_addr[0]),
    .gcr_rd_data   (gcr_rd_data[0]),
    .gcr_rd_valid  (gcr_rd_valid[0])
  );

  top_corr_old u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .start         (start),
    .start_channel (start_channel),
    .start_guard   (start_guard),
    .busy          (busy[1]),
    .accepted      (accepted[1]),
    .refused       (refused[1]),
    .done          (done[1]),
    .cycles        (cycles[1]),
    .peak_count    (peak_count[1]),
    .win_req       (win_req[1]),
    .win_we        (win_we[1]),
    .win_profile   (win_profile[1]),
    .win_addr      (win_addr[1]),
    .win_wdata     (win_wdata[1]),
    .win_ack       (win_ack[1]),
    .win_rdata     (win_rdata[1]),
    .gcr_done      (gcr_done),
    .gcr_lock      (gcr_lock[1]),
    .gcr_rd_req    (gcr_rd_req[1]),
    .gcr_rd_addr   (gcr_rd_addr[1]),
    .gcr_rd_data   (gcr_rd_data[1]),
    .gcr_rd_valid  (gcr_rd_valid[1])
  );

  // GCR sums of the four channels
  logic [31:0] sums [4][1024];

  // Each unit has its own model of the four partitions' read ports, which
  // answer a request 4 cycles after it leaves the unit, as the partition
  // does. Outside an answer the data is random, which neither unit may use.
  logic [1:0][3:0][3:0] port_valid_q;
  logic [1:0][3:0][9:0] port_addr_q;
  int                   lock_errors = 0;

  always @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 4; c++) begin
        if (rst_n && gcr_rd_req[u][c] && !gcr_lock[u][c]) begin
          lock_errors++;
          if (lock_errors < 10) $display("unit %0d reads channel %0d without its lock", u, c);
        end
        gcr_rd_data[u][c] <= port_valid_q[u][2][c] ? sums[c][port_addr_q[u][2]] : $urandom();
      end
      port_valid_q[u] <= {port_valid_q[u][2:0], gcr_rd_req[u]};
      port_addr_q[u]  <= {port_addr_q[u][2:0], gcr_rd_addr[u]};
    end
  end

  assign gcr_rd_valid = {port_valid_q[1][3], port_valid_q[0][3]};

  // stimulus of a run, the same for both units
  logic [31:0] reference [32];
  logic [11:0] busy_kind [$];
  logic [31:0] busy_data [$];
  int          busy_gap [$];
  int          run;
  logic [9:0]  run_guard;
  int          corr_cycles [2];
  int          peaks [2];
  int          compared = 0;
  int          refused_starts = 0;
  int          busy_requests = 0;

  // Answers of each unit in order, with the kind of request beside each.
  // +fault corrupts one answer of the new unit.
  logic [43:0] answers [2][$];
  bit          fault = 1'b0;
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR run %0d: %s", run, text);
  endtask

  // register window, one request at a time; the address is held until the
  // acknowledge, as the register block does
  task automatic window(input int unit, input bit write, input bit profile, input logic [9:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk);
    win_req[unit]     = 1'b1;
    win_we[unit]      = write;
    win_profile[unit] = profile;
    win_addr[unit]    = address;
    win_wdata[unit]   = data;
    @(negedge clk);
    win_req[unit] = 1'b0;
    waited = 1;
    while (!win_ack[unit] && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!win_ack[unit]) begin
      fail($sformatf("unit %0d: no acknowledge for address %h (profile %0d)", unit, address, profile));
    end
    value = win_rdata[unit];
    win_wdata[unit] = $urandom();
  endtask

  task automatic answer(input int unit, input logic [11:0] kind, input logic [31:0] value);
    if (unit == 0 && fault && run == 1 && kind == 12'h400 + 12'd300) begin
      value[5] = !value[5];
    end
    answers[unit].push_back({kind, value});
  endtask

  // Requests while the unit is busy: reference reads and writes, and peak
  // table reads. They end within about 11,000 cycles of the start, before
  // either unit begins its peak pass, so the table reads the same in both.
  task automatic busy_phase(input int unit);
    logic [31:0] value;
    for (int i = 0; i < busy_kind.size(); i++) begin
      repeat (busy_gap[i]) @(negedge clk);
      if (!busy[unit]) begin
        fail($sformatf("unit %0d left busy before its requests", unit));
        return;
      end
      case (busy_kind[i][6:5])
        2'd0: begin
          window(unit, 1'b0, 1'b0, {5'd0, busy_kind[i][4:0]}, '0, value);
          answer(unit, busy_kind[i], value);
        end
        2'd1: begin
          window(unit, 1'b1, 1'b0, {5'd0, busy_kind[i][4:0]}, busy_data[i], value);
        end
        default: begin
          window(unit, 1'b0, 1'b0, 10'h020 | 10'(busy_kind[i][3:0]), '0, value);
          answer(unit, busy_kind[i], value);
        end
      endcase
    end
  endtask

  // the unit's results after its own done
  task automatic read_back(input int unit);
    logic [31:0] value;
    int waited;
    waited = 0;
    while (!done[unit] && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!done[unit]) begin
      fail($sformatf("unit %0d gave no done", unit));
      return;
    end
    corr_cycles[unit] = int'(cycles[unit]);
    peaks[unit]       = int'(peak_count[unit]);
    answer(unit, 12'h800, 32'(cycles[unit]));
    answer(unit, 12'h801, 32'(peak_count[unit]));
    repeat ($urandom_range(0, 3)) @(negedge clk);
    for (int lag = 0; lag < 1024; lag++) begin
      window(unit, 1'b0, 1'b1, 10'(lag), '0, value);
      answer(unit, 12'h400 | 12'(lag), value);
    end
    for (int entry = 0; entry < 16; entry++) begin
      window(unit, 1'b0, 1'b0, 10'h020 | 10'(entry), '0, value);
      answer(unit, 12'h200 | 12'(entry), value);
    end
    for (int word = 0; word < 32; word++) begin
      window(unit, 1'b0, 1'b0, 10'(word), '0, value);
      answer(unit, 12'h000 | 12'(word), value);
      if (value !== reference[word]) begin
        fail($sformatf("unit %0d: reference word %0d reads %h, written %h", unit, word, value, reference[word]));
      end
    end
  endtask

  // R(m) over the sums, as the interface defines it, for the profile check
  function automatic logic [31:0] expected_profile(input int channel, input int lag);
    logic [31:0] total;
    int          k;
    total = '0;
    for (int n = lag; n < 1024; n++) begin
      k = n - lag;
      total = reference[k / 32][k % 32] ? total - sums[channel][n] : total + sums[channel][n];
    end
    return total;
  endfunction

  // GCR sums: the reference at lag 0 and a weaker echo at a random lag over
  // small noise, small noise alone, and full-range words whose sums wrap
  task automatic fill_sums(input int kind);
    int   echo_lag;
    int   echo_gain;
    int   bit_index;
    logic signed [31:0] sample;
    for (int c = 0; c < 4; c++) begin
      echo_lag  = $urandom_range(0, 700);
      echo_gain = $urandom_range(200, 2000);
      for (int n = 0; n < 1024; n++) begin
        case (kind)
          0: begin
            sample = $signed(32'($urandom_range(0, 400))) - 200;
            bit_index = n - echo_lag;
            if (bit_index >= 0) begin
              sample = sample + (reference[bit_index / 32][bit_index % 32] ? -echo_gain : echo_gain);
            end
            bit_index = n;
            sample = sample + (reference[bit_index / 32][bit_index % 32] ? -4 * echo_gain : 4 * echo_gain);
          end
          1: sample = $signed(32'($urandom_range(0, 65535))) - 32768;
          default: sample = $urandom();
        endcase
        sums[c][n] = sample;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [43:0] new_answer;
    logic [43:0] old_answer;
    int          channel;
    int          wrong_profile;

    fault = $test$plusargs("fault");
    port_valid_q = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (run = 0; run < RUNS; run++) begin
      // reference and sums of this run
      for (int word = 0; word < 32; word++) begin
        reference[word] = $urandom();
      end
      fill_sums(run);
      fork
        for (int word = 0; word < 32; word++) window(0, 1'b1, 1'b0, 10'(word), reference[word], value);
        for (int word = 0; word < 32; word++) window(1, 1'b1, 1'b0, 10'(word), reference[word], value);
      join

      // a start on a channel without a finished capture is refused
      channel  = $urandom_range(0, 3);
      gcr_done = 4'b1111 & ~(4'b1 << channel);
      @(negedge clk);
      start         = 1'b1;
      start_channel = 2'(channel);
      start_guard   = 10'($urandom());
      @(negedge clk);
      start = 1'b0;
      if (refused !== 2'b11 || accepted !== 2'b00) begin
        fail($sformatf("start without gcr_done: refused %b, accepted %b", refused, accepted));
      end
      refused_starts++;
      repeat (3) @(negedge clk);
      if (busy !== 2'b00) fail("a refused start left a unit busy");

      // the run itself, on a channel whose capture is done
      gcr_done = 4'($urandom()) | (4'b1 << channel);
      @(negedge clk);
      start         = 1'b1;
      start_channel = 2'(channel);
      run_guard     = ($urandom_range(0, 2) == 0) ? 10'($urandom()) : 10'($urandom_range(0, 12));
      start_guard   = run_guard;
      @(negedge clk);
      start       = 1'b0;
      start_guard = 10'($urandom());
      if (accepted !== 2'b11) fail($sformatf("start not accepted: %b", accepted));

      busy_kind.delete();
      busy_data.delete();
      busy_gap.delete();
      for (int i = 0; i < 12; i++) begin
        busy_kind.push_back(12'h100 | {5'd0, 2'($urandom_range(0, 2)), 5'($urandom())});
        busy_data.push_back($urandom());
        busy_gap.push_back($urandom_range(0, 900));
      end
      busy_requests += busy_kind.size();

      fork
        begin
          busy_phase(0);
          read_back(0);
        end
        begin
          busy_phase(1);
          read_back(1);
        end
      join

      // both units' answers, in content and order
      if (answers[0].size() != answers[1].size()) begin
        fail($sformatf("%0d answers from the new unit, %0d from the old unit", answers[0].size(), answers[1].size()));
      end
      while (answers[0].size() > 0 && answers[1].size() > 0) begin
        new_answer = answers[0].pop_front();
        old_answer = answers[1].pop_front();
        if (new_answer[43:32] == 12'h800) begin
          // the cycle counts differ by design
          if (new_answer[31:0] != NEW_CYCLES || new_answer[31:0] > MAX_CYCLES) begin
            fail($sformatf("new unit: CORR_CYCLES %0d, expected %0d (limit %0d)", new_answer[31:0], NEW_CYCLES,
                            MAX_CYCLES));
          end
          if (old_answer[31:0] != OLD_CYCLES) begin
            fail($sformatf("old unit: CORR_CYCLES %0d, expected %0d", old_answer[31:0], OLD_CYCLES));
          end
        end else if (new_answer !== old_answer) begin
          fail($sformatf("answer %h of the new unit, %h of the old unit (request %h)", new_answer[31:0],
                          old_answer[31:0], old_answer[43:32]));
        end
        compared++;
      end
      answers[0].delete();
      answers[1].delete();
      $display("run %0d: channel %0d, guard %0d, %0d peaks, CORR_CYCLES %0d (new) and %0d (old)", run, channel,
               run_guard, peaks[0], corr_cycles[0], corr_cycles[1]);
      gcr_done = '0;
      repeat ($urandom_range(1, 20)) @(negedge clk);
    end

    // the new unit's profile of the last run against R(m) from the sums
    wrong_profile = 0;
    for (int lag = 0; lag < 1024; lag += 37) begin
      window(0, 1'b0, 1'b1, 10'(lag), '0, value);
      if (value !== expected_profile(channel, lag)) begin
        wrong_profile++;
        if (wrong_profile < 5) begin
          $display("profile %0d: new unit %h, R(m) %h", lag, value, expected_profile(channel, lag));
        end
      end
    end
    if (wrong_profile != 0) fail($sformatf("%0d profile words differ from R(m)", wrong_profile));

    errors += lock_errors;
    $display("%0d runs, %0d answers compared, %0d refused starts, %0d requests while busy, CORR_CYCLES %0d new and %0d old, %0d errors",
             RUNS, compared, refused_starts, busy_requests, corr_cycles[0], corr_cycles[1], errors);
    if (errors == 0 && compared >= RUNS * 1000) begin
      $display("COMPARE PASS");
    end else begin
      $display("COMPARE FAIL");
      $error("top_corr differs from the old unit");
    end
    $finish;
  end

  initial begin
    #(10.0 * 400000);
    $display("COMPARE FAIL: watchdog");
    $finish;
  end

endmodule
