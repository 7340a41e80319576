// Compares one output stream with the model's, word by word
//
// The expected stream is cut into phases, one per core reset. Words of a
// phase that a reset ended must be a prefix of that phase. A phase whose
// start is all ones is not compared (an overflowing FIFO drops samples).
// Nothing is compared while phase is negative, before the first reset.
//
// A phase can have several choices, the model's words for each input sample
// that the FIFO may drop. The outputs must then match one choice from the
// start of the phase, and a choice is dropped at its first difference.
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
  localparam int unsigned WHOLE     = 32'hFFFFFFFF;
  localparam int          ROWS      = 128;

  stream_store #(.BENCH(BENCH), .NAME(NAME), .ROWS(ROWS)) store ();

  int          current;
  int unsigned seen;
  int unsigned total;
  int unsigned errors;
  int unsigned phase_errors;
  bit          choice_open [ROWS];
  int unsigned choices_open;

  initial begin
    current      = -1;
    seen         = 0;
    total        = 0;
    errors       = 0;
    phase_errors = 0;
    choices_open = 0;
  end

  // WHOLE: every word of one choice still open has come, or none is open
  function automatic bit reached(input int unsigned count);
    if (current >= 0 && current < int'(store.phases) && store.phase_start[current] == UNCHECKED) begin
      return 1'b1;
    end
    if (count == WHOLE) begin
      return choices_open == 0 || whole_choice();
    end
    return seen >= count;
  endfunction

  function automatic bit whole_choice();
    for (int r = 0; r < int'(store.phase_choices[current]); r++) begin
      if (choice_open[r] && seen >= store.row_length[store.phase_row[current] + r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned expected_length();
    return current >= 0 && current < int'(store.phases) ? store.phase_length[current] : 0;
  endfunction

  task automatic compare_choices();
    int unsigned      row;
    bit               ended;
    logic [WIDTH-1:0] expected;
    for (int r = 0; r < int'(store.phase_choices[current]); r++) begin
      if (choice_open[r]) begin
        row      = store.phase_row[current] + r;
        ended    = seen >= store.row_length[row];
        expected = ended ? '0 : store.word(store.row_start[row] + seen)[WIDTH-1:0];
        if (ended || word !== expected) begin
          choice_open[r] = 1'b0;
          choices_open--;
          if (choices_open == 0) begin
            errors = errors + 1;
            if (ended) begin
              $display("%s phase %0d: output %0d is extra in every one of %0d choices: %h", NAME, current, seen,
                       store.phase_choices[current], word);
            end else begin
              $display("%s phase %0d: output %0d matches none of %0d choices: got %h, the last one gives %h",
                       NAME, current, seen, store.phase_choices[current], word, expected);
            end
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    logic [WIDTH-1:0] expected;
    if (phase != current) begin
      current      = phase;
      seen         = 0;
      phase_errors = 0;
      choices_open = current >= 0 && current < int'(store.phases) ? store.phase_choices[current] : 0;
      for (int r = 0; r < ROWS; r++) begin
        choice_open[r] = r < int'(choices_open);
      end
    end
    if (valid && phase >= 0) begin
      total = total + 1;
      if (current >= int'(store.phases)) begin
        errors = errors + 1;
        if (errors <= 4) begin
          $display("%s: output %0d after the last phase: %h", NAME, seen, word);
        end
      end else if (store.phase_choices[current] > 1) begin
        if (choices_open > 0) begin
          compare_choices();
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
