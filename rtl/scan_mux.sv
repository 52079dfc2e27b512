// -----------------------------------------------------------------------------
// scan_mux.sv : test-mode output multiplexer cell
// -----------------------------------------------------------------------------
module scan_mux (
  input  logic functional_data,
  input  logic scan_data,
  input  logic select,
  output logic data_out
);

  // A cell instance keeps the multiplexer through synthesis while its scan
  // input is still tied low, so the back end can connect the chain end to it.
  sg13g2_mux2_1 u_cell (
    .A0 (functional_data),
    .A1 (scan_data),
    .S  (select),
    .X  (data_out)
  );

endmodule
