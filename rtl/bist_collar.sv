// -----------------------------------------------------------------------------
// bist_collar.sv : BIST patterns, addresses and compare for an SRAM pair
// -----------------------------------------------------------------------------
module bist_collar #(
  parameter int WIDTH    = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clear,
  input  logic                  enable,
  input  logic                  access,
  input  logic                  write,
  input  logic                  data,
  input  logic                  first,
  input  logic                  advance,
  input  logic                  descending,
  input  logic                  port_b,
  output logic                  bist_en,
  output logic                  a_men,
  output logic                  a_wen,
  output logic                  a_ren,
  output logic                  b_men,
  output logic                  b_wen,
  output logic                  b_ren,
  output logic [8:0]            address,
  output logic [WIDTH-1:0]      din,
  input  logic [1:0][WIDTH-1:0] a_rdata,
  input  logic [1:0][WIDTH-1:0] b_rdata,
  output logic [1:0]            fail
);

  localparam int SLICE  = 16;
  localparam int SLICES = WIDTH / SLICE;

  logic       use_b;
  logic       level;
  logic [1:0] check_a;
  logic [1:0] check_b;
  logic       read_level;
  logic [1:0] mismatch;

  // Single-port pairs repeat the whole test on their one port
  assign use_b = TWO_PORT && port_b;

  // ---------------------------------------------------------------------------
  // Macro BIST ports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_en <= 1'b0;
      a_men   <= 1'b0;
      a_wen   <= 1'b0;
      a_ren   <= 1'b0;
      b_men   <= 1'b0;
      b_wen   <= 1'b0;
      b_ren   <= 1'b0;
      level   <= 1'b0;
    end else begin
      bist_en <= enable;
      a_men   <= access && !use_b;
      a_wen   <= access && !use_b && write;
      a_ren   <= access && !use_b && !write;
      b_men   <= access && use_b;
      b_wen   <= access && use_b && write;
      b_ren   <= access && use_b && !write;
      level   <= data;
    end
  end

  assign din = {WIDTH{level}};

  // Address counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address <= '0;
    end else if (first) begin
      address <= descending ? 9'd511 : 9'd0;
    end else if (advance) begin
      address <= descending ? address - 9'd1 : address + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare after the read registers
  // ---------------------------------------------------------------------------

  // A read issued by the macro at edge t is in the read register after t+1,
  // so the expected value follows it through two stages.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_a    <= '0;
      check_b    <= '0;
      read_level <= 1'b0;
    end else begin
      check_a    <= {check_a[0], a_ren};
      check_b    <= {check_b[0], b_ren};
      read_level <= level;
    end
  end

  // The compare takes a cycle of its own, each 16-bit slice into a register,
  // and fail only ORs those flags. The last read of a run still reaches fail
  // three cycles before the controller sets done and stops the BIST clock.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic                   expected;
    logic [1:0][SLICES-1:0] slice_mismatch;

    // Expected level of this macro
    // Kept apart from the other macro's copy, because synthesis would
    // otherwise merge the two into one register that drives every compare.
    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        expected <= 1'b0;
      end else begin
        expected <= read_level;
      end
    end

    // Slice compare, port A then port B
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        slice_mismatch <= '0;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          slice_mismatch[0][s] <= check_a[1] && a_rdata[m][s*SLICE +: SLICE] != {SLICE{expected}};
          slice_mismatch[1][s] <= check_b[1] && b_rdata[m][s*SLICE +: SLICE] != {SLICE{expected}};
        end
      end
    end

    assign mismatch[m] = |slice_mismatch;
  end

  // Sticky fail bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
