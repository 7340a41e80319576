// Register decode behind the register port. Top registers answer in the
// cycle after the request. Correlator windows and channel registers are
// passed on as a one-cycle request, and the access ends with their
// acknowledge, so there is one request at a time on every bus. The
// correlator's control and status registers live here.
module top_regbus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // register port (held stable for the whole access)
  input  logic             bus_req,
  input  logic             bus_we,
  input  logic [15:0]      bus_addr,
  input  logic [9:0]       bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,

  // interrupt registers
  input  logic [31:0]      irq_status,
  input  logic [31:0]      irq_mask,
  output logic             irq_status_clear,
  output logic             irq_mask_write,

  // correlator control
  output logic             corr_start,
  output logic [1:0]       corr_channel,
  output logic [9:0]       peak_guard,
  input  logic             corr_busy,
  input  logic             corr_accepted,
  input  logic             corr_refused,
  input  logic             corr_done,
  input  logic [15:0]      corr_cycles,
  input  logic [3:0]       peak_count,

  // correlator windows (address, direction and data from the port)
  output logic             win_req,
  input  logic             win_ack,
  input  logic [31:0]      win_rdata,

  // channel register buses (address, direction and data from the port)
  output logic [3:0]       cfg_req,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] TopId = 32'h4D41_0001;

  localparam logic [2:0] AddrTopId      = 3'd0;
  localparam logic [2:0] AddrIrqStatus  = 3'd1;
  localparam logic [2:0] AddrIrqMask    = 3'd2;
  localparam logic [2:0] AddrCorrCtrl   = 3'd3;
  localparam logic [2:0] AddrCorrStatus = 3'd4;
  localparam logic [2:0] AddrCorrCycles = 3'd5;
  localparam logic [2:0] AddrPeakGuard  = 3'd6;
  localparam logic [2:0] AddrPeakCount  = 3'd7;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WINDOW,
    BUS_CHANNEL
  } bus_state_t;

  bus_state_t  state_q;
  logic        bus_ack_q;
  logic [31:0] bus_rdata_q;
  logic        win_req_q;
  logic [3:0]  cfg_req_q;
  logic [1:0]  cfg_channel_q;
  logic        corr_start_q;
  logic [1:0]  corr_channel_q;
  logic [9:0]  peak_guard_q;
  logic        status_done_q;
  logic        status_refused_q;
  logic        status_window_q;
  logic        status_reference_q;

  logic        select_top;
  logic        select_reference;
  logic        select_peak;
  logic        select_profile;
  logic        select_channel;
  logic [1:0]  channel;
  logic        window_forward;
  logic        window_read_busy;
  logic        reference_write_busy;
  logic        top_write;
  logic [31:0] top_rdata;

  // address decode
  assign select_top       = bus_addr[15:3] == 13'd0;
  assign select_reference = bus_addr[15:5] == 11'h008;
  assign select_peak      = bus_addr[15:4] == 12'h012;
  assign select_profile   = bus_addr[15:10] == 6'h02;
  assign select_channel   = bus_addr[15:12] >= 4'h1 && bus_addr[15:12] <= 4'h4;
  assign channel          = 2'(bus_addr[15:12] - 4'h1);

  // correlator windows: while a run is busy the profile reads 0 and the
  // reference ignores writes, and the peak table and profile are read-only
  assign window_read_busy     = select_profile && !bus_we && corr_busy;
  assign reference_write_busy = select_reference && bus_we && corr_busy;
  assign window_forward       = (select_reference && !reference_write_busy)
                              || (select_peak && !bus_we)
                              || (select_profile && !bus_we && !corr_busy);

  // top registers
  assign top_write        = bus_req && bus_we && select_top;
  assign irq_status_clear = top_write && bus_addr[2:0] == AddrIrqStatus;
  assign irq_mask_write   = top_write && bus_addr[2:0] == AddrIrqMask;

  always_comb begin
    top_rdata = '0;
    if (select_top) begin
      case (bus_addr[2:0])
        AddrTopId:      top_rdata = TopId;
        AddrIrqStatus:  top_rdata = irq_status;
        AddrIrqMask:    top_rdata = irq_mask;
        AddrCorrCtrl:   top_rdata[1:0] = corr_channel_q;
        AddrCorrStatus: top_rdata[4:0] = {status_reference_q, status_window_q, status_refused_q, status_done_q, corr_busy};
        AddrCorrCycles: top_rdata[15:0] = corr_cycles;
        AddrPeakGuard:  top_rdata[9:0] = peak_guard_q;
        AddrPeakCount:  top_rdata[3:0] = peak_count;
      endcase
    end
  end

  // access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= BUS_IDLE;
      bus_ack_q     <= 1'b0;
      win_req_q     <= 1'b0;
      cfg_req_q     <= '0;
      cfg_channel_q <= '0;
    end else begin
      bus_ack_q <= 1'b0;
      win_req_q <= 1'b0;
      cfg_req_q <= '0;
      case (state_q)
        BUS_IDLE: begin
          if (bus_req) begin
            if (select_channel) begin
              cfg_req_q[channel] <= 1'b1;
              cfg_channel_q      <= channel;
              state_q            <= BUS_CHANNEL;
            end else if (window_forward) begin
              win_req_q <= 1'b1;
              state_q   <= BUS_WINDOW;
            end else begin
              bus_ack_q <= 1'b1;
            end
          end
        end
        BUS_WINDOW: begin
          if (win_ack) begin
            bus_ack_q <= 1'b1;
            state_q   <= BUS_IDLE;
          end
        end
        default: begin
          if (cfg_ack[cfg_channel_q]) begin
            bus_ack_q <= 1'b1;
            state_q   <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state_q == BUS_WINDOW) begin
      bus_rdata_q <= win_rdata;
    end else if (state_q == BUS_CHANNEL) begin
      bus_rdata_q <= cfg_rdata[cfg_channel_q];
    end else begin
      bus_rdata_q <= top_rdata;
    end
  end

  // correlator control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_start_q   <= 1'b0;
      corr_channel_q <= '0;
    end else begin
      corr_start_q <= 1'b0;
      if (top_write && bus_addr[2:0] == AddrCorrCtrl && !corr_busy) begin
        corr_channel_q <= bus_wdata[1:0];
        corr_start_q   <= bus_wdata[8];
      end
    end
  end

  // peak guard, clocked by its write
  logic guard_clk;

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (top_write && bus_addr[2:0] == AddrPeakGuard),
    .test_enable (test_enable),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_guard_q <= '0;
    end else if (top_write && bus_addr[2:0] == AddrPeakGuard) begin
      peak_guard_q <= bus_wdata[9:0];
    end
  end

  // CORR_STATUS flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done_q      <= 1'b0;
      status_refused_q   <= 1'b0;
      status_window_q    <= 1'b0;
      status_reference_q <= 1'b0;
    end else begin
      if (corr_accepted) begin
        status_done_q      <= 1'b0;
        status_refused_q   <= 1'b0;
        status_window_q    <= 1'b0;
        status_reference_q <= 1'b0;
      end else begin
        if (corr_refused) begin
          status_done_q    <= 1'b0;
          status_refused_q <= 1'b1;
        end else if (corr_done) begin
          status_done_q <= 1'b1;
        end
        if (bus_req && window_read_busy) begin
          status_window_q <= 1'b1;
        end
        if (bus_req && reference_write_busy) begin
          status_reference_q <= 1'b1;
        end
      end
    end
  end

  assign bus_ack      = bus_ack_q;
  assign bus_rdata    = bus_rdata_q;
  assign win_req      = win_req_q;
  assign cfg_req      = cfg_req_q;
  assign corr_start   = corr_start_q;
  assign corr_channel = corr_channel_q;
  assign peak_guard   = peak_guard_q;

  // The checks are disabled through the reset synchronously, which lint
  // would otherwise report against the asynchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // one request at a time
  property request_only_when_idle;
    @(posedge clk) disable iff (!rst_n) bus_req |-> state_q == BUS_IDLE;
  endproperty
  assert property (request_only_when_idle) else $error("top_regbus: request while an access is open");

  property channel_ack_only_when_asked;
    @(posedge clk) disable iff (!rst_n) |cfg_ack |-> state_q == BUS_CHANNEL;
  endproperty
  assert property (channel_ack_only_when_asked) else $error("top_regbus: cfg_ack without a request");
  /* verilator lint_on SYNCASYNCNET */

endmodule
