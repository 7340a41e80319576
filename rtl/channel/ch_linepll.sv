// Line-locked loop: phase error, loop filter and update for the resampler
//
// The resampler hands over its line counter and phase at an edge sample. We
// form and wrap the phase error as the edge arrives. In the next cycle the
// rate error is the phase error less what the last update left of the phase,
// and a jump scales it by the step change per unit of error in two more, one
// multiplier taking the upper and then the lower six bits of that factor. The
// integrator and then the step follow, and the update is held until the
// resampler takes it at the end of the sample after the edge sample, six
// cycles after the edge reaches us.
module ch_linepll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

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
  input  logic signed [13:0] update_mu_applied,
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

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // stage valids, stage[k] is high k + 1 cycles after edge_valid
  logic [4:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], edge_valid};
    end
  end

  // Each register group below loads only in the few cycles after an edge
  // and has its own clock gate, opened in the stages that load it. The
  // status and update registers both load in stage 1 and take a gate each,
  // so that no gated subtree grows much past 60 flops.
  logic edge_clk;
  logic rate_clk;
  logic status_clk;
  logic update_clk;
  logic integ_clk;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_valid),
    .test_enable (gate_test),
    .gated_clk   (edge_clk)
  );

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (|stage[2:0]),
    .test_enable (gate_test),
    .gated_clk   (rate_clk)
  );

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (gate_test),
    .gated_clk   (status_clk)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (gate_test),
    .gated_clk   (update_clk)
  );

  clock_gate u_integ_gate (
    .clk         (clk),
    .enable      (stage[3] | stage[4]),
    .test_enable (gate_test),
    .gated_clk   (integ_clk)
  );

  // step change per unit of error, (4096 << ki) / N up to ki = 10; above it
  // the factor of ki = 10 is shifted left by ki - 10, and the shift is taken
  // on the rate error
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

  // line counter position at the edge in 1/1024 samples, wrapped into half
  // a line either side
  logic signed [21:0] error_raw;
  logic signed [21:0] half_line;
  logic signed [21:0] whole_line;
  logic signed [21:0] error;
  logic        [10:0] lc_edge;
  logic        [11:0] factor;
  logic        [2:0]  factor_shift;
  logic               standard_625;

  assign error_raw  = $signed({1'b0, edge_lc + 11'd1, edge_hfrac}) - $signed({11'd0, edge_mu});
  assign half_line  = edge_standard ? 22'sd884736 : 22'sd878592;
  assign whole_line = edge_standard ? 22'sd1769472 : 22'sd1757184;

  always_ff @(posedge edge_clk) begin
    if (edge_valid) begin
      error            <= (error_raw >= half_line) ? error_raw - whole_line : error_raw;
      lc_edge          <= edge_lc;
      factor           <= rate_factor(edge_standard, (line_ki > 4'd10) ? 4'd10 : line_ki);
      factor_shift     <= (line_ki > 4'd10) ? 3'(line_ki - 4'd10) : 3'd0;
      standard_625     <= edge_standard;
    end
  end

  logic [5:0] factor_digit;

  always_ff @(posedge rate_clk) begin
    if (stage[0]) begin
      factor_digit <= factor[11:6];
    end else if (stage[1]) begin
      factor_digit <= factor[5:0];
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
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

  // What the update leaves of the phase error, read by the next edge: a jump
  // leaves the fraction below one sample, and a track the error less the
  // phase step that the resampler took after its clip, which it returns with
  // update_taken. A track's error is below 8 samples, so 15 bits hold it.
  logic signed [14:0] residual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (stage[1] && (!acquired || error_large)) begin
      residual <= $signed({5'd0, error[9:0]});
    end else if (update_taken && !update_jump) begin
      residual <= 15'(error - 22'(update_mu_applied));
    end
  end

  always_ff @(posedge update_clk) begin
    if (stage[1]) begin
      acquiring       <= !acquired;
      update_jump     <= !acquired || error_large;
      update_lc_shift <= 11'(error >>> 10);
      update_mu_shift <= (mu_shift_wide < -26'sd8388608) ? -24'sd8388608 : (mu_shift_wide > 26'sd8388607) ? 24'sd8388607 : mu_shift_wide[23:0];
    end
  end

  // The tracking sum is formed as the integrator loads, because neither the
  // integrator nor the error changes between stage 1 and stage 3.
  assign integ_track = (integ_sum < -26'sd16777216) ? -25'sd16777216 : (integ_sum > 26'sd16777215) ? 25'sd16777215 : integ_sum[24:0];

  // Rate error of a jump: the phase error less the residual of the last
  // update, taken only within a quarter of a line (N << 8 in 1/1024 samples),
  // since a larger one comes from a wrong edge; outside it the jump leaves
  // the integrator as it is. The shift of ki above 10 is applied here, where
  // the error is at most 19 bits.
  logic signed [21:0] rate_raw;
  logic signed [21:0] rate_limit;
  logic               rate_in_range;
  logic signed [25:0] rate_error;

  assign rate_raw      = error - 22'(residual);
  assign rate_limit    = standard_625 ? 22'sd442368 : 22'sd439296;
  assign rate_in_range = (rate_raw <= rate_limit) && (rate_raw >= -rate_limit);

  always_ff @(posedge rate_clk) begin
    if (stage[0]) begin
      rate_error <= rate_in_range ? 26'(rate_raw) <<< factor_shift : 26'sd0;
    end
  end

  // rate error * factor over two cycles
  logic signed [36:0] rate_product;
  logic signed [32:0] rate_partial;

  assign rate_partial = rate_error * $signed({1'b0, factor_digit});

  always_ff @(posedge rate_clk) begin
    if (stage[1]) begin
      rate_product <= 37'(rate_partial);
    end else if (stage[2]) begin
      rate_product <= (rate_product <<< 6) + 37'(rate_partial);
    end
  end

  // integrator
  logic signed [37:0] integ_jump_sum;
  logic signed [24:0] integ_jump;

  assign integ_jump_sum = 38'(integ) + 38'(rate_product);

  always_comb begin
    if (integ_jump_sum < -38'sd16777216) begin
      integ_jump = -25'sd16777216;
    end else if (integ_jump_sum > 38'sd16777215) begin
      integ_jump = 25'sd16777215;
    end else begin
      integ_jump = integ_jump_sum[24:0];
    end
  end

  always_ff @(posedge integ_clk or negedge rst_n) begin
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

  always_ff @(posedge integ_clk) begin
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

  // The error and the integrator are read until stage 3, and the residual
  // written in stage 1 or with update_taken is read in stage 0 of the next
  // edge, so the next edge must not come before an edge has passed stage 3.
  // Edges are a line apart.
  property edge_spacing;
    @(posedge clk) disable iff (!rst_n) edge_valid |-> !(|stage[3:0]);
  endproperty
  assert property (edge_spacing) else $error("ch_linepll: edges closer than five cycles");

endmodule
