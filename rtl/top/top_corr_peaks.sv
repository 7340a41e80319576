// Peak finder of the correlator. While the profile is written we keep the
// largest |R| and its lowest lag. The peak pass then reads the profile back in
// lag order, one lag every two cycles, and judges a lag once its right
// neighbour has arrived. A local maximum of |R| outside the guard around the
// strongest lag goes into the eight-entry table, which is kept sorted by |R|
// with a new entry placed behind those of equal magnitude.
module top_corr_peaks (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [9:0]  guard,

  // profile words as they are written
  input  logic        track,
  input  logic [9:0]  track_lag,
  input  logic [31:0] track_value,

  // profile words read back in lag order, then R(1024) = 0
  input  logic        arrive,
  input  logic        arrive_end,
  input  logic [31:0] arrive_value,

  // peak table
  input  logic [2:0]  read_entry,
  output logic [9:0]  read_lag,
  output logic [31:0] read_magnitude,
  output logic        read_negative,
  output logic [3:0]  count
);

  function automatic logic [31:0] magnitude(input logic [31:0] value);
    return value[31] ? 32'(~value + 32'd1) : value;
  endfunction

  logic        track_valid_q;
  logic [31:0] track_magnitude_q;
  logic [9:0]  track_lag_q;
  logic [31:0] strongest_magnitude_q;
  logic [9:0]  strongest_lag_q;

  logic        step_q;
  logic [9:0]  arrive_lag_q;
  logic [31:0] previous_q;
  logic [31:0] current_q;
  logic        current_negative_q;
  logic [9:0]  current_lag_q;
  logic        current_real_q;
  logic [31:0] next_q;
  logic        next_negative_q;
  logic [9:0]  next_lag_q;
  logic        next_real_q;

  logic [10:0] distance;
  logic [9:0]  guard_distance;
  logic        guarded;
  logic        local_maximum;
  logic        candidate_q;
  logic [7:0]  higher_q;

  logic [7:0]        valid_q;
  logic [7:0][31:0]  magnitude_q;
  logic [7:0]        negative_q;
  logic [7:0][9:0]   lag_q;
  logic [3:0]        count_q;
  logic [7:0]        above;
  logic [7:0]        below_valid;
  logic [7:0][31:0]  below_magnitude;
  logic [7:0]        below_negative;
  logic [7:0][9:0]   below_lag;

  // strongest lag, from the profile writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid_q <= 1'b0;
    end else begin
      track_valid_q <= track;
    end
  end

  always_ff @(posedge clk) begin
    track_magnitude_q <= magnitude(track_value);
    track_lag_q       <= track_lag;
    if (clear) begin
      strongest_magnitude_q <= '0;
      strongest_lag_q       <= '0;
    end else if (track_valid_q && track_magnitude_q > strongest_magnitude_q) begin
      strongest_magnitude_q <= track_magnitude_q;
      strongest_lag_q       <= track_lag_q;
    end
  end

  // arrival: shift the three neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= 1'b0;
      arrive_lag_q   <= '0;
      current_real_q <= 1'b0;
      next_real_q    <= 1'b0;
    end else begin
      step_q <= arrive;
      if (clear) begin
        arrive_lag_q   <= '0;
        current_real_q <= 1'b0;
        next_real_q    <= 1'b0;
      end else if (arrive) begin
        arrive_lag_q   <= arrive_lag_q + 10'd1;
        current_real_q <= next_real_q;
        next_real_q    <= !arrive_end;
      end
    end
  end

  // R(-1) = 0 enters as the first current word
  always_ff @(posedge clk) begin
    if (clear) begin
      current_q <= '0;
      next_q    <= '0;
    end else if (arrive) begin
      previous_q         <= current_q;
      current_q          <= next_q;
      current_negative_q <= next_negative_q;
      current_lag_q      <= next_lag_q;
      next_q             <= magnitude(arrive_value);
      next_negative_q    <= arrive_value[31];
      next_lag_q         <= arrive_lag_q;
    end
  end

  // judge the current lag
  assign distance       = {1'b0, current_lag_q} - {1'b0, strongest_lag_q};
  assign guard_distance = distance[10] ? 10'(~distance + 11'd1) : distance[9:0];
  assign guarded        = guard_distance != 10'd0 && guard_distance <= guard;
  assign local_maximum  = current_q >= previous_q && current_q >= next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= step_q && current_real_q && local_maximum && !guarded;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      higher_q[i] <= valid_q[i] && magnitude_q[i] >= current_q;
    end
  end

  // entry i - 1 as seen from entry i
  assign above           = {higher_q[6:0], 1'b1};
  assign below_valid     = {valid_q[6:0], 1'b0};
  assign below_magnitude = {magnitude_q[6:0], 32'd0};
  assign below_negative  = {negative_q[6:0], 1'b0};
  assign below_lag       = {lag_q[6:0], 10'd0};

  // Insert the candidate behind every entry at least as large. The current
  // words still hold the candidate here, because the next arrival replaces
  // them on this same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
      count_q <= '0;
    end else if (candidate_q) begin
      for (int i = 0; i < 8; i++) begin
        if (!higher_q[i]) begin
          valid_q[i] <= above[i] || below_valid[i];
        end
      end
      if (!higher_q[7] && count_q != 4'd8) begin
        count_q <= count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear && candidate_q) begin
      for (int i = 0; i < 8; i++) begin
        if (!higher_q[i]) begin
          if (above[i]) begin
            magnitude_q[i] <= current_q;
            negative_q[i]  <= current_negative_q;
            lag_q[i]       <= current_lag_q;
          end else begin
            magnitude_q[i] <= below_magnitude[i];
            negative_q[i]  <= below_negative[i];
            lag_q[i]       <= below_lag[i];
          end
        end
      end
    end
  end

  // register reads: an empty entry reads 0
  always_comb begin
    read_lag       = '0;
    read_magnitude = '0;
    read_negative  = 1'b0;
    if (valid_q[read_entry]) begin
      read_lag       = lag_q[read_entry];
      read_magnitude = magnitude_q[read_entry];
      read_negative  = negative_q[read_entry];
    end
  end

  assign count = count_q;

endmodule
