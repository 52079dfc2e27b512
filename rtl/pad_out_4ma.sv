// -----------------------------------------------------------------------------
// pad_out_4ma.sv : 4 mA output pad cell
// -----------------------------------------------------------------------------
module pad_out_4ma (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut4mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
