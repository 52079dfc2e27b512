// -----------------------------------------------------------------------------
// disparity_lane.sv : dot products, three-row and three-column sums
// -----------------------------------------------------------------------------
module disparity_lane #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          history_clk,
  input  logic [31:0]                   left_enter,
  input  logic [31:0]                   left_leave,
  input  logic [31:0]                   right_enter,
  input  logic [31:0]                   right_leave,
  input  logic [4/LANES-1:0][15:0]      old_sums,
  output logic [4/LANES-1:0][15:0]      new_sums,
  output logic [4/LANES-1:0][17:0]      column_sums
);

  // One sum unit per disparity of the lane in an accumulator word. With two
  // lanes each lane covers two disparities of a word, one step apart.
  localparam int SUMS  = 4 / LANES;
  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  logic signed [15:0] enter_product [4];
  logic signed [15:0] leave_product [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      enter_product[k] <= $signed(left_enter[8*k +: 8]) * $signed(right_enter[8*k +: 8]);
      leave_product[k] <= $signed(left_leave[8*k +: 8]) * $signed(right_leave[8*k +: 8]);
    end
  end

  // ---------------------------------------------------------------------------
  // Dot products, scaled by one half, entering minus leaving
  // ---------------------------------------------------------------------------
  // The difference is formed here, so the stage after the accumulator read
  // holds a single add.
  logic signed [17:0] enter_total;
  logic signed [17:0] leave_total;
  logic signed [15:0] dot_change [SUMS];

  always_comb begin
    enter_total = 18'(enter_product[0]) + 18'(enter_product[1]) + 18'(enter_product[2]) + 18'(enter_product[3]);
    leave_total = 18'(leave_product[0]) + 18'(leave_product[1]) + 18'(leave_product[2]) + 18'(leave_product[3]);
  end

  always_ff @(posedge clk) begin
    dot_change[SUMS-1] <= 16'(enter_total >>> 1) - 16'(leave_total >>> 1);
    for (int u = 0; u < SUMS - 1; u++) begin
      dot_change[u] <= dot_change[u + 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Sum units
  // ---------------------------------------------------------------------------
  for (genvar u = 0; u < SUMS; u++) begin : g_sum
    logic [DEPTH-1:0][15:0] history_near;
    logic [DEPTH-1:0][16:0] history_pair;

    // Three-row sum, Kogge-Stone
    // old_sums arrives late from the accumulator banks, so the add is a
    // four-level prefix tree. The generate terms are kept nets, because ABC
    // otherwise folds the tree back into a ripple chain on a path that it
    // sees as short (it does not see the wire from the SRAM columns).
    (* keep *) logic [4:0][15:0] carry_generate;
    logic [4:0][15:0]            carry_propagate;
    logic [15:0]                 half_sum;

    assign half_sum           = old_sums[u] ^ dot_change[u];
    assign carry_generate[0]  = old_sums[u] & dot_change[u];
    assign carry_propagate[0] = half_sum;

    for (genvar level = 1; level <= 4; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar b = 0; b < 16; b++) begin : g_bit
        if (b >= SPAN) begin : g_merge
          assign carry_generate[level][b]  = carry_generate[level-1][b] |
                                             (carry_propagate[level-1][b] & carry_generate[level-1][b-SPAN]);
          assign carry_propagate[level][b] = carry_propagate[level-1][b] & carry_propagate[level-1][b-SPAN];
        end else begin : g_pass
          assign carry_generate[level][b]  = carry_generate[level-1][b];
          assign carry_propagate[level][b] = carry_propagate[level-1][b];
        end
      end
    end

    always_ff @(posedge clk) begin
      new_sums[u] <= half_sum ^ {carry_generate[4][14:0], 1'b0};
    end

    // column before, and the sum of the two columns before, clocked once per
    // accumulator word
    always_ff @(posedge history_clk) begin
      history_near <= {history_near[DEPTH-2:0], new_sums[u]};
      history_pair <= {history_pair[DEPTH-2:0], 17'($signed(new_sums[u])) + 17'($signed(history_near[DEPTH-1]))};
    end

    // three-column sum
    always_ff @(posedge clk) begin
      column_sums[u] <= 18'($signed(new_sums[u])) + 18'($signed(history_pair[DEPTH-1]));
    end
  end

endmodule
