// Echo equalizer: dense FIR and four recursive long-echo taps
//
// The dense FIR spreads DENSE_TAPS taps over ceil(DENSE_TAPS / 4) multipliers.
// Each one works through four taps in the four cycles after a sample, through
// a four-way operand mux, and a pipelined tree and one accumulator add up the
// products. The long-echo taps read past output codes from the delay-line SRAM
// (three codes a word): each tap holds its current word and prefetches the
// next, and a shared reload engine moves a tap to a new delay at a word
// boundary. One more multiplier forms the four echo products in turn.
module ch_equalizer #(
  parameter int DENSE_TAPS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // resampled video
  input  logic                        r_valid,
  input  logic [11:0]                 r,
  input  logic                        r_hsync,
  input  logic                        r_vsync,
  input  logic                        r_field,

  // configuration
  input  logic [DENSE_TAPS-1:0][11:0] eq_coef,
  input  logic [3:0][10:0]            echo_delay,
  input  logic [3:0][11:0]            echo_gain,

  // equalized video
  output logic                        luma_valid,
  output logic [9:0]                  luma,
  output logic                        luma_hsync,
  output logic                        luma_vsync,
  output logic                        luma_field
);

  // sizes
  function automatic int tree_levels(input int inputs);
    int count;
    int levels;
    count  = inputs;
    levels = 0;
    for (int step = 0; step < 8; step++) begin
      if (count > 2) begin
        count  = (count + 3) / 4;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  function automatic int level_count(input int inputs, input int level);
    int count;
    count = inputs;
    for (int step = 0; step < level; step++) begin
      count = (count + 3) / 4;
    end
    return count;
  endfunction

  // Width of a sum of this many products: |coef * x| <= 2048 * 3135.
  function automatic int sum_width(input int terms);
    longint bound;
    int     width;
    bound = longint'(terms) * 64'd6420480;
    width = 2;
    for (int bit_index = 1; bit_index < 40; bit_index++) begin
      if ((64'd1 << bit_index) <= bound) begin
        width = bit_index + 2;
      end
    end
    return width;
  endfunction

  localparam int MULTIPLIERS   = (DENSE_TAPS + 3) / 4;
  localparam int SLOTS         = 4 * MULTIPLIERS;
  localparam int LEVELS        = tree_levels(MULTIPLIERS);
  localparam int LAST_COUNT    = level_count(MULTIPLIERS, LEVELS);
  localparam int PRODUCT_WIDTH = sum_width(1);
  localparam int ACC_WIDTH     = sum_width(DENSE_TAPS);
  localparam int TOTAL_WIDTH   = ACC_WIDTH + 1;

  // Cycles after r_valid: the output is written in ACC_DONE, its sum is
  // complete one cycle earlier, and the echo phases run from ECHO_START so
  // that each echo product meets the FIR sum of the same phase.
  localparam int ACC_DONE   = 7 + LEVELS;
  localparam int ECHO_START = ACC_DONE - 6;
  localparam int FLAG_LAST  = (ACC_DONE - 1) / 4;

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // sample timing, stage[k] is set k cycles after r_valid
  logic [ACC_DONE:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[ACC_DONE-1:1], r_valid};
    end
  end

  // tap line of raw samples, clocked only when a sample arrives
  logic                     line_clk;
  logic [11:0]              x_line [DENSE_TAPS];

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (gate_test),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DENSE_TAPS; k++) begin
        x_line[k] <= 12'd960;
      end
    end else begin
      x_line[0] <= r;
      for (int k = 1; k < DENSE_TAPS; k++) begin
        x_line[k] <= x_line[k-1];
      end
    end
  end

  // operand muxes straight into the multipliers, phase p in cycle 1 + p
  logic [1:0] fir_phase;

  assign fir_phase = {stage[3] | stage[4], stage[2] | stage[4]};

  logic [11:0]                       x_slot    [SLOTS];
  logic signed [11:0]                coef_slot [SLOTS];
  logic signed [12:0]                fir_x     [MULTIPLIERS];
  logic signed [11:0]                fir_coef  [MULTIPLIERS];
  logic signed [PRODUCT_WIDTH-1:0]   fir_product [MULTIPLIERS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    if (k < DENSE_TAPS) begin : g_tap
      assign x_slot[k]    = x_line[k];
      assign coef_slot[k] = $signed(eq_coef[k]);
    end else begin : g_unused
      assign x_slot[k]    = 12'd960;
      assign coef_slot[k] = '0;
    end
  end

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_multiplier
    assign fir_x[i]    = $signed({1'b0, x_slot[4*i + 32'(fir_phase)]}) - 13'sd960;
    assign fir_coef[i] = coef_slot[4*i + 32'(fir_phase)];

    always_ff @(posedge clk) begin
      fir_product[i] <= PRODUCT_WIDTH'(fir_x[i] * fir_coef[i]);
    end
  end

  // adder tree, four to one per level
  logic signed [ACC_WIDTH-1:0] level_sum [LEVELS+1][MULTIPLIERS];

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_level0
    assign level_sum[0][i] = ACC_WIDTH'(fir_product[i]);
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int INPUTS = level_count(MULTIPLIERS, l - 1);
    localparam int COUNT  = level_count(MULTIPLIERS, l);
    localparam int WIDTH  = sum_width(1 << (2 * l));

    for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_node
      if (i < COUNT) begin : g_sum
        localparam int FIRST = 4 * i;
        localparam int LAST  = (4 * i + 3 < INPUTS) ? 4 * i + 3 : INPUTS - 1;

        logic signed [WIDTH-1:0]     sum_q;
        logic signed [ACC_WIDTH-1:0] sum_d;

        always_comb begin
          sum_d = '0;
          for (int leaf = FIRST; leaf <= LAST; leaf++) begin
            sum_d = sum_d + level_sum[l-1][leaf];
          end
        end

        always_ff @(posedge clk) begin
          sum_q <= WIDTH'(sum_d);
        end

        assign level_sum[l][i] = ACC_WIDTH'(sum_q);
      end else begin : g_empty
        assign level_sum[l][i] = '0;
      end
    end
  end

  // output counter at the echo stage, and the delay line's first lap
  logic [8:0] out_word;
  logic [1:0] out_slot;
  logic [8:0] out_word_next;
  logic [1:0] out_slot_next;
  logic       advance;
  logic       line_full;

  assign advance = stage[ECHO_START + 3];

  always_comb begin
    out_word_next = out_word;
    out_slot_next = out_slot;
    if (advance) begin
      if (out_slot == 2'd2) begin
        out_word_next = out_word + 9'd1;
        out_slot_next = 2'd0;
      end else begin
        out_slot_next = out_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word  <= '0;
      out_slot  <= '0;
      line_full <= 1'b0;
    end else begin
      out_word <= out_word_next;
      out_slot <= out_slot_next;
      if (advance && out_word == 9'd511 && out_slot == 2'd2) begin
        line_full <= 1'b1;
      end
    end
  end

  // delay-line writer, one word per three outputs
  logic [8:0]  write_word;
  logic [1:0]  write_slot;
  logic        write_now;
  logic [9:0]  pack0;
  logic [9:0]  pack1;
  logic [9:0]  luma_next;
  logic [9:0]  luma_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_slot <= '0;
      write_now  <= 1'b0;
    end else begin
      write_now <= 1'b0;
      if (write_now) begin
        write_word <= write_word + 9'd1;
      end
      if (stage[ACC_DONE]) begin
        if (write_slot == 2'd2) begin
          write_slot <= 2'd0;
          write_now  <= 1'b1;
        end else begin
          write_slot <= write_slot + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[ACC_DONE] && write_slot == 2'd0) begin
      pack0 <= luma_held;
    end
    if (stage[ACC_DONE] && write_slot == 2'd1) begin
      pack1 <= luma_held;
    end
  end

  // delay line
  logic        read_now;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        read_valid;

  sram_2p_512x32 u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (gate_test),
    .write       (write_now),
    .waddr       (write_word),
    .wdata       ({2'b00, luma, pack1, pack0}),
    .read        (read_now),
    .raddr       (read_address),
    .rdata       (read_data),
    .rvalid      (read_valid)
  );

  // read requests: taps 0 to 3, then the reload engine
  localparam logic [2:0] RELOAD_ID = 3'd4;

  logic [3:0]  tap_request;
  logic        reload_request;
  logic [3:0]  tap_grant;
  logic        reload_grant;
  logic        read_last;
  logic [2:0]  read_id;
  logic [2:0]  read_id_d1;
  logic [2:0]  read_id_d2;
  logic [8:0]  tap_wanted [4];
  logic [8:0]  reload_wanted;

  // A tap request that has waited through an advance goes first, because its
  // word is due one output earlier than a fresh one.
  logic [3:0] tap_urgent;
  logic [3:0] urgent_request;
  logic [3:0] tap_pick;

  assign urgent_request = tap_request & tap_urgent;

  always_comb begin
    tap_pick = '0;
    if (urgent_request[0]) begin
      tap_pick = 4'b0001;
    end else if (urgent_request[1]) begin
      tap_pick = 4'b0010;
    end else if (urgent_request[2]) begin
      tap_pick = 4'b0100;
    end else if (urgent_request[3]) begin
      tap_pick = 4'b1000;
    end else if (tap_request[0]) begin
      tap_pick = 4'b0001;
    end else if (tap_request[1]) begin
      tap_pick = 4'b0010;
    end else if (tap_request[2]) begin
      tap_pick = 4'b0100;
    end else if (tap_request[3]) begin
      tap_pick = 4'b1000;
    end
  end

  always_comb begin
    tap_grant    = '0;
    reload_grant = 1'b0;
    read_id      = RELOAD_ID;
    read_address = reload_wanted;
    if (!read_last) begin
      tap_grant    = tap_pick;
      reload_grant = !(|tap_pick) && reload_request;
      for (int j = 0; j < 4; j++) begin
        if (tap_pick[j]) begin
          read_id      = 3'(j);
          read_address = tap_wanted[j];
        end
      end
    end
  end

  assign read_now = |tap_grant | reload_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_id_d1 <= read_id;
    read_id_d2 <= read_id_d1;
  end

  // reload engine state
  typedef enum logic [1:0] {
    RELOAD_IDLE,
    RELOAD_DIVIDE,
    RELOAD_LOCATE,
    RELOAD_TRACK
  } reload_state_t;

  reload_state_t reload_state;
  logic [1:0]    reload_tap;
  logic [10:0]   reload_delay;
  logic [10:0]   divide_value;
  logic [1:0]    divide_rest;
  logic [3:0]    divide_count;
  logic [8:0]    shadow_word;
  logic [1:0]    shadow_slot;
  logic          reload_want;
  logic          reload_inflight;
  logic          reload_discard;
  logic          reload_return;
  logic          reload_crossing;
  logic          reload_switch;
  logic [31:0]   reload_data;

  assign reload_wanted   = shadow_word + 9'd1;
  assign reload_return   = read_valid && read_id_d2 == RELOAD_ID;
  assign reload_crossing = reload_state == RELOAD_TRACK && advance && shadow_slot == 2'd2;
  assign reload_switch   = reload_crossing && !reload_want && !reload_inflight;
  // Reload reads keep out of advance cycles, so that the cycle after an
  // advance is free for the taps that have just crossed into a new word.
  assign reload_request  = reload_state == RELOAD_TRACK && reload_want && !reload_inflight &&
                           reload_wanted != write_word && !advance;

  // long-echo taps
  logic [31:0] word_a [4];
  logic [1:0]  tap_slot [4];
  logic [10:0] tap_delay [4];
  logic [3:0]  tap_want;
  logic [3:0]  tap_inflight;
  logic [3:0]  tap_discard;
  logic [3:0]  tap_return;
  logic [3:0]  tap_crossing;
  logic [3:0]  tap_switch;
  logic [3:0]  load_a;
  logic [3:0]  load_b;
  logic [10:0] delay_clipped [4];
  logic [3:0]  delay_changed;

  // tap delays, clocked at a switch
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (reload_switch),
    .test_enable (gate_test),
    .gated_clk   (delay_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_echo_tap
    logic a_clk;
    logic b_clk;

    assign delay_clipped[j] = (echo_delay[j] < 11'd8)    ? 11'd8 :
                              (echo_delay[j] > 11'd1535) ? 11'd1535 : echo_delay[j];
    assign delay_changed[j] = delay_clipped[j] != tap_delay[j];

    assign tap_request[j]  = tap_want[j] && !tap_inflight[j] && tap_wanted[j] != write_word;
    assign tap_return[j]   = read_valid && read_id_d2 == 3'(j);
    assign tap_crossing[j] = advance && tap_slot[j] == 2'd2;
    assign tap_switch[j]   = reload_switch && reload_tap == 2'(j);

    // A takes the next word at a boundary, straight from the SRAM if it
    // arrives in that cycle; B takes every other returning word.
    assign load_a[j] = tap_switch[j] || tap_crossing[j];
    assign load_b[j] = tap_return[j] && !tap_discard[j] && !load_a[j];

    clock_gate u_a_gate (
      .clk         (clk),
      .enable      (load_a[j]),
      .test_enable (gate_test),
      .gated_clk   (a_clk)
    );

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (load_b[j]),
      .test_enable (gate_test),
      .gated_clk   (b_clk)
    );

    logic [31:0] a_q;
    logic [31:0] b_q;

    always_ff @(posedge a_clk) begin
      if (tap_switch[j]) begin
        a_q <= reload_data;
      end else if (tap_return[j] && !tap_discard[j]) begin
        a_q <= read_data;
      end else begin
        a_q <= b_q;
      end
    end

    always_ff @(posedge b_clk) begin
      b_q <= read_data;
    end

    assign word_a[j] = a_q;

    // A tap asks for its first word at its first boundary, so that the delay
    // line is not read while reset is held. Each tap keeps the word that it
    // reads next, one past its current word, as a register, so that no adder
    // stands between it and the delay line's read port, which the macro
    // samples half a cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_wanted[j]   <= 9'd1;
        tap_slot[j]     <= 2'd1;
        tap_want[j]     <= 1'b0;
        tap_urgent[j]   <= 1'b0;
        tap_inflight[j] <= 1'b0;
        tap_discard[j]  <= 1'b0;
      end else begin
        if (tap_switch[j]) begin
          tap_wanted[j] <= shadow_word + 9'd2;
          tap_slot[j]   <= 2'd0;
        end else if (tap_crossing[j]) begin
          tap_wanted[j] <= tap_wanted[j] + 9'd1;
          tap_slot[j]   <= 2'd0;
        end else if (advance) begin
          tap_slot[j] <= tap_slot[j] + 2'd1;
        end

        tap_inflight[j] <= tap_grant[j] || (tap_inflight[j] && !tap_return[j]);

        // A read still on its way at a boundary brings the old word: drop it.
        if (load_a[j]) begin
          tap_want[j]    <= 1'b1;
          tap_urgent[j]  <= 1'b0;
          tap_discard[j] <= (tap_inflight[j] && !tap_return[j]) || tap_grant[j];
        end else begin
          if (tap_grant[j]) begin
            tap_want[j]   <= 1'b0;
            tap_urgent[j] <= 1'b0;
          end else if (advance && tap_want[j]) begin
            tap_urgent[j] <= 1'b1;
          end
          if (tap_return[j]) begin
            tap_discard[j] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_delay[j] <= 11'd1535;
      end else if (tap_switch[j]) begin
        tap_delay[j] <= reload_delay;
      end
    end
  end

  // reload engine: a shadow tap at the new delay fetches the word it will
  // enter next and hands it to the tap at that boundary
  logic       reload_clk;
  logic       load_reload;
  logic [2:0] divide_step;
  logic [1:0] shadow_slot_start;
  logic       shadow_borrow;

  assign load_reload = reload_return && !reload_discard;
  assign divide_step = {divide_rest, divide_value[10]};

  assign shadow_borrow     = out_slot_next < divide_rest;
  assign shadow_slot_start = shadow_borrow ? out_slot_next + 2'd3 - divide_rest : out_slot_next - divide_rest;

  clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (load_reload),
    .test_enable (gate_test),
    .gated_clk   (reload_clk)
  );

  always_ff @(posedge reload_clk) begin
    reload_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_state    <= RELOAD_IDLE;
      reload_tap      <= '0;
      divide_rest     <= '0;
      divide_count    <= '0;
      shadow_slot     <= '0;
      reload_want     <= 1'b0;
      reload_inflight <= 1'b0;
      reload_discard  <= 1'b0;
    end else begin
      reload_inflight <= reload_grant || (reload_inflight && !reload_return);

      case (reload_state)
        RELOAD_IDLE: begin
          for (int j = 3; j >= 0; j--) begin
            if (delay_changed[j]) begin
              reload_tap   <= 2'(j);
              divide_rest  <= '0;
              divide_count <= '0;
              reload_state <= RELOAD_DIVIDE;
            end
          end
        end

        // delay / 3 and delay mod 3, one bit a cycle
        RELOAD_DIVIDE: begin
          if (divide_step >= 3'd3) begin
            divide_rest <= 2'(divide_step - 3'd3);
          end else begin
            divide_rest <= divide_step[1:0];
          end
          divide_count <= divide_count + 4'd1;
          if (divide_count == 4'd10) begin
            reload_state <= RELOAD_LOCATE;
          end
        end

        // position of the next output at the new delay
        RELOAD_LOCATE: begin
          shadow_slot  <= shadow_slot_start;
          reload_want  <= 1'b1;
          reload_state <= RELOAD_TRACK;
        end

        RELOAD_TRACK: begin
          if (reload_switch) begin
            reload_state <= RELOAD_IDLE;
          end else if (reload_crossing) begin
            shadow_slot    <= 2'd0;
            reload_want    <= 1'b1;
            reload_discard <= (reload_inflight && !reload_return) || reload_grant;
          end else begin
            if (advance) begin
              shadow_slot <= shadow_slot + 2'd1;
            end
            if (reload_grant) begin
              reload_want <= 1'b0;
            end
            if (reload_return) begin
              reload_discard <= 1'b0;
            end
          end
        end

        default: begin
          reload_state <= RELOAD_IDLE;
        end
      endcase
    end
  end

  // The new delay, its quotient and the shadow word load only while a
  // reload runs or starts, so they share a clock gate.
  logic engine_clk;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (reload_state != RELOAD_IDLE || |delay_changed),
    .test_enable (gate_test),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_delay <= '0;
      divide_value <= '0;
      shadow_word  <= '0;
    end else begin
      case (reload_state)
        RELOAD_IDLE: begin
          for (int j = 3; j >= 0; j--) begin
            if (delay_changed[j]) begin
              reload_delay <= delay_clipped[j];
              divide_value <= delay_clipped[j];
            end
          end
        end

        RELOAD_DIVIDE: begin
          divide_value <= {divide_value[9:0], divide_step >= 3'd3};
        end

        RELOAD_LOCATE: begin
          shadow_word <= out_word_next - divide_value[8:0] - 9'(shadow_borrow);
        end

        RELOAD_TRACK: begin
          if (!reload_switch && reload_crossing) begin
            shadow_word <= shadow_word + 9'd1;
          end
        end
      endcase
    end
  end

  // echo phases: tap j in cycle ECHO_START + j
  logic [1:0]          echo_phase;
  logic [9:0]          echo_code;
  logic signed [10:0]  echo_x;
  logic signed [11:0]  echo_g;
  logic signed [21:0]  echo_product;

  assign echo_phase = {stage[ECHO_START+2] | stage[ECHO_START+3], stage[ECHO_START+1] | stage[ECHO_START+3]};
  always_comb begin
    case (tap_slot[echo_phase])
      2'd0:    echo_code = word_a[echo_phase][9:0];
      2'd1:    echo_code = word_a[echo_phase][19:10];
      default: echo_code = word_a[echo_phase][29:20];
    endcase
  end

  // The feedback stays zero until the delay line has been written once,
  // because the words read before that are unknown.
  assign echo_x = line_full ? $signed({1'b0, echo_code}) - 11'sd240 : 11'sd0;
  assign echo_g = $signed(echo_gain[echo_phase]);

  always_ff @(posedge clk) begin
    echo_product <= echo_x * echo_g;
  end

  // accumulator of acc - 4 fb over the four phases, loaded by phase 0
  //
  // The FIR and echo products of a phase arrive in the same cycle, so one
  // register sums both. Its width holds |acc| + 4 |fb| <= T * 2048 * 3135 +
  // 16 * 2048 * 783.
  localparam int SUM_WIDTH = sum_width(DENSE_TAPS + 4);

  logic                        acc_first;
  logic signed [SUM_WIDTH-1:0] acc_d;
  logic signed [SUM_WIDTH-1:0] acc;

  assign acc_first = stage[2 + LEVELS];

  always_comb begin
    acc_d = (acc_first ? '0 : acc) - (SUM_WIDTH'(echo_product) <<< 2);
    for (int i = 0; i < LAST_COUNT; i++) begin
      acc_d = acc_d + SUM_WIDTH'(level_sum[LEVELS][i]);
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_d;
  end

  // output: usat(((acc - 4 fb + 2048) >> 12) + 240, 10)
  localparam logic signed [TOTAL_WIDTH-1:0] ROUND_AND_BLANK = TOTAL_WIDTH'(2048 + 240 * 4096);

  // The low 12 bits of the sum only carry into the result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TOTAL_WIDTH-1:0]    total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [TOTAL_WIDTH-13:0]   total_shifted;

  assign total         = TOTAL_WIDTH'(acc) + ROUND_AND_BLANK;
  assign total_shifted = total[TOTAL_WIDTH-1:12];
  assign luma_next     = (total_shifted < 0) ? 10'd0 :
                         (total_shifted > 1023) ? 10'd1023 : total_shifted[9:0];

  // The sum is complete a cycle before the output, so the code waits there.
  always_ff @(posedge clk) begin
    if (stage[ACC_DONE-1]) begin
      luma_held <= luma_next;
    end
    if (stage[ACC_DONE]) begin
      luma <= luma_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
    end else begin
      luma_valid <= stage[ACC_DONE];
    end
  end

  // flags, one register every four cycles
  logic [2:0] flags [FLAG_LAST+1];

  always_ff @(posedge clk) begin
    if (r_valid) begin
      flags[0] <= {r_hsync, r_vsync, r_field};
    end
    for (int k = 1; k <= FLAG_LAST; k++) begin
      if (stage[4*k]) begin
        flags[k] <= flags[k-1];
      end
    end
    if (stage[ACC_DONE]) begin
      {luma_hsync, luma_vsync, luma_field} <= flags[FLAG_LAST];
    end
  end

  // rules the design relies on
  property tap_word_ready;
    @(posedge clk) disable iff (!rst_n)
      line_full && advance |-> !(|(tap_crossing & tap_want & ~tap_switch)) &&
                               !(|(tap_crossing & tap_inflight & ~tap_return));
  endproperty
  assert property (tap_word_ready) else $error("ch_equalizer: echo word missing at a boundary");

  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) r_valid |-> !(|stage[3:1]);
  endproperty
  assert property (sample_spacing) else $error("ch_equalizer: samples closer than four cycles");

endmodule
