// -----------------------------------------------------------------------------
// right_window.sv : 32 right pixels of one row for the lanes
// -----------------------------------------------------------------------------
module right_window #(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               shift_clk,
  input  logic [31:0]                        shift_data,
  input  logic [$clog2(32/LANES)-1:0]        step_index,
  output logic [LANES-1:0][31:0]             selected
);

  localparam int SLOT = 32 / LANES;

  // Entry i holds the right pixel at disparity index i of the current column.
  // The shift clock runs only in the cycle of a column shift.
  logic [31:0][31:0] entries;

  always_ff @(posedge shift_clk) begin
    entries <= {entries[30:0], shift_data};
  end

  // lane j takes index LANES * step + j
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [SLOT-1:0][31:0] column;

    for (genvar q = 0; q < SLOT; q++) begin : g_step
      assign column[q] = entries[LANES * q + j];
    end

    always_ff @(posedge clk) begin
      selected[j] <= column[step_index];
    end
  end

endmodule
