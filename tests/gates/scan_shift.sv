// Shifts a pattern through every scan chain and checks each chain's output
`timescale 1ns / 1ps
module scan_shift #(
  parameter int  CHAINS = 2,
  parameter real PERIOD = 10.0,
  parameter int  TAIL   = 256
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // bit t of chain c at index c * total + t
  int   length [CHAINS];
  int   longest;
  int   total;
  bit   pattern [];
  logic observed [];

  // The length a failing chain shows, or 0 when no shift of the pattern fits
  function automatic int observed_length(int c);
    for (int delay = 1; delay + TAIL / 2 <= total; delay++) begin
      bit fits = 1'b1;
      for (int t = delay - 1; t < total && fits; t++) begin
        if (observed[c * total + t] !== logic'(pattern[c * total + t - delay + 1])) fits = 1'b0;
      end
      if (fits) return delay;
    end
    return 0;
  endfunction

  initial begin
    int failed;
    int compared;
    int mismatches;
    int first_mismatch;
    int found;
    int value;
    logic [31:0] lfsr;

    // chain lengths
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $fatal(1, "GATES no length for chain %0d", c);
      end
      length[c] = value;
      if (value > longest) longest = value;
    end
    total = longest + TAIL;

    // patterns: 0011 once, then a different LFSR sequence per chain
    pattern = new[CHAINS * total];
    observed = new[CHAINS * total];
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 32'hACE1_0000 + 32'h1357 * (c + 1);
      for (int t = 0; t < total; t++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c * total + t] = t < 4 ? t[1] : lfsr[0];
      end
    end

    // shift mode
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #(PERIOD);

    // one bit a cycle in, one out, seen in the middle of the low phase
    for (int t = 0; t < total; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c * total + t];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) observed[c * total + t] = scan_out[c];
    end

    // the bit shifted in at edge t leaves the chain at edge t + length - 1
    for (int c = 0; c < CHAINS; c++) begin
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int t = length[c] - 1; t < total; t++) begin
        compared++;
        if (observed[c * total + t] !== logic'(pattern[c * total + t - length[c] + 1])) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = t;
        end
      end
      if (mismatches == 0) begin
        $display("GATES chain %0d length %0d compared %0d mismatches 0 pass", c, length[c], compared);
      end else begin
        failed++;
        found = observed_length(c);
        $display("GATES chain %0d length %0d compared %0d mismatches %0d FAIL first at edge %0d, observed length %0d",
                 c, length[c], compared, mismatches, first_mismatch, found);
      end
    end

    if (failed == 0) begin
      $display("GATES SCAN PASS");
    end else begin
      $error("GATES SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
