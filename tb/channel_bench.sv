// Stimulus and checks for one channel partition, run from a case script
module channel_bench (
  output logic        clk_core,
  output logic        rst_core_n,
  output logic [23:0] iq_data,
  output logic        iq_valid,
  input  logic [9:0]  vid_luma,
  input  logic        vid_hsync,
  input  logic        vid_vsync,
  input  logic        vid_field,
  input  logic        vid_valid,
  input  logic [15:0] aud_left,
  input  logic [15:0] aud_right,
  input  logic        aud_valid,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic        gcr_lock,
  output logic        gcr_rd_req,
  output logic [9:0]  gcr_rd_addr,
  input  logic [31:0] gcr_rd_data,
  input  logic        gcr_rd_valid,
  input  logic        gcr_done,
  input  logic        evt_gcr_done,
  input  logic        evt_overflow,
  input  logic        evt_sync_lost,
  output logic        scan_en,
  output logic        test_mode,
  output logic [1:0]  scan_in,
  input  logic [1:0]  scan_out
);

  localparam int OP_END         = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_POLL        = 3;
  localparam int OP_FEED        = 4;
  localparam int OP_WAIT_FED    = 5;
  localparam int OP_WAIT_OUT    = 6;
  localparam int OP_IDLE        = 7;
  localparam int OP_RESET       = 8;
  localparam int OP_FIGURE      = 10;
  localparam int OP_EVENTS      = 12;
  localparam int OP_GCR_READ    = 13;
  localparam int OP_LOCK        = 14;
  localparam int OP_GCR_DONE    = 15;
  localparam int OP_TAPS        = 16;
  localparam int OP_READ_AT     = 17;
  localparam int OP_WATCHDOG    = 18;
  localparam int OP_WRITE_AFTER = 20;
  localparam int OP_READ_AFTER  = 21;

  localparam int PACE_27MHZ    = 1;
  localparam int PACE_OVERFLOW = 2;

  localparam int TIMEOUT = 4_000_000;
  localparam int DRAIN   = 100_000;

  real         period_ns;
  int          step;
  int          phase;
  int unsigned errors;
  longint      cycle;
  longint      released_edge;
  int unsigned events [3];

  // Clock and initial levels
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.692;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // The reset falls just after time 0, so that it acts from any start state.
  // With +reset_held it is low from time 0 instead, and the partition sees no
  // falling edge at all.
  initial begin
    rst_core_n  = !$test$plusargs("reset_held");
    cfg_req     = 1'b0;
    cfg_we      = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    gcr_lock    = 1'b0;
    gcr_rd_req  = 1'b0;
    gcr_rd_addr = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    phase       = -1;
    step        = 0;
    errors      = 0;
    cycle       = 0;
    released_edge = 0;
    events      = '{default: 0};
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  // Streams
  stream_source #(.BENCH("channel"), .NAME("iq0")) source (
    .clk   (clk_core),
    .data  (iq_data),
    .valid (iq_valid)
  );

  stream_check #(.BENCH("channel"), .NAME("vid0"), .WIDTH(13)) video (
    .clk   (clk_core),
    .valid (vid_valid),
    .word  ({vid_field, vid_vsync, vid_hsync, vid_luma}),
    .phase (phase)
  );

  stream_check #(.BENCH("channel"), .NAME("aud0"), .WIDTH(32)) audio (
    .clk   (clk_core),
    .valid (aud_valid),
    .word  ({aud_left, aud_right}),
    .phase (phase)
  );

  stream_store #(.BENCH("channel"), .NAME("script")) script ();

  // Port monitors. The bench drives in the middle of the cycle and the
  // partition at the rising edge, so requests are counted at the edge and
  // outputs looked at in the middle.
  int pending;

  initial begin
    pending = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending = 0;
    end else if (cfg_req) begin
      pending = pending + 1;
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && phase >= 0) begin
      if (cfg_ack) begin
        if (pending == 0) begin
          fail($sformatf("cfg_ack without a request at cycle %0d", cycle));
        end else begin
          pending = pending - 1;
        end
      end
      if (evt_gcr_done) begin
        events[0] = events[0] + 1;
      end
      if (evt_overflow) begin
        events[1] = events[1] + 1;
        // the feed goes on at 27 MS/s, so that the FIFO drains after one drop
        if (source.pace == PACE_OVERFLOW) begin
          source.pace = PACE_27MHZ;
        end
      end
      if (evt_sync_lost) begin
        events[2] = events[2] + 1;
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  task automatic mid();
    @(negedge clk_core);
  endtask

  // Register bus
  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    mid();
    cfg_req     = 1'b1;
    cfg_we      = we;
    cfg_addr    = addr;
    cfg_wdata   = wdata;
    mid();
    cfg_req = 1'b0;
    waited = 0;
    while (!cfg_ack) begin
      mid();
      waited++;
      if (waited > 10000) begin
        fail($sformatf("no cfg_ack for the %s of 0x%03h", direction(we), addr));
        rdata = '0;
        return;
      end
    end
    rdata = cfg_rdata;
  endtask

  function automatic string direction(input bit we);
    return we ? "write" : "read";
  endfunction

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    cfg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h: got %h, model %h (mask %h)", addr, value, expected, mask));
    end
  endtask

  // Correlator read port: back-to-back requests, data 4 cycles after each
  task automatic gcr_burst(input int first, input int count);
    longint      sent [$];
    logic [31:0] want [$];
    longint      now;
    int          got;
    got = 0;
    now = 0;
    for (int i = 0; i < count + 8; i++) begin
      mid();
      now++;
      if (gcr_rd_valid) begin
        if (sent.size() == 0) begin
          fail("gcr_rd_valid without a request");
        end else begin
          if (now != sent[0] + 4) begin
            fail($sformatf("sum returned %0d cycles after its request", now - sent[0]));
          end
          if (gcr_rd_data !== want[0]) begin
            fail($sformatf("correlator read of sum %0d: got %h, model %h", got, gcr_rd_data, want[0]));
          end
          void'(sent.pop_front());
          void'(want.pop_front());
          got++;
        end
      end
      if (i < count) begin
        gcr_rd_req  = 1'b1;
        gcr_rd_addr = script.word(6 * (first + i) + 1)[9:0];
        want.push_back(script.word(6 * (first + i) + 2));
        sent.push_back(now);
      end else begin
        gcr_rd_req = 1'b0;
      end
    end
    if (got != count) begin
      fail($sformatf("correlator read port: %0d of %0d sums returned", got, count));
    end
  endtask

  // Core reset, asserted and released between clock edges. The release
  // stands for the top's reset synchronizer, whose output changes after an
  // edge, so edge 1 is the next rising edge.
  task automatic core_reset(input int cycles, input int first_edge, input int junk_edge);
    rst_core_n = 1'b0;
    phase      = phase + 1;
    #(real'(cycles - 1) * period_ns);
    mid();

    // The source drives at the edge before the one that samples its word, so
    // a word for edge 1 is set up a cycle before the release.
    if (junk_edge > 0) begin
      source.junk_edge = source.edge_count + longint'(junk_edge);
    end
    mid();
    rst_core_n = 1'b1;
    released_edge = source.edge_count;
    if (first_edge > 0) begin
      source.next_edge = released_edge + longint'(first_edge) - 1;
    end
  endtask

  task automatic wait_edge(input longint edge_number);
    while (source.edge_count < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  // Waits so that the next access has its request sampled edges after the
  // partition sampled input word (counted over the whole run)
  task automatic wait_after_word(input int unsigned word, input int edges, output bit ready);
    longint target;
    ready = 1'b0;
    while (source.count <= word && source.count < source.target) begin
      mid();
    end
    if (source.count != word + 1) begin
      fail($sformatf("input word %0d not fed, or fed before the access was due (%0d fed)", word, source.count));
      return;
    end
    target = source.last_edge + longint'(edges) - 1;
    if (edges < 1 || source.edge_count > target) begin
      fail($sformatf("the access %0d edges after input word %0d comes too late", edges, word));
      return;
    end
    while (source.edge_count < target) begin
      mid();
    end
    ready = 1'b1;
  endtask

  task automatic check_taps();
    logic [31:0] id;
    logic [31:0] value;
    int          taps;
    cfg_read(12'h000, id);
    taps = int'(id[15:0]);
    if (id[31:16] != 16'h4154 || taps < 16 || taps > 72) begin
      fail($sformatf("CH_ID reads %h", id));
      return;
    end
    $display("partition built with DENSE_TAPS = %0d", taps);
    cfg_write(12'h100 + 12'(taps - 1), 32'h00000123);
    check_read(12'h100 + 12'(taps - 1), 32'h00000123, 32'h00000FFF);
    cfg_write(12'h100 + 12'(taps - 1), 32'h00000000);
    cfg_write(12'h100 + 12'(taps), 32'h00000456);
    check_read(12'h100 + 12'(taps), 32'h00000000, 32'hFFFFFFFF);
    if (taps < 72) begin
      check_read(12'h100 + 12'(taps) + 12'd1, 32'h00000000, 32'hFFFFFFFF);
    end
  endtask

  task automatic figure_cycles_per_sample();
    longint cycles;
    if (source.count == source.base) begin
      fail("no samples fed for the throughput figure");
      return;
    end
    cycles = source.last_edge - source.first_edge + 4;
    $display("FIGURE cycles_per_sample %0.3f", real'(cycles) / real'(source.count - source.base));
  endtask

  // Script interpreter
  initial begin
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    int          waited;
    bit          running;

    #1;
    rst_core_n = 1'b0;
    wait (script.loaded);
    running = 1'b1;
    #(16.0 * period_ns);
    mid();
    rst_core_n = 1'b1;
    phase = 0;

    while (running) begin
      op = int'(script.word(6 * step));
      a  = script.word(6 * step + 1);
      b  = script.word(6 * step + 2);
      c  = script.word(6 * step + 3);
      d  = script.word(6 * step + 4);
      step++;
      case (op)
        OP_END: running = 1'b0;
        OP_WATCHDOG: ;
        OP_WRITE: cfg_write(a[11:0], b);
        OP_READ: check_read(a[11:0], b, c);
        OP_POLL: begin
          waited = 0;
          forever begin
            cfg_read(a[11:0], value);
            if ((value & c) === (b & c)) break;
            waited++;
            if (waited > TIMEOUT / 8) begin
              fail($sformatf("poll of 0x%03h timed out: reads %h, waiting for %h (mask %h)", a[11:0], value, b, c));
              break;
            end
            repeat (4) mid();
          end
        end
        OP_FEED: begin
          source.base       = source.count;
          source.first_edge = -1;
          source.target     = b;
          source.pace       = int'(c);
        end
        OP_WAIT_FED: begin
          waited = 0;
          while (source.count < source.target && waited < TIMEOUT) begin
            mid();
            waited++;
          end
          if (waited >= TIMEOUT) fail("feed did not finish");
        end
        OP_WAIT_OUT: begin
          // the outputs of every sample fed so far: b video and c audio words
          waited = 0;
          while (!(video.reached(b) && audio.reached(c)) && waited < DRAIN) begin
            mid();
            waited++;
          end
          if (waited >= DRAIN) begin
            fail($sformatf("outputs missing: video %0d of %0d, audio %0d of %0d", video.seen, b, audio.seen, c));
          end
          repeat (64) mid();
        end
        OP_IDLE: repeat (a) mid();
        OP_RESET: begin
          // the last sample is taken at the edge after last_edge
          wait_edge(source.last_edge + 1 + longint'(a[15:8]));
          core_reset(int'(b), int'(c[7:0]), int'(c[15:8]));
        end
        OP_FIGURE: figure_cycles_per_sample();
        OP_EVENTS: begin
          if (a > 2 || (c == 0 && events[a] != b) || (c == 1 && events[a] < b)) begin
            fail($sformatf("event %0d pulsed %0d times, model %s%0d", a, events[a], c == 1 ? "at least " : "", b));
          end
        end
        OP_GCR_READ: begin
          int count;
          count = 1;
          while (int'(script.word(6 * (step - 1 + count))) == OP_GCR_READ) count++;
          gcr_burst(step - 1, count);
          step = step - 1 + count;
        end
        OP_LOCK: begin
          mid();
          gcr_lock = a[0];
          repeat (4) mid();
        end
        OP_GCR_DONE: begin
          if (gcr_done !== a[0]) fail($sformatf("gcr_done is %b, model %b", gcr_done, a[0]));
        end
        OP_TAPS: check_taps();
        OP_WRITE_AFTER: begin
          bit ready;
          wait_after_word(c, int'(d), ready);
          if (ready) cfg_write(a[11:0], b);
        end
        OP_READ_AFTER: begin
          bit          ready;
          logic [31:0] mask;
          mask = script.word(6 * (step - 1) + 5);
          wait_after_word(c, int'(d), ready);
          if (ready) begin
            cfg_read(a[11:0], value);
            if ((value & mask) !== (b & mask)) begin
              fail($sformatf("read of 0x%03h %0d edges after input word %0d: got %h, model %h (mask %h)",
                             a[11:0], d, c, value, b, mask));
            end
          end
        end
        OP_READ_AT: begin
          // request sampled at edge c after the last reset
          wait_edge(released_edge + longint'(c) - 2);
          check_read(a[11:0], b, d);
        end
        default: begin
          fail($sformatf("unknown script operation %0d", op));
          running = 1'b0;
        end
      endcase
    end

    errors = errors + video.errors + audio.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (video %0d, audio %0d)", errors, video.errors, audio.errors);
    end
    $finish;
  end

  // Watchdog, from the cycle count that the script's first step allows
  initial begin
    longint limit;
    #1;
    wait (script.loaded);
    limit = script.word(0) == OP_WATCHDOG ? longint'(script.word(1)) : 2_000_000;
    #(real'(limit) * period_ns);
    $display("BENCH FAIL: watchdog after %0d cycles, at script step %0d", limit, step);
    $finish;
  end

endmodule
