// -----------------------------------------------------------------------------
// pad_in.sv : input pad cell
// -----------------------------------------------------------------------------
module pad_in (
  input  wire  pad,
  output logic core
);

  wire pad_net;

  // The cell's pad pin is an inout, so the input port reaches it through a net
  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
