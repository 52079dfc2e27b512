// -----------------------------------------------------------------------------
// ties_tb.sv : exact score tie frames through the chip pins
// -----------------------------------------------------------------------------
module ties_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real CLK_PHASE     = 0.7;
  localparam real PCLK_PHASE    = 2.3;
  localparam real PCLK_HALF     = 5.0;
  localparam real SCK_HALF      = 25.0;
  localparam real SCK_LEAD      = 30.0;
  localparam real MOSI_HOLD     = 5.0;
  localparam real RESET_NS      = 200.0;
  localparam real START_TO_WORD = 200.0;
  localparam real SPI_US        = 15.0;

  localparam string CASE_PREFIX = "tests/cases/ties";

  localparam int MAX_FRAMES    = 16;
  localparam int MAX_IN_WORDS  = 16384;
  localparam int MAX_OUT_WORDS = 4096;
  localparam int PRINT_LIMIT   = 40;
  localparam int QUIET_SLOTS   = 64;
  localparam int FLUSH_SLOTS   = 34;

  localparam logic [16:0] SENTINEL = 17'h1_0000;

  // registers
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_WIDTH       = 7'h03;
  localparam logic [6:0] ADDR_HEIGHT      = 7'h04;
  localparam logic [6:0] ADDR_OFFSET      = 7'h05;
  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h07;

  localparam logic [11:0] ID_DEVICE_REVISION = 12'hB52;
  localparam logic [15:0] CONTROL_START      = 16'h0001;
  localparam logic [15:0] STATUS_RUNNING     = 16'h0001;
  localparam logic [15:0] STATUS_FRAME_BITS  = 16'h000F;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        sck       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        spi_miso;
  logic        pix_valid = 1'b0;
  logic [15:0] pix_data  = 16'h0000;
  logic        dclk;
  logic        dep_valid;
  logic [15:0] dep_data;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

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
  // Run state
  // ---------------------------------------------------------------------------
  string test_name   = "ties";
  real   clk_period  = 8.51;
  real   watchdog_us = 1000.0;
  int    errors      = 0;
  int    slot        = 8;
  bit    monitor_on  = 1'b0;

  // case
  int frame_count = 0;
  int frame_width    [MAX_FRAMES];
  int frame_height   [MAX_FRAMES];
  int frame_offset   [MAX_FRAMES];
  int frame_in_base  [MAX_FRAMES];
  int frame_out_base [MAX_FRAMES];
  int in_total  = 0;
  int out_total = 0;

  logic [16:0] scratch     [MAX_IN_WORDS];
  logic [15:0] pixel_word  [MAX_IN_WORDS];
  logic [15:0] expect_word [MAX_OUT_WORDS];

  // depth bus
  int open_frame  = -1;
  int word_limit  = 0;
  int next_word   = 0;
  int words_taken = 0;
  int mismatches  = 0;
  int extra_words = 0;

  // pixel bus
  real         last_row_start = -1.0e9;
  real         start_edge     = 0.0;
  logic [15:0] idle_word      = 16'hA5C3;

  // SPI host
  real bit_23_edge = 0.0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    #(CLK_PHASE);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  // Every file must hold exactly the words that the frame list implies.
  task automatic read_hex(input string path, input int words);
    for (int i = 0; i < MAX_IN_WORDS; i++)
      scratch[i] = SENTINEL;
    $readmemh(path, scratch);
    for (int i = 0; i < words; i++)
      if (scratch[i][16]) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, words));
        return;
      end
    if (!scratch[words][16])
      fail($sformatf("%s holds more than the expected %0d words", path, words));
  endtask

  task automatic load_case();
    int errors_before;
    errors_before = errors;
    scratch[0] = SENTINEL;
    $readmemh({CASE_PREFIX, ".cfg.hex"}, scratch, 0, 0);
    frame_count = scratch[0][16] ? 0 : int'(scratch[0][15:0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail($sformatf("%s.cfg.hex gives %0d frames", CASE_PREFIX, frame_count));
      frame_count = 0;
      return;
    end
    read_hex({CASE_PREFIX, ".cfg.hex"}, 1 + 3 * frame_count);

    for (int f = 0; f < frame_count; f++) begin
      frame_width[f]    = int'(scratch[1 + 3 * f][15:0]);
      frame_height[f]   = int'(scratch[2 + 3 * f][15:0]);
      frame_offset[f]   = int'(scratch[3 + 3 * f][15:0]);
      frame_in_base[f]  = in_total;
      frame_out_base[f] = out_total;
      in_total  += 5 * frame_width[f] * frame_height[f];
      out_total += 2 * frame_width[f] * (frame_height[f] - 2);
    end
    if (in_total > MAX_IN_WORDS - 1 || out_total > MAX_OUT_WORDS) begin
      fail($sformatf("case too large: %0d pixel words, %0d depth words", in_total, out_total));
      frame_count = 0;
      return;
    end

    read_hex({CASE_PREFIX, ".in.hex"}, in_total);
    for (int i = 0; i < in_total; i++)
      pixel_word[i] = scratch[i][15:0];

    read_hex({CASE_PREFIX, ".out.hex"}, out_total);
    for (int i = 0; i < out_total; i++)
      expect_word[i] = scratch[i][15:0];

    if (errors != errors_before) begin
      frame_count = 0;
      return;
    end

    note($sformatf("loaded ties: %0d frames, %0d pixel words, %0d depth words", frame_count,
                   in_total, out_total));
  endtask

  // ---------------------------------------------------------------------------
  // Depth bus monitor
  // ---------------------------------------------------------------------------
  // Words are compared in order. A word beyond the open frame's last one is
  // counted as extra and not taken from the next frame's words.
  function automatic void take_word(input logic [15:0] data);
    int local_index;
    int width;
    string kind;

    if (open_frame < 0 || next_word >= word_limit) begin
      extra_words++;
      fail($sformatf("frame %0d: depth word 0x%04h after the frame's last expected word",
                     open_frame, data));
      return;
    end

    local_index = next_word - frame_out_base[open_frame];
    width = frame_width[open_frame];
    kind = "disparity";
    if (local_index[0])
      kind = "confidence";
    if (data !== expect_word[next_word]) begin
      mismatches++;
      fail($sformatf("frame %0d output row %0d column %0d %s word: expected 0x%04h, seen 0x%04h",
                     open_frame, 1 + local_index / (2 * width), (local_index / 2) % width, kind,
                     expect_word[next_word], data));
    end
    next_word++;
    words_taken++;
  endfunction

  // dep_data is stable at the falling dclk edge, half a cycle after its launch.
  always @(negedge dclk) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (dep_valid === 1'b1)
        take_word(dep_data);
      else if (dep_valid !== 1'b0 || dep_data !== 16'h0000)
        fail($sformatf("depth bus idle with dep_valid %b dep_data 0x%04h", dep_valid, dep_data));
    end
  end

  // ---------------------------------------------------------------------------
  // SPI host (mode 0)
  // ---------------------------------------------------------------------------
  // spi_mosi changes 5 ns after each rising sck edge, and spi_cs_n rises one
  // sck period after the last rising edge.
  task automatic spi_frame(input logic [31:0] mosi_bits, input int bit_count,
                           output logic [31:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[31];
    #(SCK_LEAD);

    for (int i = 0; i < bit_count; i++) begin
      miso_bits = {miso_bits[30:0], spi_miso};
      sck = 1'b1;
      if (i == 23)
        bit_23_edge = $realtime;
      #(MOSI_HOLD);
      spi_mosi = i + 1 < bit_count ? mosi_bits[30 - i] : 1'b0;
      #(SCK_HALF - MOSI_HOLD);
      sck = 1'b0;
      #(SCK_HALF);
    end

    spi_cs_n = 1'b1;
    #(2.0 * SCK_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] unused;
    spi_frame({1'b0, address, data, 8'h00}, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] bits;
    spi_frame({1'b1, address, 24'h000000}, 32, bits);
    data = bits[15:0];
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected,
                                input logic [15:0] mask, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, value, expected, mask));
  endtask

  task automatic read_lanes();
    logic [15:0] id;
    int lanes;
    spi_read(ADDR_ID, id);
    lanes = int'(id[3:0]);
    if (id[15:4] !== ID_DEVICE_REVISION || (lanes != 2 && lanes != 4)) begin
      fail($sformatf("ID reads 0x%04h, expected 0x%03h2 or 0x%03h4", id, ID_DEVICE_REVISION,
                     ID_DEVICE_REVISION));
      lanes = 2;
    end
    slot = 32 / lanes;
    note($sformatf("ID 0x%04h: %0d lanes, %0d core cycles per pixel", id, lanes, slot));
  endtask

  // ---------------------------------------------------------------------------
  // Pixel source
  // ---------------------------------------------------------------------------
  // Words are driven at the falling pclk edge. A row starts at the first
  // rising edge at least 32/LANES x W core cycles after the previous row's
  // start, and row 0 no earlier than 200 ns after bit 23 of the START.
  function automatic void drive_idle();
    pix_valid = 1'b0;
    idle_word = {idle_word[14:0], idle_word[15] ^ idle_word[13] ^ idle_word[12] ^ idle_word[10]};
    pix_data = idle_word;
  endfunction

  task automatic send_row(input int f, input int row);
    int base;
    real earliest;

    base = frame_in_base[f] + 5 * frame_width[f] * row;
    earliest = last_row_start + slot * frame_width[f] * clk_period;
    if (row == 0 && earliest < start_edge + START_TO_WORD)
      earliest = start_edge + START_TO_WORD;

    @(negedge pclk);
    while ($realtime + PCLK_HALF < earliest - 0.001)
      @(negedge pclk);
    last_row_start = $realtime + PCLK_HALF;

    for (int i = 0; i < 5 * frame_width[f]; i++) begin
      pix_valid = 1'b1;
      pix_data = pixel_word[base + i];
      @(negedge pclk);
    end
    drive_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  // The last word is due within one row and the flush after the last row, so
  // the wait allows four rows and 200 slots.
  task automatic run_frame(input int f);
    real deadline;
    int received;
    int mismatches_before;

    open_frame = f;
    mismatches_before = mismatches;
    word_limit = frame_out_base[f] + 2 * frame_width[f] * (frame_height[f] - 2);

    spi_write(ADDR_WIDTH, 16'(frame_width[f]));
    spi_write(ADDR_HEIGHT, 16'(frame_height[f]));
    spi_write(ADDR_OFFSET, 16'(frame_offset[f]));
    spi_write(ADDR_CONTROL, CONTROL_START);
    start_edge = bit_23_edge;
    check_register(ADDR_STATUS, STATUS_RUNNING, STATUS_FRAME_BITS,
                   $sformatf("frame %0d after its START", f));

    for (int row = 0; row < frame_height[f]; row++)
      send_row(f, row);

    deadline = $realtime + (4 * frame_width[f] + 200) * slot * clk_period;
    while (next_word < word_limit && $realtime < deadline)
      #100.0;
    #(QUIET_SLOTS * slot * clk_period);

    received = next_word - frame_out_base[f];
    if (next_word < word_limit)
      fail($sformatf("frame %0d: %0d of %0d depth words", f, received,
                     word_limit - frame_out_base[f]));
    else
      note($sformatf("frame %0d: %0d pairs (%0d x %0d), %0d words mismatched", f, received / 2,
                     frame_height[f] - 2, frame_width[f], mismatches - mismatches_before));
    check_register(ADDR_STATUS, 16'h0000, STATUS_FRAME_BITS, $sformatf("frame %0d done", f));
    check_register(ADDR_FRAME_COUNT, 16'(f + 1), 16'hFFFF, $sformatf("frame %0d done", f));

    // the next frame is compared from its own first word
    next_word = word_limit;
  endtask

  // ---------------------------------------------------------------------------
  // Power-on reset
  // ---------------------------------------------------------------------------
  // In a two-state simulation from random values a reset net that starts low
  // gives no edge. The first pulse, with sck running inside an SPI frame,
  // brings every domain to a known state, and the second pulse reaches every
  // reset with an edge.
  task automatic power_on_reset();
    #1.0;
    rst_n = 1'b0;
    #(SCK_LEAD);
    spi_cs_n = 1'b0;
    repeat (8) begin
      #(SCK_HALF);
      sck = 1'b1;
      #(SCK_HALF);
      sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    #(20.0 * clk_period);

    rst_n = 1'b0;
    #10.0;
    monitor_on = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    #(10.0 * clk_period);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.51;
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));

    power_on_reset();
    read_lanes();

    if (test_name != "ties")
      fail($sformatf("unknown test %s, this bench runs ties only", test_name));
    else
      load_case();

    // twice the run
    watchdog_us = $realtime / 1000.0;
    for (int f = 0; f < frame_count; f++)
      watchdog_us += 2.0 * (SPI_US + real'(((frame_height[f] + 1) * frame_width[f] + FLUSH_SLOTS
                                            + QUIET_SLOTS) * slot) * clk_period / 1000.0);

    for (int f = 0; f < frame_count; f++)
      run_frame(f);

    note($sformatf("%0d depth words compared, %0d mismatched, %0d extra", words_taken, mismatches,
                   extra_words));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
