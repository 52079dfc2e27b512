// -----------------------------------------------------------------------------
// four_state_tb.sv : control outputs known after reset
// -----------------------------------------------------------------------------
module four_state_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam real CLK_HALF   = 4.255;
  localparam real PCLK_HALF  = 5.0;
  localparam real POWER_UP   = 50.0;
  localparam real RESET_NS   = 200.0;
  localparam real RUN_NS     = 6000.0;
  localparam real SAMPLE_NS  = 1.0;
  localparam int  OUTPUTS    = 4;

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
  // Every pin stays unknown until 0.5 ns, so that spi_cs_n rises once, as the
  // asynchronous clear of the SPI bit counter needs in simulation.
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

  initial begin
    #0.7;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #2.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  string names [OUTPUTS] = '{"dep_valid", "dclk", "spi_miso", "dep_data[15]"};
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    samples = 0;
  int    dclk_edges = 0;
  int    data_unknown = 0;
  bit    monitor_on = 1'b0;

  always @(posedge dclk) begin
    if (monitor_on)
      dclk_edges++;
  end

  initial begin
    logic [OUTPUTS-1:0] level;
    wait (monitor_on);
    while (monitor_on) begin
      level = {dep_data[15], spi_miso, dclk, dep_valid};
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(level[i])) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
      if ($isunknown(dep_data))
        data_unknown++;
      samples++;
      #(SAMPLE_NS);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [15:0] identification;
    logic [15:0] status;
    real         released;
    int          misses;

    #(POWER_UP);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    released = $realtime;
    monitor_on = 1'b1;

    // SPI reads drive spi_miso through a whole frame
    #(500.0);
    spi_read(7'h00, identification);
    spi_read(7'h02, status);
    #(RUN_NS - ($realtime - released));
    monitor_on = 1'b0;
    #(SAMPLE_NS);

    misses = 0;
    $display("four_state: %0d samples every %0.1f ns from rst_n rising at %0.1f ns to %0.1f ns",
             samples, SAMPLE_NS, released, $realtime);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        misses++;
        $display("four_state: miss: %s unknown in %0d samples, first at %0.2f ns",
                 names[i], unknown[i], first_unknown[i]);
      end
      else begin
        $display("four_state: %s known in every sample", names[i]);
      end
    end
    $display("four_state: dep_data unknown in %0d samples (data bits, not judged)", data_unknown);
    $display("four_state: dclk rising edges %0d", dclk_edges);
    $display("four_state: ID 0x%04h, STATUS 0x%04h", identification, status);
    if (dclk_edges == 0) begin
      misses++;
      $display("four_state: miss: dclk does not toggle after reset");
    end
    if (identification[15:8] !== 8'hB5) begin
      misses++;
      $display("four_state: miss: ID reads 0x%04h, expected 0xB5 in bits 15:8", identification);
    end
    if (misses == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL %0d", misses);
    $finish;
  end

endmodule
