// Channel register map, status and GCR sum reads
//
// A request from the cfg bus is decoded in the cycle it arrives: a write is
// applied at the next edge and acknowledged at once, a register read answers
// at once, and a GCR_SUM read answers when the sum SRAM returns its word two
// cycles later. Each register is clocked only when it is written, through its
// own clock gate.
module ch_regs #(
  parameter int DENSE_TAPS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // register bus
  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [11:0]                  cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,

  // configuration
  output logic                         standard,
  output logic [31:0]                  carrier_freq,
  output logic [4:0]                   carrier_kp,
  output logic [4:0]                   carrier_ki,
  output logic                         carrier_loop_en,
  output logic [11:0]                  agc_gain,
  output logic [3:0]                   agc_gain_shift,
  output logic [3:0]                   agc_clamp_shift,
  output logic                         agc_loop_en,
  output logic [15:0]                  agc_clamp,
  output logic                         agc_gain_load,
  output logic                         agc_clamp_load,
  output logic [3:0]                   line_kp,
  output logic [3:0]                   line_ki,
  output logic                         line_loop_en,
  output logic [31:0]                  sound_freq,
  output logic [31:0]                  pilot_freq,
  output logic [4:0]                   fm_shift,
  output logic [4:0]                   pilot_kp,
  output logic [4:0]                   pilot_ki,
  output logic                         pilot_loop_en,
  output logic                         gcr_arm,
  output logic [2:0]                   gcr_fields,
  output logic [7:0]                   gcr_pattern,
  output logic [2:0]                   gcr_start,
  output logic [9:0]                   gcr_line,
  output logic [9:0]                   gcr_offset,
  output logic [3:0][10:0]             echo_delay,
  output logic [3:0][11:0]             echo_gain,
  output logic [DENSE_TAPS-1:0][11:0]  eq_coef,

  // status
  input  logic [2:0]                   ch_state_fc,
  input  logic                         ch_state_field,
  input  logic [9:0]                   ch_state_line,
  input  logic [11:0]                  agc_state_gain,
  input  logic [15:0]                  agc_state_clamp,
  input  logic [15:0]                  line_state_error,
  input  logic [10:0]                  line_state_lc,
  input  logic                         gcr_done,
  input  logic                         gcr_armed,
  input  logic                         gcr_capturing,
  input  logic [2:0]                   gcr_field_index,

  // events
  input  logic                         overflow,
  input  logic                         sync_lost,

  // the correlator owns the GCR sums
  input  logic                         gcr_lock,

  // GCR sum reads
  output logic                         sum_read,
  output logic [9:0]                   sum_read_index,
  input  logic                         sum_read_valid,
  input  logic                         sum_read_refused,
  input  logic [31:0]                  sum_read_data
);

  localparam logic [11:0] CH_ID        = 12'h000;
  localparam logic [11:0] CH_CTRL      = 12'h001;
  localparam logic [11:0] CH_STATUS    = 12'h002;
  localparam logic [11:0] CH_STATE     = 12'h003;
  localparam logic [11:0] CARRIER_FREQ = 12'h004;
  localparam logic [11:0] CARRIER_LOOP = 12'h005;
  localparam logic [11:0] AGC_CTRL     = 12'h006;
  localparam logic [11:0] AGC_CLAMP    = 12'h007;
  localparam logic [11:0] AGC_STATE    = 12'h008;
  localparam logic [11:0] LINE_LOOP    = 12'h009;
  localparam logic [11:0] LINE_STATE   = 12'h00A;
  localparam logic [11:0] SOUND_FREQ   = 12'h00B;
  localparam logic [11:0] PILOT_FREQ   = 12'h00C;
  localparam logic [11:0] AUDIO_CTRL   = 12'h00D;
  localparam logic [11:0] GCR_CTRL     = 12'h010;
  localparam logic [11:0] GCR_LINE     = 12'h011;
  localparam logic [11:0] GCR_STATUS   = 12'h012;
  localparam logic [11:0] ECHO_DELAY   = 12'h018;
  localparam logic [11:0] ECHO_GAIN    = 12'h01C;
  localparam logic [11:0] EQ_COEF      = 12'h100;

  localparam logic [31:0] CH_ID_VALUE  = 32'h41540000 + 32'(DENSE_TAPS);

  // The clock gates are open during reset, so that the registers behind them
  // take their reset values also in a simulation whose reset never falls.
  logic gate_test;

  assign gate_test = scan_en | !rst_n;

  logic write;
  logic read;

  assign write = cfg_req && cfg_we;
  assign read  = cfg_req && !cfg_we;

  // plain registers: each one a clock gate, loaded with its written fields
  logic        ctrl_write;
  logic [31:0] carrier_freq_q;
  logic [10:0] carrier_loop_q;
  logic [20:0] agc_ctrl_q;
  logic [15:0] agc_clamp_q;
  logic [8:0]  line_loop_q;
  logic [31:0] sound_freq_q;
  logic [31:0] pilot_freq_q;
  logic [15:0] audio_ctrl_q;
  logic [13:0] gcr_ctrl_q;
  logic [19:0] gcr_line_q;

  assign ctrl_write = write && cfg_addr == CH_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standard <= 1'b0;
    end else if (ctrl_write) begin
      standard <= cfg_wdata[0];
    end
  end

  ch_config_register #(.WIDTH(32), .RESET(32'd0)) u_carrier_freq (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == CARRIER_FREQ),
    .data  (cfg_wdata),
    .value (carrier_freq_q)
  );

  ch_config_register #(.WIDTH(11), .RESET({1'b0, 5'd6, 5'd14})) u_carrier_loop (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == CARRIER_LOOP),
    .data  ({cfg_wdata[16], cfg_wdata[12:8], cfg_wdata[4:0]}),
    .value (carrier_loop_q)
  );

  ch_config_register #(.WIDTH(21), .RESET({1'b0, 4'd2, 4'd3, 12'd1024})) u_agc_ctrl (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == AGC_CTRL),
    .data  ({cfg_wdata[24:16], cfg_wdata[11:0]}),
    .value (agc_ctrl_q)
  );

  ch_config_register #(.WIDTH(16), .RESET(16'd960)) u_agc_clamp (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == AGC_CLAMP),
    .data  (cfg_wdata[15:0]),
    .value (agc_clamp_q)
  );

  ch_config_register #(.WIDTH(9), .RESET({1'b1, 4'd6, 4'd2})) u_line_loop (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == LINE_LOOP),
    .data  ({cfg_wdata[16], cfg_wdata[11:8], cfg_wdata[3:0]}),
    .value (line_loop_q)
  );

  ch_config_register #(.WIDTH(32), .RESET(32'd0)) u_sound_freq (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == SOUND_FREQ),
    .data  (cfg_wdata),
    .value (sound_freq_q)
  );

  ch_config_register #(.WIDTH(32), .RESET(32'd0)) u_pilot_freq (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == PILOT_FREQ),
    .data  (cfg_wdata),
    .value (pilot_freq_q)
  );

  ch_config_register #(.WIDTH(16), .RESET({1'b0, 5'd5, 5'd14, 5'd0})) u_audio_ctrl (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == AUDIO_CTRL),
    .data  ({cfg_wdata[24], cfg_wdata[20:16], cfg_wdata[12:8], cfg_wdata[4:0]}),
    .value (audio_ctrl_q)
  );

  ch_config_register #(.WIDTH(14), .RESET(14'd0)) u_gcr_ctrl (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == GCR_CTRL),
    .data  ({cfg_wdata[18:8], cfg_wdata[2:0]}),
    .value (gcr_ctrl_q)
  );

  ch_config_register #(.WIDTH(20), .RESET(20'd0)) u_gcr_line (
    .clk, .rst_n, .test_enable (gate_test),
    .write (write && cfg_addr == GCR_LINE),
    .data  ({cfg_wdata[25:16], cfg_wdata[9:0]}),
    .value (gcr_line_q)
  );

  assign carrier_freq    = carrier_freq_q;
  assign carrier_kp      = carrier_loop_q[4:0];
  assign carrier_ki      = carrier_loop_q[9:5];
  assign carrier_loop_en = carrier_loop_q[10];
  assign agc_gain        = agc_ctrl_q[11:0];
  assign agc_gain_shift  = agc_ctrl_q[15:12];
  assign agc_clamp_shift = agc_ctrl_q[19:16];
  assign agc_loop_en     = agc_ctrl_q[20];
  assign agc_clamp       = agc_clamp_q;
  assign line_kp         = line_loop_q[3:0];
  assign line_ki         = line_loop_q[7:4];
  assign line_loop_en    = line_loop_q[8];
  assign sound_freq      = sound_freq_q;
  assign pilot_freq      = pilot_freq_q;
  assign fm_shift        = audio_ctrl_q[4:0];
  assign pilot_kp        = audio_ctrl_q[9:5];
  assign pilot_ki        = audio_ctrl_q[14:10];
  assign pilot_loop_en   = audio_ctrl_q[15];
  assign gcr_fields      = gcr_ctrl_q[2:0];
  assign gcr_pattern     = gcr_ctrl_q[10:3];
  assign gcr_start       = gcr_ctrl_q[13:11];
  assign gcr_line        = gcr_line_q[9:0];
  assign gcr_offset      = gcr_line_q[19:10];

  // AGC loads and GCR arm, in the cycle after the write, when the register
  // already holds the written value; an arm is refused while the correlator
  // owns the sums
  logic arm_write;

  assign arm_write = write && cfg_addr == GCR_CTRL && cfg_wdata[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_gain_load  <= 1'b0;
      agc_clamp_load <= 1'b0;
      gcr_arm        <= 1'b0;
    end else begin
      agc_gain_load  <= write && cfg_addr == AGC_CTRL;
      agc_clamp_load <= write && cfg_addr == AGC_CLAMP;
      gcr_arm        <= arm_write && !gcr_lock;
    end
  end

  // long-echo taps
  for (genvar j = 0; j < 4; j++) begin : g_echo
    ch_config_register #(.WIDTH(11), .RESET(11'd1535)) u_delay (
      .clk, .rst_n, .test_enable (gate_test),
      .write (write && cfg_addr == ECHO_DELAY + 12'(j)),
      .data  (cfg_wdata[10:0]),
      .value (echo_delay[j])
    );

    ch_config_register #(.WIDTH(12), .RESET(12'd0)) u_gain (
      .clk, .rst_n, .test_enable (gate_test),
      .write (write && cfg_addr == ECHO_GAIN + 12'(j)),
      .data  (cfg_wdata[11:0]),
      .value (echo_gain[j])
    );
  end

  // dense taps
  for (genvar k = 0; k < DENSE_TAPS; k++) begin : g_coef
    ch_config_register #(.WIDTH(12), .RESET((k == 0) ? 12'd1024 : 12'd0)) u_coef (
      .clk, .rst_n, .test_enable (gate_test),
      .write (write && cfg_addr == EQ_COEF + 12'(k)),
      .data  (cfg_wdata[11:0]),
      .value (eq_coef[k])
    );
  end

  // status: set by its event, cleared by writing 1; an event wins
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {sum_read_refused, arm_write && gcr_lock, sync_lost, overflow};
  assign status_clear = (write && cfg_addr == CH_STATUS) ? cfg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // GCR sums
  logic in_sum_window;

  assign in_sum_window  = cfg_addr[11:10] == 2'b01;
  assign sum_read       = read && in_sum_window;
  assign sum_read_index = cfg_addr[9:0];

  // read data
  logic [31:0] register_data;
  logic [6:0]  coef_index;
  logic        in_coef_window;

  assign coef_index     = cfg_addr[6:0];
  assign in_coef_window = cfg_addr[11:7] == EQ_COEF[11:7] && 32'(coef_index) < DENSE_TAPS;

  always_comb begin
    register_data = '0;
    case (cfg_addr)
      CH_ID:        register_data = CH_ID_VALUE;
      CH_CTRL:      register_data = {31'd0, standard};
      CH_STATUS:    register_data = {28'd0, status};
      CH_STATE:     register_data = {18'd0, ch_state_line, ch_state_field, ch_state_fc};
      CARRIER_FREQ: register_data = carrier_freq;
      CARRIER_LOOP: register_data = {15'd0, carrier_loop_en, 3'd0, carrier_ki, 3'd0, carrier_kp};
      AGC_CTRL:     register_data = {7'd0, agc_loop_en, agc_clamp_shift, agc_gain_shift, 4'd0, agc_gain};
      AGC_CLAMP:    register_data = {16'd0, agc_clamp};
      AGC_STATE:    register_data = {agc_state_clamp, 4'd0, agc_state_gain};
      LINE_LOOP:    register_data = {15'd0, line_loop_en, 4'd0, line_ki, 4'd0, line_kp};
      LINE_STATE:   register_data = {5'd0, line_state_lc, line_state_error};
      SOUND_FREQ:   register_data = sound_freq;
      PILOT_FREQ:   register_data = pilot_freq;
      AUDIO_CTRL:   register_data = {7'd0, pilot_loop_en, 3'd0, pilot_ki, 3'd0, pilot_kp, 3'd0, fm_shift};
      GCR_CTRL:     register_data = {gcr_armed | gcr_capturing, 12'd0, gcr_start, gcr_pattern, 5'd0, gcr_fields};
      GCR_LINE:     register_data = {6'd0, gcr_offset, 6'd0, gcr_line};
      GCR_STATUS:   register_data = {25'd0, gcr_field_index, 1'b0, gcr_capturing, gcr_armed, gcr_done};
      default: begin
        if (cfg_addr[11:3] == ECHO_DELAY[11:3]) begin
          register_data = cfg_addr[2] ? {20'd0, echo_gain[cfg_addr[1:0]]} : {21'd0, echo_delay[cfg_addr[1:0]]};
        end
        if (in_coef_window) begin
          register_data = {20'd0, eq_coef[coef_index]};
        end
      end
    endcase
  end

  // Register requests are answered in their own cycle, GCR_SUM reads when the
  // SRAM data returns.
  assign cfg_ack   = (cfg_req && !sum_read) || sum_read_valid;
  assign cfg_rdata = sum_read_valid ? sum_read_data : (read ? register_data : 32'd0);

endmodule
