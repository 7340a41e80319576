// One word stream of a case, read from its hex file
//
// File layout after the comment line: a marker word, chunk size, chunk count, stream length,
// row count, (start, length) per row, the pool chunk of each stream chunk,
// then the pool. A row is one phase, or with bit 31 of its length set another
// choice for the phase of the row before it. Repeated chunks are stored once,
// which keeps long field sequences small in the repository. A file that holds
// the alias marker and a channel number stands for that channel's file of the
// same kind.

`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module stream_store #(
  parameter string BENCH = "channel",
  parameter string NAME  = "iq0",
  parameter int    WORDS = 1 << 19,
  parameter int    ROWS  = 16
) ();

  localparam logic [31:0] MARKER = 32'h41545644;
  localparam logic [31:0] ALIAS  = 32'h414C4941;

  logic [31:0] mem [WORDS];
  int unsigned chunk;
  int unsigned chunks;
  int unsigned length;
  int unsigned rows;
  int unsigned row_start [ROWS];
  int unsigned row_length [ROWS];
  int unsigned phases;
  int unsigned phase_row [ROWS];
  int unsigned phase_choices [ROWS];
  int unsigned phase_start [ROWS];
  int unsigned phase_length [ROWS];
  int unsigned index_base;
  int unsigned pool_base;
  string       path;
  bit          loaded;

  function automatic logic [31:0] word(int unsigned i);
    int unsigned slot;
    slot = mem[index_base + i / chunk];
    return mem[pool_base + slot * chunk + i % chunk];
  endfunction

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    path = {`CASES_DIR, BENCH, "_", test, "/", NAME, ".hex"};
    mem[0] = '0;
    $readmemh(path, mem);
    if (mem[0] == ALIAS) begin
      // the same stream as another channel's: name ends in that digit
      path = {`CASES_DIR, BENCH, "_", test, "/", NAME.substr(0, NAME.len() - 2),
              $sformatf("%0d", mem[1]), ".hex"};
      mem[0] = '0;
      $readmemh(path, mem);
    end
    chunk  = mem[1];
    chunks = mem[2];
    length = mem[3];
    rows   = mem[4];
    if (mem[0] != MARKER || chunk == 0 || rows == 0 || rows > ROWS || mem[6][31]
        || 5 + 2 * rows + chunks > WORDS) begin
      $display("BENCH FAIL %s: bad stream header", path);
      $finish;
    end
    phases = 0;
    for (int r = 0; r < int'(rows); r++) begin
      row_start[r]  = mem[5 + 2 * r];
      row_length[r] = {1'b0, mem[6 + 2 * r][30:0]};
      if (mem[6 + 2 * r][31]) begin
        phase_choices[phases - 1]++;
      end else begin
        phase_row[phases]     = r;
        phase_choices[phases] = 1;
        phase_start[phases]   = row_start[r];
        phase_length[phases]  = row_length[r];
        phases++;
      end
    end
    index_base = 5 + 2 * rows;
    pool_base  = index_base + chunks;
    loaded = 1'b1;
  end

endmodule
