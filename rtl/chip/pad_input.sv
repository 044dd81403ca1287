module pad_input (
  input  wire  pad,
  output logic core
);

  // the kit's model declares the pad pin inout, and some simulators refuse an input port on it, so a net stands between
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
