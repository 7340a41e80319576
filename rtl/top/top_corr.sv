// Shared correlator. A run computes R(m) for m = 0 to 1,023 on one channel's
// GCR sums in 32 batches of 32 lags. Batch b reads x(n) for n = 32b to 1,023,
// one sum a cycle, while the reference bits leave a word register one a cycle
// into a 32-bit window with a valid bit beside each bit, so lane j adds or
// subtracts x(n) by c(n - 32b - j). The 32 results then go to a profile SRAM
// one every other cycle, and after the last batch the peak finder reads the
// profile in lag order. The datapath is clock-gated outside a run.
module top_corr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // run control
  input  logic             start,
  input  logic [1:0]       start_channel,
  input  logic [9:0]       start_guard,
  output logic             busy,
  output logic             accepted,
  output logic             refused,
  output logic             done,
  output logic [15:0]      cycles,
  output logic [3:0]       peak_count,

  // register windows: reference, peak table (win_profile low) and profile
  input  logic             win_req,
  input  logic             win_we,
  input  logic             win_profile,
  input  logic [9:0]       win_addr,
  input  logic [31:0]      win_wdata,
  output logic             win_ack,
  output logic [31:0]      win_rdata,

  // channel GCR read ports
  input  logic [3:0]       gcr_done,
  output logic [3:0]       gcr_lock,
  output logic [3:0]       gcr_rd_req,
  output logic [9:0]       gcr_rd_addr,
  input  logic [3:0][31:0] gcr_rd_data,
  input  logic [3:0]       gcr_rd_valid
);

  // Cycles from the last request of a batch to its last lane add: 4 in the
  // channel, then the data register, the x copies and the lanes.
  localparam int DrainCycles = 7;

  // peak pass: two cycles a lag, and a last slot for R(1024) = 0
  localparam logic [11:0] PeakEnd = 12'd2048;

  // from the R(1024) slot to its table insertion
  localparam int FinishCycles = 5;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_INIT,
    RUN_REQUEST,
    RUN_DRAIN,
    RUN_WRITE,
    RUN_PEAK,
    RUN_FINISH
  } run_state_t;

  typedef enum logic [1:0] {
    WIN_IDLE,
    WIN_REFERENCE,
    WIN_PEAK,
    WIN_PROFILE
  } win_state_t;

  run_state_t        state_q;
  logic              busy_q;
  logic              accepted_q;
  logic              refused_q;
  logic              done_q;
  logic [1:0]        channel_q;
  logic [9:0]        guard_q;
  logic [15:0]       cycles_q;
  logic [4:0]        batch_q;
  logic [4:0]        word_pointer_q;
  logic [11:0]       index_q;
  logic [3:0]        gcr_lock_q;
  logic [3:0]        gcr_rd_req_q;
  logic [9:0]        gcr_rd_addr_q;

  logic              engine_clk;
  logic              load_word;
  logic [4:0]        word_select;
  logic [31:0]       bank_word;
  logic              reference_write;
  logic              ref_bit;
  logic [30:0]       word_q;
  logic [5:0]        pipe_valid_q;
  logic [5:0]        pipe_ref_q;
  logic [31:0]       data_q;
  logic [3:0][31:0]  x_copy_q;
  logic [31:0]       ref_window_q;
  logic [32:0]       valid_window_q;
  logic [31:0][31:0] lane_sum;

  logic [1:0]        sram_read_q;
  logic [1:0]        sram_write_q;
  logic [8:0]        sram_addr_q;
  logic [31:0]       sram_wdata_q;
  logic [1:0][31:0]  sram_rdata;
  logic [1:0]        sram_rvalid;
  logic              track_q;
  logic [9:0]        track_lag_q;
  logic [2:0]        end_slot_q;
  logic              arrive;
  logic [31:0]       arrive_value;

  win_state_t        win_state_q;
  logic              win_ack_q;
  logic [31:0]       win_rdata_q;
  logic [9:0]        peak_lag;
  logic [31:0]       peak_magnitude;
  logic              peak_negative;
  logic              negate_q;

  // ------------------------------------------------------------- sequencer

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= RUN_IDLE;
      busy_q         <= 1'b0;
      accepted_q     <= 1'b0;
      refused_q      <= 1'b0;
      done_q         <= 1'b0;
      cycles_q       <= '0;
      batch_q        <= '0;
      index_q        <= '0;
      word_pointer_q <= '0;
    end else begin
      accepted_q <= 1'b0;
      refused_q  <= 1'b0;
      done_q     <= 1'b0;
      if (accepted_q) begin
        cycles_q <= 16'd1;
      end else if (busy_q) begin
        cycles_q <= cycles_q + 16'd1;
      end
      case (state_q)
        RUN_IDLE: begin
          if (start) begin
            if (gcr_done[start_channel]) begin
              busy_q     <= 1'b1;
              accepted_q <= 1'b1;
              state_q    <= RUN_INIT;
            end else begin
              refused_q <= 1'b1;
            end
          end
        end
        RUN_INIT: begin
          batch_q        <= '0;
          index_q        <= '0;
          word_pointer_q <= '0;
          state_q        <= RUN_REQUEST;
        end
        RUN_REQUEST: begin
          index_q <= index_q + 12'd1;
          if (index_q[4:0] == 5'd31) begin
            word_pointer_q <= word_pointer_q + 5'd1;
          end
          if (index_q[9:0] == 10'd1023) begin
            index_q <= '0;
            state_q <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          index_q <= index_q + 12'd1;
          if (index_q == 12'(DrainCycles - 1)) begin
            index_q <= '0;
            state_q <= RUN_WRITE;
          end
        end
        RUN_WRITE: begin
          index_q <= index_q + 12'd1;
          if (index_q[5:0] == 6'd63) begin
            if (batch_q == 5'd31) begin
              index_q <= '0;
              state_q <= RUN_PEAK;
            end else begin
              batch_q        <= batch_q + 5'd1;
              index_q        <= {2'd0, batch_q + 5'd1, 5'd0};
              word_pointer_q <= '0;
              state_q        <= RUN_REQUEST;
            end
          end
        end
        RUN_PEAK: begin
          index_q <= index_q + 12'd1;
          if (index_q == PeakEnd) begin
            index_q <= '0;
            state_q <= RUN_FINISH;
          end
        end
        default: begin
          index_q <= index_q + 12'd1;
          if (index_q == 12'(FinishCycles - 1)) begin
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
            state_q <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // channel and peak guard of a run, clocked by a start
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      guard_q   <= '0;
    end else if (state_q == RUN_IDLE && start && gcr_done[start_channel]) begin
      channel_q <= start_channel;
      guard_q   <= start_guard;
    end
  end

  assign busy     = busy_q;
  assign accepted = accepted_q;
  assign refused  = refused_q;
  assign done     = done_q;
  assign cycles   = cycles_q;

  // channel read port, registered towards the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcr_lock_q   <= '0;
      gcr_rd_req_q <= '0;
    end else begin
      gcr_lock_q   <= '0;
      gcr_rd_req_q <= '0;
      if (busy_q) begin
        gcr_lock_q[channel_q] <= 1'b1;
      end
      if (state_q == RUN_REQUEST) begin
        gcr_rd_req_q[channel_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RUN_REQUEST) begin
      gcr_rd_addr_q <= index_q[9:0];
    end
  end

  assign gcr_lock    = gcr_lock_q;
  assign gcr_rd_req  = gcr_rd_req_q;
  assign gcr_rd_addr = gcr_rd_addr_q;

  // -------------------------------------------------------- reference bank

  assign reference_write = win_req && win_we && !win_profile && !win_addr[5] && !busy_q;

  // A batch starts on a multiple of 32, so a new word is due whenever the
  // low five bits of n are zero.
  assign load_word   = state_q == RUN_REQUEST && index_q[4:0] == 5'd0;
  assign word_select = load_word ? word_pointer_q : win_addr[4:0];

  top_corr_reference u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (reference_write),
    .write_word  (win_addr[4:0]),
    .write_data  (win_wdata),
    .read_word   (word_select),
    .read_data   (bank_word)
  );

  // ---------------------------------------------------------- lane datapath

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy_q),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // word register: one reference bit a request
  assign ref_bit = load_word ? bank_word[0] : word_q[0];

  always_ff @(posedge engine_clk) begin
    if (load_word) begin
      word_q <= bank_word[31:1];
    end else begin
      word_q <= {1'b0, word_q[30:1]};
    end
  end

  // Each request's reference bit travels beside it until its sum has
  // reached the x copies, so the window moves with the data.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q   <= '0;
      valid_window_q <= '0;
    end else begin
      pipe_valid_q   <= {pipe_valid_q[4:0], state_q == RUN_REQUEST};
      valid_window_q <= {valid_window_q[31:0], pipe_valid_q[5]};
    end
  end

  always_ff @(posedge engine_clk) begin
    pipe_ref_q   <= {pipe_ref_q[4:0], ref_bit};
    ref_window_q <= {ref_window_q[30:0], pipe_ref_q[5]};
    data_q       <= gcr_rd_data[channel_q];
    for (int g = 0; g < 4; g++) begin
      x_copy_q[g] <= data_q;
    end
  end

  // Lane j adds while its window bit is valid and x is present. Its first
  // add of a batch is the one whose valid bit has not yet moved on.
  for (genvar j = 0; j < 32; j++) begin : g_lane
    top_corr_lane u_lane (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (valid_window_q[0] && valid_window_q[j]),
      .first       (!valid_window_q[j+1]),
      .subtract    (ref_window_q[j]),
      .data        (x_copy_q[j/8]),
      .sum         (lane_sum[j])
    );
  end

  // ------------------------------------------------------- profile SRAMs

  // Lags 0 to 511 are in profile 0 and 512 to 1,023 in profile 1. Neither
  // is accessed in two consecutive cycles: a batch writes lane index / 2 on
  // even indexes, the peak pass reads a lag every other cycle and a register
  // read waits for its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_q  <= '0;
      sram_write_q <= '0;
    end else begin
      sram_read_q  <= '0;
      sram_write_q <= '0;
      if (state_q == RUN_WRITE && !index_q[0]) begin
        sram_write_q[batch_q[4]] <= 1'b1;
      end
      if (state_q == RUN_PEAK && !index_q[0] && !index_q[11]) begin
        sram_read_q[index_q[10]] <= 1'b1;
      end
      if (win_state_q == WIN_IDLE && win_req && win_profile && !busy_q) begin
        sram_read_q[win_addr[9]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RUN_WRITE) begin
      sram_addr_q <= {batch_q[3:0], index_q[5:1]};
    end else if (state_q == RUN_PEAK) begin
      sram_addr_q <= index_q[9:1];
    end else begin
      sram_addr_q <= win_addr[8:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    sram_wdata_q <= lane_sum[index_q[5:1]];
    track_lag_q  <= {batch_q, index_q[5:1]};
  end

  sram_1p_512x32 u_profile0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (sram_read_q[0]),
    .write       (sram_write_q[0]),
    .addr        (sram_addr_q),
    .wdata       (sram_wdata_q),
    .rdata       (sram_rdata[0]),
    .rvalid      (sram_rvalid[0])
  );

  sram_1p_512x32 u_profile1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (sram_read_q[1]),
    .write       (sram_write_q[1]),
    .addr        (sram_addr_q),
    .wdata       (sram_wdata_q),
    .rdata       (sram_rdata[1]),
    .rvalid      (sram_rvalid[1])
  );

  // ----------------------------------------------------------- peak finder

  // the R(1024) slot arrives as the SRAM data would, two cycles later
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_q    <= 1'b0;
      end_slot_q <= '0;
    end else begin
      track_q    <= state_q == RUN_WRITE && !index_q[0];
      end_slot_q <= {end_slot_q[1:0], state_q == RUN_PEAK && index_q == PeakEnd};
    end
  end

  assign arrive       = sram_rvalid[0] || sram_rvalid[1] || end_slot_q[2];
  assign arrive_value = sram_rvalid[1] ? sram_rdata[1] : sram_rvalid[0] ? sram_rdata[0] : 32'd0;

  top_corr_peaks u_peaks (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .clear          (state_q == RUN_INIT),
    .guard          (guard_q),
    .track          (track_q),
    .track_lag      (track_lag_q),
    .track_value    (sram_wdata_q),
    .arrive         (arrive),
    .arrive_end     (end_slot_q[2]),
    .arrive_value   (arrive_value),
    .read_entry     (win_addr[2:0]),
    .read_lag       (peak_lag),
    .read_magnitude (peak_magnitude),
    .read_negative  (peak_negative),
    .count          (peak_count)
  );

  // -------------------------------------------------------- register windows

  // A reference read waits one cycle when the run loads a word. A peak
  // value is read as its magnitude and negated in a second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_state_q <= WIN_IDLE;
      win_ack_q   <= 1'b0;
    end else begin
      win_ack_q <= 1'b0;
      case (win_state_q)
        WIN_IDLE: begin
          if (win_req) begin
            if (win_profile) begin
              win_state_q <= WIN_PROFILE;
            end else if (win_addr[5] && !win_we) begin
              win_state_q <= WIN_PEAK;
            end else if (win_we || !load_word) begin
              win_ack_q <= 1'b1;
            end else begin
              win_state_q <= WIN_REFERENCE;
            end
          end
        end
        WIN_REFERENCE: begin
          if (!load_word) begin
            win_ack_q   <= 1'b1;
            win_state_q <= WIN_IDLE;
          end
        end
        WIN_PEAK: begin
          win_ack_q   <= 1'b1;
          win_state_q <= WIN_IDLE;
        end
        default: begin
          if (sram_rvalid[0] || sram_rvalid[1]) begin
            win_ack_q   <= 1'b1;
            win_state_q <= WIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    negate_q <= win_addr[3] && peak_negative;
    case (win_state_q)
      WIN_IDLE: begin
        if (win_addr[5]) begin
          win_rdata_q <= win_addr[3] ? peak_magnitude : {22'd0, peak_lag};
        end else begin
          win_rdata_q <= bank_word;
        end
      end
      WIN_REFERENCE: begin
        win_rdata_q <= bank_word;
      end
      WIN_PEAK: begin
        if (negate_q) begin
          win_rdata_q <= 32'(~win_rdata_q + 32'd1);
        end
      end
      default: begin
        win_rdata_q <= arrive_value;
      end
    endcase
  end

  assign win_ack   = win_ack_q;
  assign win_rdata = win_rdata_q;

  // ---------------------------------------------------------- design rules

  // The checks are disabled through the reset synchronously, which lint
  // would otherwise report against the asynchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // the window moves with the data only if the channel answers in exactly
  // four cycles
  property read_latency;
    @(posedge clk) disable iff (!rst_n) busy_q |-> gcr_rd_valid[channel_q] == pipe_valid_q[4];
  endproperty
  assert property (read_latency) else $error("top_corr: GCR read data not 4 cycles after its request");

  property start_when_idle;
    @(posedge clk) disable iff (!rst_n) start |-> !busy_q;
  endproperty
  assert property (start_when_idle) else $error("top_corr: start while busy");

  property profile_read_when_idle;
    @(posedge clk) disable iff (!rst_n) win_req && win_profile |-> !busy_q && !win_we;
  endproperty
  assert property (profile_read_when_idle) else $error("top_corr: profile access while busy");
  /* verilator lint_on SYNCASYNCNET */

endmodule
