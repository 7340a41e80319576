// Kit clock inverter for an SRAM macro's clock pin
module clock_inverter (
  input  logic clk,
  output logic inverted_clk
);

  // The smallest cell of the clock inverter list. It drives one macro's clock
  // pins (3.8 fF each, two on a two-port macro) over a few microns of wire,
  // well inside its drive, and the lowest-drive inverter stays out of every
  // clock path.
  sg13g2_inv_2 u_cell (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
