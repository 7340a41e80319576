// Channelizer stream driver for one channel
module stream_source #(
  parameter string BENCH = "channel",
  parameter string NAME  = "iq0"
) (
  input  logic        clk,
  output logic [23:0] data,
  output logic        valid
);

  localparam int PACE_FOUR     = 0;
  localparam int PACE_27MHZ    = 1;
  localparam int PACE_OVERFLOW = 2;

  stream_store #(.BENCH(BENCH), .NAME(NAME)) store ();

  // Written by the bench between clock edges
  int unsigned target;
  int          pace;
  longint      next_edge;
  longint      junk_edge;

  longint      edge_count;
  int unsigned count;
  int unsigned base;
  longint      first_edge;
  longint      last_edge;
  int unsigned remainder;

  initial begin
    valid      = 1'b0;
    data       = '0;
    target     = 0;
    pace       = PACE_FOUR;
    next_edge  = 0;
    junk_edge  = -1;
    edge_count = 0;
    count      = 0;
    base       = 0;
    first_edge = -1;
    last_edge  = -1;
    remainder  = 0;
  end

  function automatic int gap();
    int cycles;
    if (pace == PACE_27MHZ) begin
      // 130 cycles for every 27 samples, as 4- and 5-cycle gaps
      remainder = remainder + 130;
      cycles    = remainder / 27;
      remainder = remainder % 27;
    end else if (pace >= 4) begin
      cycles = pace;
    end else begin
      // PACE_OVERFLOW too, until the bench sees the FIFO drop a sample
      cycles = 4;
    end
    return cycles;
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    valid <= 1'b0;
    if (edge_count == junk_edge) begin
      // a sample that the block must ignore
      valid <= 1'b1;
      data  <= 24'h5A5A5A;
    end else if (count < target && count < store.length && edge_count >= next_edge) begin
      valid <= 1'b1;
      data  <= store.word(count)[23:0];
      if (first_edge < 0) begin
        first_edge = edge_count;
      end
      last_edge = edge_count;
      count     = count + 1;
      next_edge = edge_count + longint'(gap());
    end
  end

endmodule
