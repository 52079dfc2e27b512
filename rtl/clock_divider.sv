// -----------------------------------------------------------------------------
// clock_divider.sv : divide-by-2 depth bus clock
// -----------------------------------------------------------------------------
module clock_divider (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic dclk_high,
  output logic dclk_div
);

  logic divider_clk;
  logic divided;
  logic selected;

  // Divider clock
  // The flow feeds clk_0 from an early tap of the clk tree, so that the
  // divider's own path to the dclk_div registers ends at the clk registers'
  // mean. In test mode the divider is a scan register like any other, and
  // clk_1 takes it from the tree near that mean, inside the port skew limit.
  clock_mux u_clock_select (
    .clk_0   (clk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (divider_clk)
  );

  // Divider
  always_ff @(posedge divider_clk or negedge reset_n) begin
    if (!reset_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // Test bypass
  clock_mux u_test_mux (
    .clk_0   (divided),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (selected)
  );

  // The SDC defines dclk_div on this buffer's output pin. A generated clock on
  // the divider flop's own output stops the clock tree builder.
  sg13g2_buf_8 u_dclk_buf (
    .A (selected),
    .X (dclk_div)
  );

  // dclk_div falls at the clk edge that ends a cycle with dclk_high set
  assign dclk_high = divided;

endmodule
