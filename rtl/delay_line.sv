// -----------------------------------------------------------------------------
// delay_line.sv : hold delay cells on an output path
// -----------------------------------------------------------------------------
module delay_line #(
  parameter int STAGES = 2    // about 0.5 ns at the fast corner, 1.2 ns at the slow corner
) (
  input  logic a,
  output logic x
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  // These cells look like buffers to synthesis and timing repair, so they
  // carry keep here and the flow marks them dont_touch.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[i]),
      .X (tap[i+1])
    );
  end

  assign x = tap[STAGES];

endmodule
