// Line loop beside its release 2.4 copy on one random edge stream
`timescale 1ns/1ps

module ch_linepll_compare;

  localparam int EDGES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // inputs, shared by both units
  logic        edge_valid = 1'b0;
  logic [10:0] edge_lc = '0;
  logic [10:0] edge_mu = '0;
  logic [9:0]  edge_hfrac = '0;
  logic        edge_standard = 1'b0;
  logic [3:0]  line_kp = 4'd4;
  logic [3:0]  line_ki = 4'd8;
  logic        update_taken = 1'b0;

  // outputs of the new unit (n_) and the old one (o_)
  logic               n_update_ready, o_update_ready;
  logic               n_update_jump, o_update_jump;
  logic signed [10:0] n_update_lc_shift, o_update_lc_shift;
  logic signed [23:0] n_update_mu_shift, o_update_mu_shift;
  logic        [22:0] n_update_step, o_update_step;
  logic        [15:0] n_line_state_error, o_line_state_error;
  logic        [10:0] n_line_state_lc, o_line_state_lc;

  ch_linepll u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .edge_valid (edge_valid), .edge_lc (edge_lc), .edge_mu (edge_mu), .edge_hfrac (edge_hfrac),
    .edge_standard (edge_standard), .line_kp (line_kp), .line_ki (line_ki),
    .update_taken (update_taken), .update_ready (n_update_ready), .update_jump (n_update_jump),
    .update_lc_shift (n_update_lc_shift), .update_mu_shift (n_update_mu_shift), .update_step (n_update_step),
    .line_state_error (n_line_state_error), .line_state_lc (n_line_state_lc)
  );

  ch_linepll_old u_old (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .edge_valid (edge_valid), .edge_lc (edge_lc), .edge_mu (edge_mu), .edge_hfrac (edge_hfrac),
    .edge_standard (edge_standard), .line_kp (line_kp), .line_ki (line_ki),
    .update_taken (update_taken), .update_ready (o_update_ready), .update_jump (o_update_jump),
    .update_lc_shift (o_update_lc_shift), .update_mu_shift (o_update_mu_shift), .update_step (o_update_step),
    .line_state_error (o_line_state_error), .line_state_lc (o_line_state_lc)
  );

  // edge source in the resampler's manner: the edge record is held from its
  // valid until the next edge, and the line counter mostly sits near the line
  // start so that the loop tracks, with a far position now and then for a jump
  int sent;
  int phase;

  initial begin
    logic [10:0] length;

    sent = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (phase = 0; phase < 4; phase++) begin
      edge_standard <= phase[0];
      length = phase[0] ? 11'd1728 : 11'd1716;

      for (int k = 0; k < EDGES / 4; k++) begin
        @(posedge clk);
        edge_valid <= 1'b1;
        case ($urandom_range(0, 9))
          0, 1:    edge_lc <= 11'($urandom_range(0, length - 1));
          2:       edge_lc <= length - 11'd1;
          default: edge_lc <= ($urandom_range(0, 1) == 0) ? 11'($urandom_range(0, 6)) : length - 11'($urandom_range(1, 6));
        endcase
        edge_mu    <= 11'($urandom);
        edge_hfrac <= 10'($urandom);
        @(posedge clk);
        edge_valid <= 1'b0;

        // register writes between edges, and sometimes right after one
        if ($urandom_range(0, 7) == 0) begin
          line_kp <= 4'($urandom);
        end
        if ($urandom_range(0, 7) == 0) begin
          line_ki <= 4'($urandom);
        end

        // the closest spacing after stage 3, sometimes longer
        repeat (($urandom_range(0, 2) == 0) ? 3 : int'($urandom_range(4, 40))) @(posedge clk);
        sent++;
      end
    end

    repeat (50) @(posedge clk);
    finish_compare();
  end

  // the resampler takes an update a few cycles after it is ready
  always @(posedge clk) begin
    update_taken <= rst_n && n_update_ready && !update_taken && $urandom_range(0, 3) == 0;
  end

  // compare, cycle by cycle, with the update qualified by its ready
  logic fault;
  int   updates;
  int   jumps;
  int   saturated;
  int   errors;
  int   faulted;

  initial begin
    fault = $test$plusargs("fault");
    updates = 0;
    jumps = 0;
    saturated = 0;
    errors = 0;
    faulted = 0;
  end

  function automatic void miss(input string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %0t %s", $time, what);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      logic [22:0] step_seen;

      step_seen = n_update_step;
      if (fault && n_update_ready && update_taken && updates == 2000 && faulted == 0) begin
        step_seen = n_update_step ^ 23'd1;
        faulted   = 1;
      end

      if (n_update_ready !== o_update_ready) begin
        miss("update_ready");
      end else if (o_update_ready && update_taken) begin
        updates++;
        if (o_update_jump) begin
          jumps++;
        end
        if (line_ki > 4'd10) begin
          saturated++;
        end
        if ({n_update_jump, n_update_lc_shift, n_update_mu_shift, step_seen} !==
            {o_update_jump, o_update_lc_shift, o_update_mu_shift, o_update_step}) begin
          miss($sformatf("update %0d: jump %0d/%0d lc %0d/%0d mu %0d/%0d step %0d/%0d", updates,
                         n_update_jump, o_update_jump, n_update_lc_shift, o_update_lc_shift,
                         n_update_mu_shift, o_update_mu_shift, step_seen, o_update_step));
        end
      end

      if ({n_line_state_error, n_line_state_lc} !== {o_line_state_error, o_line_state_lc}) begin
        miss("line state");
      end
    end
  end

  task automatic finish_compare();
    $display("edges %0d updates %0d jumps %0d with ki above 10 %0d mismatches %0d", sent, updates, jumps, saturated, errors);
    if (errors != 0 || updates < 4000 || jumps == 0 || jumps == updates || saturated == 0) begin
      $display("COMPARE FAIL");
      $error("ch_linepll_compare: %0d mismatches", errors);
      $finish;
    end
    $display("COMPARE PASS");
    $finish;
  endtask

endmodule
