// Sync slicer, horizontal edge with sub-sample position, vertical sync and field
//
// Every sample is sliced and the sync state updated in the cycle in which y
// arrives, and the edge decision and vhold state go back to ch_agc one cycle
// later. The crossing is normalized as y arrives, and its sub-sample position
// (reciprocal lookup, multiply, limit) is formed as the sample leaves with its
// flags, four cycles after it arrived, straight from the registers that hold
// them until the next sample.
module ch_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // scaled video
  input  logic        y_valid,
  input  logic [11:0] y,
  input  logic        y_standard,

  // edge decision and vertical quiet to ch_agc, one per sample
  output logic        hedge_valid,
  output logic        hedge,
  output logic        vquiet,

  // samples with flags to the resampler
  output logic        sample_valid,
  output logic [11:0] sample_y,
  output logic        sample_hedge,
  output logic [9:0]  sample_hfrac,
  output logic        sample_vsync,
  output logic        sample_field,
  output logic [2:0]  sample_fc,
  output logic [9:0]  sample_line,
  output logic        sample_standard,

  // status and events
  output logic [2:0]  ch_state_fc,
  output logic        ch_state_field,
  output logic [9:0]  ch_state_line,
  output logic        sync_lost
);

  localparam logic [11:0] THRESHOLD = 12'd512;

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  // stage valids, stage[k] is high k + 1 cycles after y_valid
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], y_valid};
    end
  end

  // The sync state and the sample hold load with y and take a gate each,
  // so that neither gated subtree grows much past 60 flops.
  logic state_clk;
  logic hold_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (gate_test),
    .gated_clk   (state_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (gate_test),
    .gated_clk   (hold_clk)
  );

  // line length limits
  logic [12:0] edge_window;
  logic [12:0] lost_gap;
  logic [11:0] vsync_run;
  logic [12:0] field_low;
  logic [12:0] field_high;
  logic [13:0] vsync_hold;

  assign edge_window = y_standard ? 13'd1512 : 13'd1502;
  assign lost_gap    = y_standard ? 13'd2592 : 13'd2574;
  assign vsync_run   = y_standard ? 12'd432 : 12'd429;
  assign field_low   = y_standard ? 13'd432 : 13'd429;
  assign field_high  = y_standard ? 13'd1296 : 13'd1287;
  assign vsync_hold  = y_standard ? 14'd6912 : 14'd6864;

  // sync state
  logic [11:0] y_previous;
  logic [12:0] gap;
  logic        seen;
  logic [11:0] run;
  logic [12:0] fall_gap;
  logic [13:0] vhold;
  logic        lost;
  logic        field;
  logic [2:0]  fc;
  logic [9:0]  line;

  // slicer
  logic [12:0] gap_next;
  logic        below;
  logic        candidate;
  logic        edge_found;
  logic [12:0] gap_after_edge;
  logic        lost_now;
  logic [11:0] run_next;
  logic        vsync_now;
  logic [9:0]  line_after_edge;

  assign gap_next        = (gap == 13'd8191) ? 13'd8191 : gap + 13'd1;
  assign below           = y < THRESHOLD;
  assign candidate       = (y_previous >= THRESHOLD) && below;
  assign edge_found      = candidate && (!seen || gap_next >= edge_window);
  assign gap_after_edge  = edge_found ? 13'd0 : gap_next;
  assign lost_now        = seen && !lost && !edge_found && gap_next == lost_gap;
  assign run_next        = !below ? 12'd0 : (run == 12'd4095) ? 12'd4095 : run + 12'd1;
  assign vsync_now       = run_next == vsync_run && vhold == 14'd0;
  assign line_after_edge = (edge_found && line != 10'd1023) ? line + 10'd1 : line;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_previous <= '0;
      gap        <= 13'd8191;
      seen       <= 1'b0;
      run        <= '0;
      vhold      <= '0;
      lost       <= 1'b0;
      field      <= 1'b0;
      fc         <= '0;
      line       <= '0;
    end else if (y_valid) begin
      y_previous <= y;
      gap        <= gap_after_edge;
      run        <= run_next;
      if (edge_found) begin
        seen <= 1'b1;
      end
      if (edge_found) begin
        lost <= 1'b0;
      end else if (lost_now) begin
        lost <= 1'b1;
      end
      if (vsync_now) begin
        field <= (fall_gap >= field_low) && (fall_gap < field_high);
        fc    <= fc + 3'd1;
        line  <= '0;
        vhold <= vsync_hold;
      end else begin
        line <= line_after_edge;
        if (vhold != 14'd0) begin
          vhold <= vhold - 14'd1;
        end
      end
    end
  end

  // fall_gap is written at the first sample of every run, before any vsync can use it
  always_ff @(posedge hold_clk) begin
    if (y_valid && run_next == 12'd1) begin
      fall_gap <= gap_after_edge;
    end
  end

  assign ch_state_fc    = fc;
  assign ch_state_field = field;
  assign ch_state_line  = line;

  // decision and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hedge_valid <= 1'b0;
      hedge       <= 1'b0;
      vquiet      <= 1'b0;
      sync_lost   <= 1'b0;
    end else begin
      hedge_valid <= y_valid;
      hedge       <= y_valid && edge_found;
      vquiet      <= y_valid && !vsync_now && vhold <= 14'd1;
      sync_lost   <= y_valid && lost_now;
    end
  end

  // reciprocal lookup
  function automatic logic [6:0] reciprocal(input logic [5:0] index);
    logic [6:0] value;
    case (index)
      6'd0: value = 7'd127;
      6'd1: value = 7'd125;
      6'd2: value = 7'd123;
      6'd3: value = 7'd121;
      6'd4: value = 7'd119;
      6'd5: value = 7'd117;
      6'd6: value = 7'd116;
      6'd7: value = 7'd114;
      6'd8: value = 7'd112;
      6'd9: value = 7'd111;
      6'd10: value = 7'd109;
      6'd11: value = 7'd108;
      6'd12: value = 7'd107;
      6'd13: value = 7'd105;
      6'd14: value = 7'd104;
      6'd15: value = 7'd103;
      6'd16: value = 7'd101;
      6'd17: value = 7'd100;
      6'd18: value = 7'd99;
      6'd19: value = 7'd98;
      6'd20: value = 7'd96;
      6'd21: value = 7'd95;
      6'd22: value = 7'd94;
      6'd23: value = 7'd93;
      6'd24: value = 7'd92;
      6'd25: value = 7'd91;
      6'd26: value = 7'd90;
      6'd27: value = 7'd89;
      6'd28: value = 7'd88;
      6'd29: value = 7'd87;
      6'd30: value = 7'd86;
      6'd31: value = 7'd85;
      6'd32: value = 7'd84;
      6'd33: value = 7'd84;
      6'd34: value = 7'd83;
      6'd35: value = 7'd82;
      6'd36: value = 7'd81;
      6'd37: value = 7'd80;
      6'd38: value = 7'd79;
      6'd39: value = 7'd79;
      6'd40: value = 7'd78;
      6'd41: value = 7'd77;
      6'd42: value = 7'd76;
      6'd43: value = 7'd76;
      6'd44: value = 7'd75;
      6'd45: value = 7'd74;
      6'd46: value = 7'd74;
      6'd47: value = 7'd73;
      6'd48: value = 7'd72;
      6'd49: value = 7'd72;
      6'd50: value = 7'd71;
      6'd51: value = 7'd70;
      6'd52: value = 7'd70;
      6'd53: value = 7'd69;
      6'd54: value = 7'd69;
      6'd55: value = 7'd68;
      6'd56: value = 7'd67;
      6'd57: value = 7'd67;
      6'd58: value = 7'd66;
      6'd59: value = 7'd66;
      6'd60: value = 7'd65;
      6'd61: value = 7'd65;
      6'd62: value = 7'd64;
      6'd63: value = 7'd64;
      default: value = 7'd0;
    endcase
    return value;
  endfunction

  // Flags of the sample, read again four cycles later. The luma word is
  // y_previous, which loads with every sample as well.
  logic        hedge_hold_flag;
  logic        vsync_hold_flag;
  logic        standard_hold;
  logic [11:0] numerator;
  logic [11:0] denominator;

  assign numerator   = y_previous - THRESHOLD;
  assign denominator = y_previous - y;

  // normalize
  logic [3:0]  leading_zeros;
  logic [5:0]  reciprocal_index;
  logic [6:0]  reciprocal_value;
  logic [11:0] numerator_normal;

  always_comb begin
    leading_zeros = 4'd12;
    for (int b = 0; b < 12; b++) begin
      if (denominator[b]) begin
        leading_zeros = 4'(11 - b);
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    if (y_valid) begin
      hedge_hold_flag  <= edge_found;
      vsync_hold_flag  <= vsync_now;
      standard_hold    <= y_standard;
      reciprocal_index <= 6'((denominator << leading_zeros) >> 5);
      numerator_normal <= numerator << leading_zeros;
    end
  end

  // multiply and limit, from the normalized pair that holds until the next sample
  logic [10:0] fraction;

  assign reciprocal_value = reciprocal(reciprocal_index);
  assign fraction         = 11'((19'(numerator_normal) * 19'(reciprocal_value)) >> 8);

  // sample to the resampler
  assign sample_valid    = stage[3];
  assign sample_y        = y_previous;
  assign sample_hedge    = hedge_hold_flag;
  assign sample_hfrac    = fraction[10] ? 10'd1023 : fraction[9:0];
  assign sample_vsync    = vsync_hold_flag;
  assign sample_field    = field;
  assign sample_fc       = fc;
  assign sample_line     = line;
  assign sample_standard = standard_hold;

  // The sample is read from the state and hold registers four cycles after
  // they load, so samples must come at most once in four cycles.
  property sample_spacing;
    @(posedge clk) disable iff (!rst_n) y_valid |-> !(|stage[2:0]);
  endproperty
  assert property (sample_spacing) else $error("ch_sync: samples closer than four cycles");

endmodule
