// Register port: the host's four-phase handshake on clk_reg, carried into
// clk_core as a request level and back as an acknowledge level, each through
// a two-flop synchronizer. The clk_reg side holds the request's address, data
// and direction from the start of a transfer until the next one, so the core
// samples them only once it has seen the request. A request is taken only if
// reg_req was low at some edge since the last one was taken, so one held
// across a port reset is not performed twice, and only while the core's
// acknowledge is low.
module top_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_test_enable,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // host side (clk_reg)
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side (clk_core)
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  port_state_t port_state_q;
  logic        armed_q;
  logic        active_q;
  logic        request_q;
  logic        reg_ack_q;
  logic        hold_we_q;
  logic [15:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] reg_rdata_q;
  logic        ack_sync;
  logic        accept;

  core_state_t core_state_q;
  logic        request_sync;
  logic        acknowledge_q;
  logic        abandoned_q;
  logic        bus_req_q;
  logic        bus_we_q;
  logic [15:0] bus_addr_q;
  logic [31:0] bus_wdata_q;
  logic [31:0] core_rdata_q;

  // ---------------------------------------------------------------- clk_reg

  // Not reset, so it also records a low reg_req during a port reset. The
  // port takes nothing in the first edge after its reset, which keeps the
  // flag from being cleared while the port is still in reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_req) begin
      armed_q <= 1'b1;
    end else if (accept) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
    end
  end

  assign accept = active_q && port_state_q == PORT_IDLE && reg_req && armed_q;

  // The acknowledge synchronizer comes out of reset at 1, so after a port
  // reset no request starts before the core's acknowledge is seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge_q),
    .q     (ack_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      port_state_q <= PORT_IDLE;
      request_q    <= 1'b0;
      reg_ack_q    <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (accept) begin
            if (ack_sync) begin
              port_state_q <= PORT_WAIT;
            end else begin
              request_q    <= 1'b1;
              port_state_q <= PORT_REQUEST;
            end
          end
        end
        PORT_WAIT: begin
          if (!ack_sync) begin
            request_q    <= 1'b1;
            port_state_q <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            request_q    <= 1'b0;
            reg_ack_q    <= 1'b1;
            port_state_q <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack_q    <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The hold and read data registers each have a clock gate opened by their
  // own load. The hold gate takes reg_req straight from its pin, which
  // leaves most of the clk_reg cycle.
  logic hold_clk;
  logic reg_read_clk;

  clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (reg_test_enable),
    .gated_clk   (hold_clk)
  );

  clock_gate u_reg_read_gate (
    .clk         (clk_reg),
    .enable      (port_state_q == PORT_REQUEST && ack_sync && !hold_we_q),
    .test_enable (reg_test_enable),
    .gated_clk   (reg_read_clk)
  );

  // transfer held for the core
  always_ff @(posedge hold_clk) begin
    if (accept) begin
      hold_we_q    <= reg_we;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  // read data, stable in the core while its acknowledge is high
  always_ff @(posedge reg_read_clk) begin
    if (port_state_q == PORT_REQUEST && ack_sync && !hold_we_q) begin
      reg_rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // --------------------------------------------------------------- clk_core

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // An access whose request fell before it completed (a port reset) is
  // finished without an acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state_q  <= CORE_IDLE;
      bus_req_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      abandoned_q   <= 1'b0;
    end else begin
      bus_req_q <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync) begin
            bus_req_q    <= 1'b1;
            abandoned_q  <= 1'b0;
            core_state_q <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!request_sync) begin
            abandoned_q <= 1'b1;
          end
          if (bus_ack) begin
            if (abandoned_q || !request_sync) begin
              core_state_q <= CORE_IDLE;
            end else begin
              acknowledge_q <= 1'b1;
              core_state_q  <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            core_state_q  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The bus and read data registers each have a clock gate opened by their
  // own load.
  logic bus_clk;
  logic core_read_clk;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (core_state_q == CORE_IDLE && request_sync),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  clock_gate u_core_read_gate (
    .clk         (clk),
    .enable      (core_state_q == CORE_ACCESS && bus_ack),
    .test_enable (test_enable),
    .gated_clk   (core_read_clk)
  );

  // request sampled once it is seen
  always_ff @(posedge bus_clk) begin
    if (core_state_q == CORE_IDLE && request_sync) begin
      bus_we_q    <= hold_we_q;
      bus_addr_q  <= hold_addr_q;
      bus_wdata_q <= hold_wdata_q;
    end
  end

  // Not reset: a read acknowledged just before a core reset still returns
  // its value.
  always_ff @(posedge core_read_clk) begin
    if (core_state_q == CORE_ACCESS && bus_ack) begin
      core_rdata_q <= bus_rdata;
    end
  end

  assign bus_req   = bus_req_q;
  assign bus_we    = bus_we_q;
  assign bus_addr  = bus_addr_q;
  assign bus_wdata = bus_wdata_q;

  // The checks are disabled through the reset synchronously, which lint
  // would otherwise report against the asynchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // one access at a time on the bus
  property ack_only_when_accessing;
    @(posedge clk) disable iff (!rst_n) bus_ack |-> core_state_q == CORE_ACCESS;
  endproperty
  assert property (ack_only_when_accessing) else $error("top_regport: bus_ack outside an access");
  /* verilator lint_on SYNCASYNCNET */

endmodule
