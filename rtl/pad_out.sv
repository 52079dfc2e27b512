// -----------------------------------------------------------------------------
// pad_out.sv : 16 mA output pad cell
// -----------------------------------------------------------------------------
module pad_out (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
