module pad_output (
  output wire  pad,
  input  logic core
);

  // the 4 mA cell is too slow into 10 pF for the RMII output budget, so every output takes the 16 mA cell
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
