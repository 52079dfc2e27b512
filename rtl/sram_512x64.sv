// -----------------------------------------------------------------------------
// sram_512x64.sv : single-port 512x64 SRAM with read register
// -----------------------------------------------------------------------------
module sram_512x64 #(
  parameter bit CLEAR_UNREAD = 1'b0
) (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] dout;

  // Read data goes straight into a register at the macro's pins, because the
  // access leaves about 1 ns of the period for wire and setup.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register
  // With CLEAR_UNREAD the register loads zero in cycles after no read, so a
  // bank's read data can be ORed with its neighbours' without a select.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= bist_en ? (bist_men && bist_ren) : (men && ren);
  end

  always_ff @(posedge clk) begin
    rdata <= (CLEAR_UNREAD && !read_done) ? '0 : dout;
  end

endmodule
