// -----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shifted through all 16 scan chains
// -----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int  CHAINS      = 16;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  EXTRA       = 256;
  localparam real SHIFT_HALF  = 25.0;
  localparam real INPUT_DELAY = 5.0;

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

  // ---------------------------------------------------------------------------
  // Chain lengths and patterns
  // ---------------------------------------------------------------------------
  int          lengths [CHAINS];
  logic [31:0] length_words [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + EXTRA];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          cycles;

  // One 32-bit LFSR a chain, each from its own seed
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    string       path;
    logic [31:0] state;
    int          longest;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    $readmemh(path, length_words);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = length_words[i];
      if (length_words[i] === 'x || lengths[i] < 1 || lengths[i] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", i, path);
        $finish;
      end
      if (lengths[i] > longest)
        longest = lengths[i];
    end
    cycles = longest + EXTRA;

    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (i + 1));
      for (int k = 0; k < cycles; k++) begin
        state = lfsr_next(state);
        pattern[i][k] = state[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // pix_data changes 5 ns after each rising clk edge, as a tester drives it,
  // and dep_data is sampled 1 ns before the next one. The bit applied before
  // edge k is therefore seen before edge k + length.
  initial begin
    int failed;

    #0.5;
    clk       = 1'b1;
    pclk      = 1'b0;
    sck       = 1'b0;
    rst_n     = 1'b1;
    spi_mosi  = 1'b0;
    pix_valid = 1'b0;
    pix_data  = 16'h0000;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    // spi_cs_n clears the SPI bit counter and shift register in test mode
    // too, so it is held low for those flops to shift.
    spi_cs_n  = 1'b0;
    #(INPUT_DELAY);

    for (int k = 0; k <= cycles; k++) begin
      for (int i = 0; i < CHAINS; i++)
        pix_data[i] = k < cycles ? pattern[i][k] : 1'b0;
      #(SHIFT_HALF - INPUT_DELAY);
      clk = 1'b0;
      #(SHIFT_HALF - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= lengths[i]) begin
          compared[i]++;
          if (dep_data[i] !== pattern[i][k - lengths[i]]) begin
            if (mismatches[i] == 0)
              first_mismatch[i] = k;
            mismatches[i]++;
          end
        end
      end
      #(1.0);
      clk = 1'b1;
      #(INPUT_DELAY);
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0)
        $display("scan_shift: chain %2d, length %4d, %4d bits compared, no mismatch",
                 i, lengths[i], compared[i]);
      else
        $display("scan_shift: chain %2d, length %4d, %4d bits compared, %4d mismatches, first after %0d shifts",
                 i, lengths[i], compared[i], mismatches[i], first_mismatch[i]);
      if (mismatches[i] != 0 || compared[i] == 0)
        failed++;
    end
    $display("scan_shift: %0d shift cycles at %0.1f MHz", cycles, 1000.0 / (2.0 * SHIFT_HALF));
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
