// Interrupt status and mask, and reg_irq synchronized into clk_reg
module top_irq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // event pulses
  input  logic [3:0]  evt_gcr_done,
  input  logic [3:0]  evt_overflow,
  input  logic [3:0]  evt_sync_lost,
  input  logic        evt_corr_done,
  input  logic        evt_corr_refused,

  // register access
  input  logic        status_clear,
  input  logic        mask_write,
  input  logic [31:0] write_data,
  output logic [31:0] status,
  output logic [31:0] mask,

  output logic        reg_irq
);

  logic [3:0]  gcr_done_q;
  logic [3:0]  overflow_q;
  logic [3:0]  sync_lost_q;
  logic        corr_done_q;
  logic        corr_refused_q;
  logic [3:0]  gcr_done_mask_q;
  logic [3:0]  overflow_mask_q;
  logic [3:0]  sync_lost_mask_q;
  logic        corr_done_mask_q;
  logic        corr_refused_mask_q;
  logic [31:0] clear;
  logic        irq_q;

  // bit positions as IRQ_STATUS lays them out
  always_comb begin
    status = '0;
    mask   = '0;
    for (int c = 0; c < 4; c++) begin
      status[4*c]     = gcr_done_q[c];
      status[4*c + 1] = overflow_q[c];
      status[4*c + 2] = sync_lost_q[c];
      mask[4*c]       = gcr_done_mask_q[c];
      mask[4*c + 1]   = overflow_mask_q[c];
      mask[4*c + 2]   = sync_lost_mask_q[c];
    end
    status[16] = corr_done_q;
    status[17] = corr_refused_q;
    mask[16]   = corr_done_mask_q;
    mask[17]   = corr_refused_mask_q;
  end

  assign clear = status_clear ? write_data : 32'd0;

  // status: an event in the cycle of a write-1-to-clear sets the bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gcr_done_q     <= '0;
      overflow_q     <= '0;
      sync_lost_q    <= '0;
      corr_done_q    <= 1'b0;
      corr_refused_q <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        gcr_done_q[c]  <= evt_gcr_done[c] | (gcr_done_q[c] & !clear[4*c]);
        overflow_q[c]  <= evt_overflow[c] | (overflow_q[c] & !clear[4*c + 1]);
        sync_lost_q[c] <= evt_sync_lost[c] | (sync_lost_q[c] & !clear[4*c + 2]);
      end
      corr_done_q    <= evt_corr_done | (corr_done_q & !clear[16]);
      corr_refused_q <= evt_corr_refused | (corr_refused_q & !clear[17]);
    end
  end

  // mask, clocked by its write
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_write),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      gcr_done_mask_q     <= '0;
      overflow_mask_q     <= '0;
      sync_lost_mask_q    <= '0;
      corr_done_mask_q    <= 1'b0;
      corr_refused_mask_q <= 1'b0;
    end else if (mask_write) begin
      for (int c = 0; c < 4; c++) begin
        gcr_done_mask_q[c]  <= write_data[4*c];
        overflow_mask_q[c]  <= write_data[4*c + 1];
        sync_lost_mask_q[c] <= write_data[4*c + 2];
      end
      corr_done_mask_q    <= write_data[16];
      corr_refused_mask_q <= write_data[17];
    end
  end

  // registered before the crossing, so reg_irq sees no glitch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status & mask);
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (irq_q),
    .q     (reg_irq)
  );

endmodule
