// Line-locked loop: phase error, loop filter and update for the resampler
//
// The resampler hands over its line counter and phase at an edge sample. We
// form the phase error in two cycles, and a jump scales it by the step change
// per unit of error in two more, one multiplier taking the upper and then the
// lower six bits of that factor. The integrator and then the step follow, and
// the update is held until the resampler takes it at the end of the sample
// after the edge sample, six cycles after the edge reaches us.
module ch_linepll (
  input  logic               clk,
  input  logic               rst_n,

  // resampler state at an edge sample, edge_mu is mu >> 12
  input  logic               edge_valid,
  input  logic        [10:0] edge_lc,
  input  logic        [10:0] edge_mu,
  input  logic        [9:0]  edge_hfrac,
  input  logic               edge_standard,

  // configuration
  input  logic        [3:0]  line_kp,
  input  logic        [3:0]  line_ki,

  // update, held until the resampler takes it
  input  logic               update_taken,
  output logic               update_ready,
  output logic               update_jump,
  output logic signed [10:0] update_lc_shift,
  output logic signed [23:0] update_mu_shift,
  output logic        [22:0] update_step,

  // status
  output logic        [15:0] line_state_error,
  output logic        [10:0] line_state_lc
);

  localparam logic [22:0] STEP_NOM = 23'd4194304;

  // stage valids, stage[k] is high k + 1 cycles after edge_valid
  logic [4:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], edge_valid};
    end
  end

  // step change per unit of error, (4096 << ki) / N; from ki = 11 up every
  // jump error saturates the integrator, so those factors are not stored
  function automatic logic [11:0] rate_factor(input logic set_625, input logic [3:0] ki);
    logic [11:0] value;
    case ({set_625, ki})
      5'h00:   value = 12'd2;
      5'h01:   value = 12'd4;
      5'h02:   value = 12'd9;
      5'h03:   value = 12'd19;
      5'h04:   value = 12'd38;
      5'h05:   value = 12'd76;
      5'h06:   value = 12'd152;
      5'h07:   value = 12'd305;
      5'h08:   value = 12'd611;
      5'h09:   value = 12'd1222;
      5'h0A:   value = 12'd2444;
      5'h10:   value = 12'd2;
      5'h11:   value = 12'd4;
      5'h12:   value = 12'd9;
      5'h13:   value = 12'd18;
      5'h14:   value = 12'd37;
      5'h15:   value = 12'd75;
      5'h16:   value = 12'd151;
      5'h17:   value = 12'd303;
      5'h18:   value = 12'd606;
      5'h19:   value = 12'd1213;
      5'h1A:   value = 12'd2427;
      default: value = 12'd0;
    endcase
    return value;
  endfunction

  // line counter position at the edge in 1/1024 samples
  logic signed [21:0] error_raw;
  logic               standard_edge;
  logic        [10:0] lc_edge;
  logic        [11:0] factor;
  logic               factor_saturates;

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      error_raw        <= $signed({1'b0, edge_lc + 11'd1, edge_hfrac}) - $signed({11'd0, edge_mu});
      standard_edge    <= edge_standard;
      lc_edge          <= edge_lc;
      factor           <= rate_factor(edge_standard, line_ki);
      factor_saturates <= line_ki > 4'd10;
    end
  end

  // wrap into half a line either side
  logic signed [21:0] half_line;
  logic signed [21:0] whole_line;
  logic signed [21:0] error;
  logic        [5:0]  factor_digit;

  assign half_line  = standard_edge ? 22'sd884736 : 22'sd878592;
  assign whole_line = standard_edge ? 22'sd1769472 : 22'sd1757184;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      error        <= (error_raw >= half_line) ? error_raw - whole_line : error_raw;
      factor_digit <= factor[11:6];
    end else if (stage[1]) begin
      factor_digit <= factor[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state_error <= '0;
      line_state_lc    <= '0;
    end else if (stage[1]) begin
      line_state_error <= error[15:0];
      line_state_lc    <= lc_edge;
    end
  end

  // jump or track, and the proportional phase step
  logic               acquired;
  logic               acquiring;
  logic               error_large;
  logic signed [25:0] error_scaled;
  logic signed [25:0] mu_shift_wide;
  logic signed [25:0] integ_sum;
  logic signed [24:0] integ;
  logic signed [24:0] integ_track;

  assign error_large   = (error >= 22'sd8192) || (error <= -22'sd8192);
  assign error_scaled  = 26'(error) <<< 12;
  assign mu_shift_wide = error_scaled >>> line_kp;
  assign integ_sum     = 26'(integ) + 26'(error);

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      acquiring       <= !acquired;
      update_jump     <= !acquired || error_large;
      update_lc_shift <= 11'(error >>> 10);
      update_mu_shift <= (mu_shift_wide < -26'sd8388608) ? -24'sd8388608 : (mu_shift_wide > 26'sd8388607) ? 24'sd8388607 : mu_shift_wide[23:0];
      integ_track     <= (integ_sum < -26'sd16777216) ? -25'sd16777216 : (integ_sum > 26'sd16777215) ? 25'sd16777215 : integ_sum[24:0];
    end
  end

  // rate error of a jump, error * factor over two cycles
  logic signed [33:0] rate_product;
  logic signed [28:0] rate_partial;

  assign rate_partial = error * $signed({1'b0, factor_digit});

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      rate_product <= 34'(rate_partial);
    end else if (stage[2]) begin
      rate_product <= (rate_product <<< 6) + 34'(rate_partial);
    end
  end

  // integrator
  logic signed [34:0] integ_jump_sum;
  logic signed [24:0] integ_jump;

  assign integ_jump_sum = 35'(integ) + 35'(rate_product);

  always_comb begin
    if (factor_saturates) begin
      integ_jump = error[21] ? -25'sd16777216 : 25'sd16777215;
    end else if (integ_jump_sum < -35'sd16777216) begin
      integ_jump = -25'sd16777216;
    end else if (integ_jump_sum > 35'sd16777215) begin
      integ_jump = 25'sd16777215;
    end else begin
      integ_jump = integ_jump_sum[24:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ    <= '0;
      acquired <= 1'b0;
    end else if (stage[3]) begin
      acquired <= 1'b1;
      if (!acquiring) begin
        integ <= update_jump ? integ_jump : integ_track;
      end
    end
  end

  // step from the integrator
  logic signed [24:0] integ_shifted;
  logic signed [19:0] step_offset;

  assign integ_shifted = integ >>> line_ki;
  assign step_offset   = (integ_shifted < -25'sd262144) ? -20'sd262144 : (integ_shifted > 25'sd262144) ? 20'sd262144 : integ_shifted[19:0];

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      update_step <= STEP_NOM + 23'(step_offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
    end else if (stage[4]) begin
      update_ready <= 1'b1;
    end else if (update_taken) begin
      update_ready <= 1'b0;
    end
  end

endmodule
