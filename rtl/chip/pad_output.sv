module pad_output (
  output wire  pad,
  input  logic core
);

  // 16 mA driver: the 4 mA cell is too slow into 10 pF for the RMII output budget
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
