// Compares one output stream with the model's, word by word
//
// The expected stream is cut into phases, one per core reset. Words of a
// phase that a reset ended must be a prefix of that phase. A phase whose
// start is all ones is not compared (an overflowing FIFO drops samples).
// Nothing is compared while phase is negative, before the first reset.
module stream_check #(
  parameter string BENCH = "channel",
  parameter string NAME  = "vid0",
  parameter int    WIDTH = 13
) (
  input  logic             clk,
  input  logic             valid,
  input  logic [WIDTH-1:0] word,
  input  int               phase
);

  localparam int unsigned UNCHECKED = 32'hFFFFFFFF;

  stream_store #(.BENCH(BENCH), .NAME(NAME)) store ();

  int          current;
  int unsigned seen;
  int unsigned total;
  int unsigned errors;
  int unsigned phase_errors;

  initial begin
    current      = -1;
    seen         = 0;
    total        = 0;
    errors       = 0;
    phase_errors = 0;
  end

  function automatic bit reached(input int unsigned count);
    if (current >= 0 && current < int'(store.phases) && store.phase_start[current] == UNCHECKED) begin
      return 1'b1;
    end
    return seen >= count;
  endfunction

  function automatic int unsigned expected_length();
    return current >= 0 && current < int'(store.phases) ? store.phase_length[current] : 0;
  endfunction

  always @(posedge clk) begin
    logic [WIDTH-1:0] expected;
    if (phase != current) begin
      current      = phase;
      seen         = 0;
      phase_errors = 0;
    end
    if (valid && phase >= 0) begin
      total = total + 1;
      if (current >= int'(store.phases)) begin
        errors = errors + 1;
        if (errors <= 4) begin
          $display("%s: output %0d after the last phase: %h", NAME, seen, word);
        end
      end else if (store.phase_start[current] != UNCHECKED) begin
        if (seen >= store.phase_length[current]) begin
          errors = errors + 1;
          if (errors <= 4) begin
            $display("%s phase %0d: output %0d is extra (model gives %0d): %h", NAME, current, seen,
                     store.phase_length[current], word);
          end
        end else begin
          expected = store.word(store.phase_start[current] + seen)[WIDTH-1:0];
          if (word !== expected) begin
            errors       = errors + 1;
            phase_errors = phase_errors + 1;
            if (errors <= 4 || phase_errors == 1) begin
              $display("%s phase %0d: output %0d mismatch: got %h, model %h", NAME, current, seen, word, expected);
            end
          end
        end
      end
      seen = seen + 1;
    end
  end

endmodule
