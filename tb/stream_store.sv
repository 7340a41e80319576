// One word stream of a case, read from its hex file
//
// File layout after the comment line: a marker word, chunk size, chunk count, stream length,
// phase count, (start, length) per phase, the pool chunk of each stream chunk,
// then the pool. Repeated chunks are stored once, which keeps long field
// sequences small in the repository. A file that holds the alias marker and a
// channel number stands for that channel's file of the same kind.

`ifndef CASES_DIR
`define CASES_DIR "tests/cases/"
`endif

module stream_store #(
  parameter string BENCH = "channel",
  parameter string NAME  = "iq0",
  parameter int    WORDS = 1 << 19
) ();

  localparam logic [31:0] MARKER = 32'h41545644;
  localparam logic [31:0] ALIAS  = 32'h414C4941;

  logic [31:0] mem [WORDS];
  int unsigned chunk;
  int unsigned chunks;
  int unsigned length;
  int unsigned phases;
  int unsigned phase_start [16];
  int unsigned phase_length [16];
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
    phases = mem[4];
    if (mem[0] != MARKER || chunk == 0 || phases > 16 || 5 + 2 * phases + chunks > WORDS) begin
      $display("BENCH FAIL %s: bad stream header", path);
      $finish;
    end
    for (int p = 0; p < int'(phases); p++) begin
      phase_start[p]  = mem[5 + 2 * p];
      phase_length[p] = mem[6 + 2 * p];
    end
    index_base = 5 + 2 * phases;
    pool_base  = index_base + chunks;
    loaded = 1'b1;
  end

endmodule
