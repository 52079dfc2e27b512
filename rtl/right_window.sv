// -----------------------------------------------------------------------------
// right_window.sv : 32 right pixels of one row for the lanes
// -----------------------------------------------------------------------------
module right_window #(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               select_clk,
  input  logic                               rst_n,
  input  logic                               shift_clk,
  input  logic [31:0]                        shift_data,
  input  logic                               slot_shift,
  output logic [LANES-1:0][31:0]             selected
);

  localparam int SLOT = 32 / LANES;

  // Entry i holds the right pixel at disparity index i of the current column.
  // The shift clock runs only in the cycle of a column shift.
  logic [31:0][31:0] entries;

  always_ff @(posedge shift_clk) begin
    entries <= {entries[30:0], shift_data};
  end

  // Step select
  // One copy of the one-hot step for each lane and half word, so that no
  // register drives the whole selection. Copy 2j + h selects bits
  // [16h +: 16] of lane j.
  logic [2*LANES-1:0][SLOT-1:0] copy_select;

  for (genvar c = 0; c < 2 * LANES; c++) begin : g_select
    step_select #(
      .SLOT (SLOT)
    ) u_select (
      .clk         (select_clk),
      .rst_n       (rst_n),
      .load        (slot_shift),
      .select      (copy_select[c])
    );
  end

  // lane j takes index LANES * step + j
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [31:0] column;

    always_comb begin
      column = '0;
      for (int q = 0; q < SLOT; q++) begin
        column[15:0]  = column[15:0]  | (entries[LANES * q + j][15:0]  & {16{copy_select[2 * j][q]}});
        column[31:16] = column[31:16] | (entries[LANES * q + j][31:16] & {16{copy_select[2 * j + 1][q]}});
      end
    end

    always_ff @(posedge clk) begin
      selected[j] <= column;
    end
  end

endmodule
