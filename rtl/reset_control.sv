// -----------------------------------------------------------------------------
// reset_control.sv : soft reset handshake and unit resets
// -----------------------------------------------------------------------------
module reset_control (
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk,
  input  logic reset_n,
  input  logic pclk,
  input  logic pclk_reset_n,
  input  logic dclk_div,
  input  logic dclk_reset_n,
  input  logic soft_reset,
  output logic soft_reset_busy,
  output logic match_reset_n,
  output logic pixel_reset_n,
  output logic depth_reset_n
);

  logic request;
  logic request_pclk;
  logic acknowledge;
  logic acknowledge_clk;
  logic match_hold_n;
  logic pixel_hold_n;
  logic depth_hold_n;

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  // The request stays up until the pclk side reports that it is in reset, and
  // the clk side stays in reset until that report has gone again. Both FIFO
  // sides are then in reset together and restart with their pointers at zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request         <= 1'b0;
      soft_reset_busy <= 1'b0;
    end else if (!soft_reset_busy) begin
      request         <= soft_reset;
      soft_reset_busy <= soft_reset;
    end else if (request) begin
      request <= !acknowledge_clk;
    end else if (!acknowledge_clk) begin
      soft_reset_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      match_hold_n <= 1'b0;
    end else begin
      match_hold_n <= !(soft_reset || soft_reset_busy);
    end
  end

  synchronizer u_acknowledge_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (acknowledge),
    .q       (acknowledge_clk)
  );

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------

  synchronizer u_request_sync (
    .clk     (pclk),
    .reset_n (pclk_reset_n),
    .d       (request),
    .q       (request_pclk)
  );

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      pixel_hold_n <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      pixel_hold_n <= !request_pclk;
      acknowledge  <= request_pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // dclk_div side
  // ---------------------------------------------------------------------------

  // dclk_div is derived from clk, so one register stage is enough here
  always_ff @(posedge dclk_div or negedge dclk_reset_n) begin
    if (!dclk_reset_n) begin
      depth_hold_n <= 1'b0;
    end else begin
      depth_hold_n <= match_hold_n;
    end
  end

  // Scan bypass
  assign match_reset_n = test_mode ? rst_n : match_hold_n;
  assign pixel_reset_n = test_mode ? rst_n : pixel_hold_n;
  assign depth_reset_n = test_mode ? rst_n : depth_hold_n;

endmodule
