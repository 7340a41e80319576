// Top-level testbench, run from a case script
module mapocho_atvd_tb;

  localparam int OP_END      = 0;
  localparam int OP_WRITE    = 1;
  localparam int OP_READ     = 2;
  localparam int OP_POLL     = 3;
  localparam int OP_FEED     = 4;
  localparam int OP_WAIT_FED = 5;
  localparam int OP_WAIT_OUT = 6;
  localparam int OP_IDLE     = 7;
  localparam int OP_RESET    = 8;
  localparam int OP_SWEEP    = 9;
  localparam int OP_FIGURE   = 10;
  localparam int OP_IRQ      = 11;
  localparam int OP_TAPS     = 16;
  localparam int OP_READ_AT  = 17;
  localparam int OP_WATCHDOG = 18;
  localparam int OP_PINS     = 19;

  localparam int TIMEOUT     = 4_000_000;
  localparam int REG_TIMEOUT = 2_000;
  localparam int DRAIN       = 100_000;

  localparam logic [15:0] CORR_CTRL   = 16'h0003;
  localparam logic [15:0] CORR_STATUS = 16'h0004;
  localparam logic [15:0] CORR_CYCLES = 16'h0005;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_reg;
  logic        rst_reg_n;
  logic [23:0] iq_data [4];
  logic        iq_valid [4];
  logic [9:0]  vid_luma [4];
  logic        vid_hsync [4];
  logic        vid_vsync [4];
  logic        vid_field [4];
  logic        vid_valid [4];
  logic [15:0] aud_left [4];
  logic [15:0] aud_right [4];
  logic        aud_valid [4];
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  mapocho_atvd dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .iq0_data   (iq_data[0]),
    .iq0_valid  (iq_valid[0]),
    .iq1_data   (iq_data[1]),
    .iq1_valid  (iq_valid[1]),
    .iq2_data   (iq_data[2]),
    .iq2_valid  (iq_valid[2]),
    .iq3_data   (iq_data[3]),
    .iq3_valid  (iq_valid[3]),
    .vid0_luma  (vid_luma[0]),
    .vid0_hsync (vid_hsync[0]),
    .vid0_vsync (vid_vsync[0]),
    .vid0_field (vid_field[0]),
    .vid0_valid (vid_valid[0]),
    .vid1_luma  (vid_luma[1]),
    .vid1_hsync (vid_hsync[1]),
    .vid1_vsync (vid_vsync[1]),
    .vid1_field (vid_field[1]),
    .vid1_valid (vid_valid[1]),
    .vid2_luma  (vid_luma[2]),
    .vid2_hsync (vid_hsync[2]),
    .vid2_vsync (vid_vsync[2]),
    .vid2_field (vid_field[2]),
    .vid2_valid (vid_valid[2]),
    .vid3_luma  (vid_luma[3]),
    .vid3_hsync (vid_hsync[3]),
    .vid3_vsync (vid_vsync[3]),
    .vid3_field (vid_field[3]),
    .vid3_valid (vid_valid[3]),
    .aud0_left  (aud_left[0]),
    .aud0_right (aud_right[0]),
    .aud0_valid (aud_valid[0]),
    .aud1_left  (aud_left[1]),
    .aud1_right (aud_right[1]),
    .aud1_valid (aud_valid[1]),
    .aud2_left  (aud_left[2]),
    .aud2_right (aud_right[2]),
    .aud2_valid (aud_valid[2]),
    .aud3_left  (aud_left[3]),
    .aud3_right (aud_right[3]),
    .aud3_valid (aud_valid[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real         period_ns;
  int          step;
  real         reg_period_ns;
  real         reg_phase_ns;
  int          phase;
  int unsigned errors;
  longint      core_cycle;
  longint      reg_cycle;
  longint      reg_released;
  longint      corr_start_cycle;
  longint      corr_done_cycle;

  // Clocks: clk_reg has its own period and start phase, so the phase
  // between the two clocks moves through the run
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.692;
    end
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) begin
      reg_period_ns = 40.0;
    end
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
      reg_phase_ns = 1.3;
    end
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
    end
  end

  // The resets fall just after time 0, so that they act from any start state
  initial begin
    rst_core_n  = 1'b1;
    rst_reg_n   = 1'b1;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    phase       = -1;
    step        = 0;
    errors      = 0;
    core_cycle  = 0;
    reg_cycle   = 0;
    reg_released = 0;
    corr_start_cycle = 0;
    corr_done_cycle  = 0;
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
  end

  // Streams
  for (genvar c = 0; c < 4; c++) begin : g_channel
    stream_source #(.BENCH("top"), .NAME($sformatf("iq%0d", c))) source (
      .clk   (clk_core),
      .data  (iq_data[c]),
      .valid (iq_valid[c])
    );

    stream_check #(.BENCH("top"), .NAME($sformatf("vid%0d", c)), .WIDTH(13)) video (
      .clk   (clk_core),
      .valid (vid_valid[c]),
      .word  ({vid_field[c], vid_vsync[c], vid_hsync[c], vid_luma[c]}),
      .phase (phase)
    );

    stream_check #(.BENCH("top"), .NAME($sformatf("aud%0d", c)), .WIDTH(32)) audio (
      .clk   (clk_core),
      .valid (aud_valid[c]),
      .word  ({aud_left[c], aud_right[c]}),
      .phase (phase)
    );
  end

  stream_store #(.BENCH("top"), .NAME("script")) script ();

  // Register port monitors. The bench drives the ports in the middle of a
  // cycle and the block at the rising edge, so the request is looked at on
  // the edge and the acknowledge in the middle. An acknowledge needs a
  // request seen since the last one fell, and read data holds while it is high.
  bit          port_open;
  bit          port_acked;
  bit          port_read;
  logic [31:0] port_rdata;

  initial begin
    port_open  = 1'b0;
    port_acked = 1'b0;
    port_read  = 1'b0;
    port_rdata = '0;
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n && reg_req) begin
      port_open = 1'b1;
      port_read = !reg_we;
    end
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_ack !== 1'b0 || reg_irq !== 1'b0) begin
        fail($sformatf("reg_ack %b, reg_irq %b while rst_reg_n is low", reg_ack, reg_irq));
      end
      port_open  = 1'b0;
      port_acked = 1'b0;
    end else if (phase >= 0) begin
      if (reg_ack && !port_open) begin
        fail("reg_ack high with no transfer");
      end
      if (reg_ack && !port_acked) begin
        port_acked = 1'b1;
        port_rdata = reg_rdata;
      end else if (reg_ack && port_read && reg_rdata !== port_rdata) begin
        fail($sformatf("reg_rdata moved from %h to %h while reg_ack is high", port_rdata, reg_rdata));
      end
      if (!reg_ack && port_acked) begin
        port_open  = reg_req;
        port_acked = 1'b0;
      end
    end
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Register port host, four-phase handshake on clk_reg
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_we      = we;
    reg_addr    = addr;
    reg_wdata   = wdata;
    reg_req     = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", direction(we), addr));
        reg_req = 1'b0;
        rdata = '0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the %s of 0x%04h", direction(we), addr));
        break;
      end
    end while (reg_ack);
  endtask

  function automatic string direction(input bit we);
    return we ? "write" : "read";
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%04h: got %h, model %h (mask %h)", addr, value, expected, mask));
    end
  endtask

  // Resets: asserted between clock edges, released in the middle of a
  // cycle so that edge 1 is the next rising edge
  task automatic wait_core_edge(input int channel, input longint edge_number);
    while (source_edge(channel) < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  function automatic longint source_edge(input int channel);
    case (channel)
      0: return g_channel[0].source.edge_count;
      1: return g_channel[1].source.edge_count;
      2: return g_channel[2].source.edge_count;
      default: return g_channel[3].source.edge_count;
    endcase
  endfunction

  function automatic longint source_last(input int channel);
    case (channel)
      0: return g_channel[0].source.last_edge;
      1: return g_channel[1].source.last_edge;
      2: return g_channel[2].source.last_edge;
      default: return g_channel[3].source.last_edge;
    endcase
  endfunction

  task automatic schedule_source(input int channel, input longint first, input longint junk);
    case (channel)
      0: begin
        if (first > 0) g_channel[0].source.next_edge = first;
        if (junk > 0) g_channel[0].source.junk_edge = junk;
      end
      1: begin
        if (first > 0) g_channel[1].source.next_edge = first;
        if (junk > 0) g_channel[1].source.junk_edge = junk;
      end
      2: begin
        if (first > 0) g_channel[2].source.next_edge = first;
        if (junk > 0) g_channel[2].source.junk_edge = junk;
      end
      default: begin
        if (first > 0) g_channel[3].source.next_edge = first;
        if (junk > 0) g_channel[3].source.junk_edge = junk;
      end
    endcase
  endtask

  task automatic feed(input int channel, input int unsigned target, input int pace);
    case (channel)
      0: begin
        g_channel[0].source.base = g_channel[0].source.count;
        g_channel[0].source.first_edge = -1;
        g_channel[0].source.target = target;
        g_channel[0].source.pace = pace;
      end
      1: begin
        g_channel[1].source.base = g_channel[1].source.count;
        g_channel[1].source.first_edge = -1;
        g_channel[1].source.target = target;
        g_channel[1].source.pace = pace;
      end
      2: begin
        g_channel[2].source.base = g_channel[2].source.count;
        g_channel[2].source.first_edge = -1;
        g_channel[2].source.target = target;
        g_channel[2].source.pace = pace;
      end
      default: begin
        g_channel[3].source.base = g_channel[3].source.count;
        g_channel[3].source.first_edge = -1;
        g_channel[3].source.target = target;
        g_channel[3].source.pace = pace;
      end
    endcase
  endtask

  function automatic bit fed(input int channel);
    case (channel)
      0: return g_channel[0].source.count >= g_channel[0].source.target;
      1: return g_channel[1].source.count >= g_channel[1].source.target;
      2: return g_channel[2].source.count >= g_channel[2].source.target;
      default: return g_channel[3].source.count >= g_channel[3].source.target;
    endcase
  endfunction

  function automatic bit outputs_reached(input int channel, input int unsigned video, input int unsigned audio);
    case (channel)
      0: return g_channel[0].video.reached(video) && g_channel[0].audio.reached(audio);
      1: return g_channel[1].video.reached(video) && g_channel[1].audio.reached(audio);
      2: return g_channel[2].video.reached(video) && g_channel[2].audio.reached(audio);
      default: return g_channel[3].video.reached(video) && g_channel[3].audio.reached(audio);
    endcase
  endfunction

  function automatic string outputs_seen(input int channel);
    case (channel)
      0: return $sformatf("video %0d of %0d, audio %0d of %0d", g_channel[0].video.seen,
                          g_channel[0].video.expected_length(), g_channel[0].audio.seen,
                          g_channel[0].audio.expected_length());
      1: return $sformatf("video %0d of %0d, audio %0d of %0d", g_channel[1].video.seen,
                          g_channel[1].video.expected_length(), g_channel[1].audio.seen,
                          g_channel[1].audio.expected_length());
      2: return $sformatf("video %0d of %0d, audio %0d of %0d", g_channel[2].video.seen,
                          g_channel[2].video.expected_length(), g_channel[2].audio.seen,
                          g_channel[2].audio.expected_length());
      default: return $sformatf("video %0d of %0d, audio %0d of %0d", g_channel[3].video.seen,
                                g_channel[3].video.expected_length(), g_channel[3].audio.seen,
                                g_channel[3].audio.expected_length());
    endcase
  endfunction

  function automatic int unsigned stream_errors();
    return g_channel[0].video.errors + g_channel[0].audio.errors + g_channel[1].video.errors
         + g_channel[1].audio.errors + g_channel[2].video.errors + g_channel[2].audio.errors
         + g_channel[3].video.errors + g_channel[3].audio.errors;
  endfunction

  // A reset is held for at least its length and released at the next
  // falling edge, less than a cycle later
  task automatic release_core(input int cycles);
    #(real'(cycles) * period_ns);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic release_reg(input int cycles);
    #(real'(cycles) * reg_period_ns);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_released = reg_cycle;
  endtask

  // A core reset restarts the streams at the edges given for each channel
  // (byte c of edges: bits 3:0 first sample, bits 7:4 a sample to be ignored)
  task automatic reset_block(input int kind, input int core_cycles, input int reg_cycles,
                             input logic [31:0] edges, input logic [31:0] held_addr,
                             input logic [31:0] held_value);
    longint released;
    bit     held;
    held = held_addr != 32'hFFFFFFFF;
    if (kind[0]) begin
      rst_core_n = 1'b0;
      phase = phase + 1;
    end
    if (kind[1]) begin
      rst_reg_n = 1'b0;
      reg_req   = 1'b0;
    end
    fork
      if (kind[0]) begin
        release_core(core_cycles);
        released = source_edge(0);
        for (int c = 0; c < 4; c++) begin
          logic [7:0] code;
          code = edges[8 * c +: 8];
          schedule_source(c, code[3:0] != 0 ? released + longint'(code[3:0]) - 1 : 0,
                          code[7:4] != 0 ? released + longint'(code[7:4]) - 1 : 0);
        end
      end
      if (kind[1]) begin
        release_reg(reg_cycles);
      end
      if (held && kind == 1) begin
        // a read that waits through the core reset and is done on reset values
        repeat (2) @(posedge clk_core);
        check_read(held_addr[15:0], held_value, 32'hFFFFFFFF);
      end
    join
  endtask

  // Resets in every cycle of a register transfer
  //
  // Each step sets the target to old_value, starts a read or a write of
  // new_value and asserts the resets a little later each time. The outcome
  // follows the interface's table, where the host can tell the phase.
  int sweep_early;
  int sweep_middle;
  int sweep_late;

  task automatic sweep(input logic [15:0] addr, input logic [31:0] new_value, input logic [31:0] old_value,
                       input int kinds, input int step_ps, input int span_ns);
    for (int kind = 1; kind <= 3; kind++) begin
      if (kinds[kind - 1]) begin
        for (int we = 0; we < 2; we++) begin
          if (kinds[4 + we]) begin
            sweep_early  = 0;
            sweep_middle = 0;
            sweep_late   = 0;
            for (int offset_ps = 0; offset_ps <= span_ns * 1000; offset_ps += step_ps) begin
              sweep_step(kind, we[0], addr, new_value, old_value, offset_ps);
            end
            $display("sweep of 0x%04h, %s reset in a %s: %0d before the port took the request, %0d while it was open, %0d after reg_ack",
                     addr, reset_name(kind), direction(we[0]), sweep_early, sweep_middle, sweep_late);
            if (sweep_early == 0 || sweep_middle == 0 || sweep_late == 0) begin
              fail("the sweep missed a part of the transfer");
            end
          end
        end
      end
    end
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      1: return "core";
      2: return "register";
      default: return "both";
    endcase
  endfunction

  task automatic sweep_step(input int kind, input bit we, input logic [15:0] addr,
                            input logic [31:0] new_value, input logic [31:0] old_value, input int offset_ps);
    logic [31:0] value;
    logic [31:0] got;
    bit          acked;
    bit          sampled;
    bit          ack_before;
    bit          ack_in_reset;
    bit          done;
    realtime     start;
    string       label;
    logic [31:0] reset_value;

    reset_value = 32'h0;
    label = $sformatf("%s reset at +%0d ps in a %s of 0x%04h", reset_name(kind), offset_ps, direction(we), addr);
    reg_write(addr, old_value);
    repeat (3) @(posedge clk_reg);

    // start the transfer
    @(negedge clk_reg);
    start = $realtime;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = new_value;
    reg_req   = 1'b1;
    acked   = 1'b0;
    done    = 1'b0;
    sampled = 1'b1;
    ack_in_reset = 1'b0;
    got     = '0;

    fork
      begin
        // host side: take the acknowledge, lower the request, see it fall
        int waited;
        waited = 0;
        while (!done) begin
          @(negedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT) begin
            reg_req = 1'b0;
            break;
          end
          if (!rst_reg_n) begin
            continue;
          end
          if (reg_req && reg_ack) begin
            ack_in_reset = !rst_core_n;
            acked = 1'b1;
            got = reg_rdata;
            reg_req = 1'b0;
          end else if (!reg_req && acked && !reg_ack) begin
            done = 1'b1;
          end else if (!reg_req && !acked) begin
            done = 1'b1;
          end
        end
      end
      begin
        #(offset_ps * 1ps + 100ps);
        sampled    = ($realtime - start) >= reg_period_ns * 0.5ns;
        ack_before = acked;
        if (kind[1]) begin
          reg_req = 1'b0;
        end
        reset_block(kind, 16, 4, 32'h0, 32'hFFFFFFFF, 0);
      end
    join

    if (!sampled) begin
      sweep_early++;
    end else if (ack_before) begin
      sweep_late++;
    end else begin
      sweep_middle++;
    end

    // the transfer's own outcome
    if (kind[1]) begin
      if (acked && !ack_before) begin
        fail({label, ": reg_ack rose after the register reset"});
      end
    end else if (!acked) begin
      fail({label, ": the transfer was not acknowledged"});
    end else if (!sampled && ack_in_reset) begin
      fail({label, ": a request waiting for the core was acknowledged during the core reset"});
    end else if (!we) begin
      if (ack_before && got !== old_value) begin
        fail($sformatf("%s: read %h before the reset, expected %h", label, got, old_value));
      end else if (!sampled && got !== reset_value) begin
        fail($sformatf("%s: read %h, expected the reset value %h", label, got, reset_value));
      end else if (got !== old_value && got !== reset_value) begin
        fail($sformatf("%s: read %h, neither %h nor the reset value", label, got, old_value));
      end
    end

    // the access after the reset starts at the first edge allowed
    if (kind[1]) begin
      while (reg_cycle < reg_released + 1) @(negedge clk_reg);
    end
    reg_read(addr, value);
    if (kind == 3 || (kind == 1 && !we)) begin
      if (value !== reset_value) begin
        fail($sformatf("%s: register reads %h afterwards, expected the reset value %h", label, value, reset_value));
      end
    end else if (kind == 2) begin
      if (!we && value !== old_value) begin
        fail($sformatf("%s: register reads %h afterwards, expected %h", label, value, old_value));
      end else if (we && !sampled && value !== old_value) begin
        fail($sformatf("%s: the write was applied although the port had not seen it (%h)", label, value));
      end else if (we && ack_before && value !== new_value) begin
        fail($sformatf("%s: the acknowledged write is lost (%h)", label, value));
      end else if (we && value !== old_value && value !== new_value) begin
        fail($sformatf("%s: register reads %h, neither old %h nor new %h", label, value, old_value, new_value));
      end
    end else begin
      // core reset alone during a write
      if (!sampled && value !== new_value) begin
        fail($sformatf("%s: the write waiting for the core was not done after the reset (%h)", label, value));
      end else if (ack_before && value !== reset_value) begin
        fail($sformatf("%s: register reads %h, expected the reset value %h", label, value, reset_value));
      end else if (value !== new_value && value !== reset_value) begin
        fail($sformatf("%s: register reads %h, neither new %h nor the reset value", label, value, new_value));
      end
    end
  endtask

  // Script interpreter
  initial begin
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] value;
    int          waited;
    bit          running;

    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait (script.loaded);
    fork
      release_core(16);
      release_reg(4);
    join
    phase = 0;

    // the first request is sampled at clk_reg edge 3, the first allowed
    while (reg_cycle < reg_released + 1) @(negedge clk_reg);
    running = 1'b1;

    while (running) begin
      op = int'(script.word(6 * step));
      a  = script.word(6 * step + 1);
      b  = script.word(6 * step + 2);
      c  = script.word(6 * step + 3);
      d  = script.word(6 * step + 4);
      e  = script.word(6 * step + 5);
      step++;
      case (op)
        OP_END: running = 1'b0;
        OP_WATCHDOG: ;
        OP_WRITE: begin
          // a start while a run is pending is ignored by the block
          if (a[15:0] == CORR_CTRL && b[8] && corr_done_cycle >= corr_start_cycle) begin
            corr_start_cycle = core_cycle;
          end
          reg_write(a[15:0], b);
        end
        OP_READ: check_read(a[15:0], b, c);
        OP_POLL: begin
          waited = 0;
          forever begin
            reg_read(a[15:0], value);
            if ((value & c) === (b & c)) break;
            waited++;
            if (waited > TIMEOUT / 64) begin
              fail($sformatf("poll of 0x%04h timed out: reads %h, waiting for %h (mask %h)", a[15:0], value, b, c));
              break;
            end
          end
          if (a[15:0] == CORR_STATUS) begin
            corr_done_cycle = core_cycle;
          end
        end
        OP_FEED: begin
          @(negedge clk_core);
          for (int ch = 0; ch < 4; ch++) begin
            if (a[ch]) feed(ch, b, int'(c));
          end
        end
        OP_WAIT_FED: begin
          for (int ch = 0; ch < 4; ch++) begin
            waited = 0;
            while (a[ch] && !fed(ch) && waited < TIMEOUT) begin
              @(posedge clk_core);
              waited++;
            end
            if (waited >= TIMEOUT) fail($sformatf("feed of channel %0d did not finish", ch));
          end
        end
        OP_WAIT_OUT: begin
          // the outputs of every sample fed so far: b video and c audio words
          for (int ch = 0; ch < 4; ch++) begin
            waited = 0;
            while (a[ch] && !outputs_reached(ch, b, c) && waited < DRAIN) begin
              @(negedge clk_core);
              waited++;
            end
            if (waited >= DRAIN) fail($sformatf("channel %0d outputs missing: %s", ch, outputs_seen(ch)));
          end
          repeat (64) @(negedge clk_core);
        end
        OP_IDLE: repeat (a) @(posedge clk_core);
        OP_RESET: begin
          // timed from the last sample of one channel, taken at the next edge
          wait_core_edge(int'(a[17:16]), source_last(int'(a[17:16])) + 1 + longint'(a[15:8]));
          #(period_ns * 0.25);
          reset_block(int'(a[1:0]), int'(b[15:0]), int'(b[31:16]), c, d, e);
        end
        OP_READ_AT: begin
          // request sampled at edge c after the last register reset
          while (reg_cycle < reg_released + longint'(c) - 2) @(negedge clk_reg);
          check_read(a[15:0], b, d);
        end
        OP_TAPS: check_taps(int'(a[1:0]));
        OP_PINS: begin
          // test pins, between clock edges
          @(negedge clk_core);
          test_mode = a[0];
          scan_en   = a[1];
        end
        OP_SWEEP: sweep(a[15:0], b, c, int'(d), int'(e[15:0]), int'(e[31:16]));
        OP_FIGURE: begin
          if (a == 0) begin
            figure_cycles_per_sample(b[3:0]);
          end else begin
            figure_correlator();
          end
        end
        OP_IRQ: begin
          // reg_irq follows IRQ_STATUS within 3 clk_reg cycles
          waited = 0;
          while (reg_irq !== a[0] && waited < 3) begin
            @(negedge clk_reg);
            waited++;
          end
          if (reg_irq !== a[0]) fail($sformatf("reg_irq is %b, expected %b", reg_irq, a[0]));
        end
        default: begin
          fail($sformatf("unknown script operation %0d", op));
          running = 1'b0;
        end
      endcase
    end

    errors = errors + stream_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d in the streams)", errors, stream_errors());
    end
    $finish;
  end

  // CH_ID gives the equalizer size: the last tap is writable, the next reads 0
  task automatic check_taps(input int channel);
    logic [31:0] id;
    logic [15:0] base;
    int          taps;
    base = 16'h1000 + 16'(channel) * 16'h1000;
    reg_read(base, id);
    taps = int'(id[15:0]);
    if (id[31:16] != 16'h4154 || taps < 16 || taps > 72) begin
      fail($sformatf("channel %0d CH_ID reads %h", channel, id));
      return;
    end
    reg_write(base + 16'h100 + 16'(taps - 1), 32'h00000123);
    check_read(base + 16'h100 + 16'(taps - 1), 32'h00000123, 32'h00000FFF);
    reg_write(base + 16'h100 + 16'(taps - 1), 32'h00000000);
    reg_write(base + 16'h100 + 16'(taps), 32'h00000456);
    check_read(base + 16'h100 + 16'(taps), 32'h00000000, 32'hFFFFFFFF);
  endtask

  task automatic figure_cycles_per_sample(input logic [3:0] mask);
    longint first;
    longint last;
    int unsigned count;
    real worst;
    worst = 0.0;
    for (int ch = 0; ch < 4; ch++) begin
      if (mask[ch]) begin
        case (ch)
          0: begin
            first = g_channel[0].source.first_edge;
            last  = g_channel[0].source.last_edge;
            count = g_channel[0].source.count - g_channel[0].source.base;
          end
          1: begin
            first = g_channel[1].source.first_edge;
            last  = g_channel[1].source.last_edge;
            count = g_channel[1].source.count - g_channel[1].source.base;
          end
          2: begin
            first = g_channel[2].source.first_edge;
            last  = g_channel[2].source.last_edge;
            count = g_channel[2].source.count - g_channel[2].source.base;
          end
          default: begin
            first = g_channel[3].source.first_edge;
            last  = g_channel[3].source.last_edge;
            count = g_channel[3].source.count - g_channel[3].source.base;
          end
        endcase
        if (count == 0) begin
          fail($sformatf("channel %0d fed nothing for the throughput figure", ch));
        end else if (real'(last - first + 4) / real'(count) > worst) begin
          worst = real'(last - first + 4) / real'(count);
        end
      end
    end
    $display("FIGURE cycles_per_sample %0.3f", worst);
  endtask

  task automatic figure_correlator();
    logic [31:0] cycles;
    longint      bound;
    reg_read(CORR_CYCLES, cycles);
    bound = corr_done_cycle - corr_start_cycle;
    $display("correlator run: CORR_CYCLES %0d, at most %0d cycles seen by the bench", cycles, bound);
    if (cycles < 32'd17920 || longint'(cycles) > bound) begin
      fail($sformatf("CORR_CYCLES %0d is outside 17920 to %0d", cycles, bound));
    end
    $display("FIGURE correlator_cycles %0d", cycles);
  endtask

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
