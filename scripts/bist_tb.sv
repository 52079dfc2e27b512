// -----------------------------------------------------------------------------
// bist_tb.sv : memory BIST over SPI on a netlist
// -----------------------------------------------------------------------------
module bist_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam real PCLK_HALF   = 5.0;
  localparam real RESET_NS    = 200.0;
  localparam real LIMIT_NS    = 100000.0;
  localparam real POLL_NS     = 2000.0;

  localparam logic [6:0]  ADDRESS_CONTROL   = 7'h01;
  localparam logic [6:0]  ADDRESS_STATUS    = 7'h02;
  localparam logic [6:0]  ADDRESS_BIST_FAIL = 7'h06;
  localparam logic [15:0] BIST_START        = 16'h0004;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        pclk;
  logic        sck;
  logic        rst_n;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        test_mode;
  logic        scan_en;
  wire         spi_miso;
  wire         dclk;
  wire         dep_valid;
  wire  [15:0] dep_data;

  baghlan_chip dut (
    .pclk      (pclk),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .dclk      (dclk),
    .dep_valid (dep_valid),
    .dep_data  (dep_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .sck       (sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  `include "spi_host.svh"

  // ---------------------------------------------------------------------------
  // Pins and clocks
  // ---------------------------------------------------------------------------
  // spi_cs_n rises from unknown at 0.5 ns, which clears the SPI bit counter
  initial begin
    #0.5;
    clk       = 1'b0;
    pclk      = 1'b0;
    sck       = 1'b0;
    rst_n     = 1'b1;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    pix_valid = 1'b0;
    pix_data  = 16'h0000;
    test_mode = 1'b0;
    scan_en   = 1'b0;
  end

  // The clk period of the speed grade (scripts/bist_netlist --period)
  real clk_half;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      $fatal(1, "bist: no +period_ns");
    clk_half = period / 2.0;
    $display("bist: clk period %.3f ns", period);
    #0.7;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #2.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [15:0] status;
    logic [15:0] fail_bits;
    real         started;
    int          polls;

    #(50.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(100.0);

    spi_read(ADDRESS_STATUS, status);
    $display("bist: STATUS after reset 0x%04h", status);

    spi_write(ADDRESS_CONTROL, BIST_START);
    started = $realtime;
    status = 16'h0010;
    polls = 0;
    while (status[4] !== 1'b0 && $realtime < started + LIMIT_NS) begin
      #(POLL_NS);
      spi_read(ADDRESS_STATUS, status);
      polls++;
    end
    spi_read(ADDRESS_BIST_FAIL, fail_bits);

    $display("bist: %0d polls, BIST_BUSY low %0.1f us after BIST_START",
             polls, ($realtime - started) / 1000.0);
    $display("bist: STATUS 0x%04h BIST_BUSY %b BIST_DONE %b BIST_FAIL %b",
             status, status[4], status[5], status[6]);
    $display("bist: BIST_FAIL register 0x%04h", fail_bits);
    if (status[4] !== 1'b0)
      $display("BIST FAIL busy after %0.1f us", LIMIT_NS / 1000.0);
    else if (status[5] !== 1'b1 || status[6] !== 1'b0 || fail_bits !== 16'h0000)
      $display("BIST FAIL STATUS 0x%04h BIST_FAIL 0x%04h", status, fail_bits);
    else
      $display("BIST PASS");
    $finish;
  end

endmodule
