// Ghost-cancel-reference capture and the read ports of its two sum SRAMs
//
// A capture adds 1,024 samples of one line into the SRAMs (even sums in one,
// odd in the other) over one to eight fields, reading, adding and writing back
// each sum; the first field writes without reading. Each field takes its sums
// in index order, and a field that ends without all 1,024 starts the capture
// again at the next start field. The correlator reads a sum
// in a fixed 4 cycles from the partition port, and register reads of the sums
// are refused while a capture is armed or running or the correlator owns them.
module ch_gcr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // resampled video
  input  logic        r_valid,
  input  logic [11:0] r,
  input  logic [10:0] r_lc,
  input  logic        r_vsync,
  input  logic [2:0]  r_fc,
  input  logic [9:0]  r_line,

  // configuration; an arm arrives only while the correlator does not own the sums
  input  logic        gcr_arm,
  input  logic [2:0]  gcr_fields,
  input  logic [7:0]  gcr_pattern,
  input  logic [2:0]  gcr_start,
  input  logic [9:0]  gcr_line,
  input  logic [9:0]  gcr_offset,

  // status and events
  output logic        gcr_done,
  output logic        gcr_armed,
  output logic        gcr_capturing,
  output logic [2:0]  gcr_field_index,
  output logic        gcr_done_event,

  // register reads of the sums, answered two cycles after the request
  input  logic        sum_read,
  input  logic [9:0]  sum_read_index,
  output logic        sum_read_valid,
  output logic        sum_read_refused,
  output logic [31:0] sum_read_data,

  // correlator read port
  input  logic        gcr_lock,
  input  logic        gcr_rd_req,
  input  logic [9:0]  gcr_rd_addr,
  output logic        gcr_rd_valid,
  output logic [31:0] gcr_rd_data
);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  typedef enum logic [1:0] {
    GCR_IDLE,
    GCR_ARMED,
    GCR_CAPTURING,
    GCR_DONE
  } gcr_state_t;

  gcr_state_t state;
  logic [2:0] field_index;
  logic [10:0] sum_count;

  // State before the output's capture decision. At a vertical sync a field
  // that took all 1,024 sums moves the field index on, and one that did not
  // goes back to armed, in time for this vertical sync's start check.
  gcr_state_t state_seen;
  logic [2:0] field_seen;
  logic [10:0] count_seen;
  gcr_state_t state_field;

  always_comb begin
    state_field = state;
    field_seen  = field_index;
    count_seen  = sum_count;
    if (state == GCR_CAPTURING && r_vsync) begin
      count_seen = 11'd0;
      if (sum_count == 11'd1024) begin
        field_seen = field_index + 3'd1;
      end else begin
        state_field = GCR_ARMED;
      end
    end
    state_seen = state_field;
    if (state_field == GCR_ARMED && r_vsync && r_fc == gcr_start) begin
      state_seen = GCR_CAPTURING;
      field_seen = 3'd0;
      count_seen = 11'd0;
    end
  end

  // window of the programmed line
  logic [10:0] index_wide;
  logic        in_window;
  logic        capture_now;

  // only the field's next sum is taken, so an output of the window that is
  // not the next sum is left out
  assign index_wide  = r_lc - {1'b0, gcr_offset};
  assign in_window   = r_lc >= {1'b0, gcr_offset} && index_wide == count_seen && !count_seen[10];
  assign capture_now = r_valid && state_seen == GCR_CAPTURING && r_line == gcr_line && in_window;

  // capture registers, clocked only for a captured sample
  logic               capture_clk;
  logic [9:0]         capture_index;
  logic [11:0]        capture_r;
  logic               capture_negate;
  logic               capture_first;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_now),
    .test_enable (gate_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_index  <= index_wide[9:0];
    capture_r      <= r;
    capture_negate <= gcr_pattern[field_seen];
    capture_first  <= field_seen == 3'd0;
  end

  // capture steps: write or read one cycle after the sample, write back the
  // sum two cycles later
  logic [3:1] capture_step;
  logic       finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_step <= '0;
    end else begin
      capture_step <= {capture_step[2:1], capture_now};
    end
  end

  // capture state; the last sum is written before the capture reads as done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= GCR_IDLE;
      field_index <= '0;
      sum_count   <= '0;
      finishing   <= 1'b0;
    end else begin
      if (gcr_arm) begin
        state     <= GCR_ARMED;
        finishing <= 1'b0;
      end else begin
        if (r_valid) begin
          state       <= state_seen;
          field_index <= field_seen;
          sum_count   <= capture_now ? count_seen + 11'd1 : count_seen;
        end
        if (capture_now && index_wide[9:0] == 10'd1023 && field_seen == gcr_fields) begin
          finishing <= 1'b1;
        end
        if (finishing && capture_step[3]) begin
          finishing <= 1'b0;
          state     <= GCR_DONE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcr_done_event <= 1'b0;
    end else begin
      gcr_done_event <= finishing && capture_step[3] && !gcr_arm;
    end
  end

  assign gcr_done        = state == GCR_DONE;
  assign gcr_armed       = state == GCR_ARMED;
  assign gcr_capturing   = state == GCR_CAPTURING;
  assign gcr_field_index = field_index;

  // register reads, refused while the sums are busy
  logic       sum_busy;
  logic       register_read;
  logic [1:0] sum_read_step;
  logic [1:0] refused_step;
  logic [1:0] register_bank_step;

  // A capture's last write-back comes in the cycle before it shows done, and
  // the SRAM takes no access in the cycle after one, so the first cycle of
  // done still refuses a sum read.
  assign sum_busy      = state == GCR_ARMED || state == GCR_CAPTURING || gcr_lock || gcr_done_event;
  assign register_read = sum_read && !sum_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_read_step <= '0;
      refused_step       <= '0;
    end else begin
      sum_read_step <= {sum_read_step[0], sum_read};
      refused_step       <= {refused_step[0], sum_read && sum_busy};
    end
  end

  always_ff @(posedge clk) begin
    register_bank_step <= {register_bank_step[0], sum_read_index[0]};
  end

  // correlator reads: the SRAM is read in the cycle after the port register
  logic       correlator_read;
  logic [1:0] correlator_step;
  logic [1:0] correlator_served;
  logic [1:0] correlator_bank_step;

  assign correlator_read = gcr_rd_req && gcr_lock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator_step   <= '0;
      correlator_served <= '0;
    end else begin
      correlator_step   <= {correlator_step[0], gcr_rd_req};
      correlator_served <= {correlator_served[0], correlator_read};
    end
  end

  always_ff @(posedge clk) begin
    correlator_bank_step <= {correlator_bank_step[0], gcr_rd_addr[0]};
  end

  // SRAM ports, even sums in bank 0 and odd sums in bank 1
  // The first field writes +-r, later fields the sum read plus +-r.
  logic [31:0] capture_base;
  logic [31:0] capture_operand;
  logic [31:0] capture_sum;
  logic [31:0] bank_rdata [2];
  logic [1:0]  bank_rvalid;

  assign capture_base    = capture_first ? 32'd0 : bank_rdata[capture_index[0]];
  assign capture_operand = capture_negate ? ~{20'd0, capture_r} : {20'd0, capture_r};
  assign capture_sum     = capture_base + capture_operand + 32'(capture_negate);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        read;
    logic        write;
    logic [8:0]  addr;
    logic [31:0] wdata;
    logic        capture_read;
    logic        capture_write;

    assign capture_read  = capture_step[1] && !capture_first && capture_index[0] == 1'(b);
    assign capture_write = ((capture_step[1] && capture_first) || (capture_step[3] && !capture_first)) &&
                           capture_index[0] == 1'(b);

    always_comb begin
      read  = capture_read;
      write = capture_write;
      addr  = capture_index[9:1];
      wdata = capture_sum;
      if (correlator_read && gcr_rd_addr[0] == 1'(b)) begin
        read = 1'b1;
        addr = gcr_rd_addr[9:1];
      end
      if (register_read && sum_read_index[0] == 1'(b)) begin
        read = 1'b1;
        addr = sum_read_index[9:1];
      end
    end

    sram_1p_512x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (gate_test),
      .read        (read),
      .write       (write),
      .addr        (addr),
      .wdata       (wdata),
      .rdata       (bank_rdata[b]),
      .rvalid      (bank_rvalid[b])
    );

    // one user of a bank at a time
    property one_user;
      @(posedge clk) disable iff (!rst_n)
        $onehot0({capture_read | capture_write,
                  correlator_read && gcr_rd_addr[0] == 1'(b),
                  register_read && sum_read_index[0] == 1'(b)});
    endproperty
    assert property (one_user) else $error("ch_gcr: two users of a sum SRAM in one cycle");
  end

  // read data
  assign sum_read_valid   = sum_read_step[1];
  assign sum_read_refused = refused_step[1];
  assign sum_read_data    = refused_step[1] ? 32'd0 : bank_rdata[register_bank_step[1]];
  assign gcr_rd_valid     = correlator_step[1];
  assign gcr_rd_data      = correlator_served[1] ? bank_rdata[correlator_bank_step[1]] : 32'd0;

  // rules the design relies on
  property read_data_ready;
    @(posedge clk) disable iff (!rst_n)
      (sum_read_valid && !sum_read_refused) || correlator_served[1] |-> |bank_rvalid;
  endproperty
  assert property (read_data_ready) else $error("ch_gcr: sum read data not ready");

  property read_with_lock;
    @(posedge clk) disable iff (!rst_n) gcr_rd_req |-> gcr_lock;
  endproperty
  assert property (read_with_lock) else $error("ch_gcr: correlator read without gcr_lock");

  property alternate_banks;
    @(posedge clk) disable iff (!rst_n) gcr_rd_req && correlator_step[0] |-> gcr_rd_addr[0] != correlator_bank_step[0];
  endproperty
  assert property (alternate_banks) else $error("ch_gcr: correlator reads one bank in two consecutive cycles");

endmodule
