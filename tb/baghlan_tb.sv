// -----------------------------------------------------------------------------
// baghlan_tb.sv : self-checking testbench of the chip
// -----------------------------------------------------------------------------
module baghlan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real CLK_PHASE      = 0.7;
  localparam real PCLK_PHASE     = 2.3;
  localparam real PCLK_HALF      = 5.0;
  localparam real SCK_HALF       = 25.0;
  localparam real SCK_LEAD       = 30.0;
  localparam real MOSI_HOLD      = 5.0;
  localparam real RESET_NS       = 200.0;
  localparam real SHORT_RESET_NS = 30.0;
  localparam real START_TO_WORD  = 200.0;
  localparam real BIST_LIMIT_NS  = 100000.0;
  localparam real SLOW_CLK_NS    = 40.0;

  localparam int START_ATTEMPTS = 40;

  // Every case is read from the cases folder that the bench's data entry names.
  localparam string CASE_FOLDER = "tests/cases/";

  localparam int MAX_FRAMES    = 16;
  localparam int MAX_IN_WORDS  = 65536;
  localparam int MAX_OUT_WORDS = 16384;
  localparam int MAX_ROWS      = 128;
  localparam int PRINT_LIMIT   = 16;
  localparam int FLUSH_SLOTS   = 34;
  localparam int PERFECT_TRUTH = 5;

  // frame end with the next frame paused
  localparam int END_SLOTS        = 16;
  localparam int END_CYCLES       = 256;
  localparam int FILL_PAIR_CYCLES = 4;

  // confidence threshold
  localparam int  WRITE_EDGES      = 3;
  localparam real EDGE_MARGIN      = 0.5;
  localparam int  MAX_CONF_CHANGES = 256;
  localparam int  MAX_PLACED       = 128;
  localparam int  SWEEP_LEADS      = 16;
  localparam int  PHASE_ATTEMPTS   = 5;

  localparam logic [16:0] SENTINEL = 17'h1_0000;

  // register map
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_WIDTH       = 7'h03;
  localparam logic [6:0] ADDR_HEIGHT      = 7'h04;
  localparam logic [6:0] ADDR_OFFSET      = 7'h05;
  localparam logic [6:0] ADDR_BIST_FAIL   = 7'h06;
  localparam logic [6:0] ADDR_FRAME_COUNT = 7'h07;
  localparam logic [6:0] ADDR_CONF_MIN    = 7'h08;
  localparam logic [6:0] ADDR_UNMAPPED    = 7'h09;

  localparam logic [11:0] ID_DEVICE_REVISION = 12'hB52;

  localparam logic [15:0] CONTROL_START      = 16'h0001;
  localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_BIST_START = 16'h0004;

  localparam logic [15:0] STATUS_RUNNING    = 16'h0001;
  localparam logic [15:0] STATUS_ARMED      = 16'h0002;
  localparam logic [15:0] STATUS_OVERFLOW   = 16'h0004;
  localparam logic [15:0] STATUS_IGNORED    = 16'h0008;
  localparam logic [15:0] STATUS_BIST_BUSY  = 16'h0010;
  localparam logic [15:0] STATUS_BIST_DONE  = 16'h0020;
  localparam logic [15:0] STATUS_BIST_FAIL  = 16'h0040;
  localparam logic [15:0] STATUS_SOFT_BUSY  = 16'h0080;
  localparam logic [15:0] STATUS_FRAME_BITS = 16'h000F;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------
  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        sck       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        spi_cs_n  = 1'b0;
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
  string test_name   = "";
  real   clk_period  = 8.51;
  real   watchdog_us = 1000.0;
  int    errors      = 0;
  int    lanes       = 4;
  int    slot        = 8;
  bit    pclk_run    = 1'b1;
  bit    monitor_on  = 1'b0;

  // frame table, filled from the case files
  int frame_count = 0;
  int frame_width        [MAX_FRAMES];
  int frame_height       [MAX_FRAMES];
  int frame_offset       [MAX_FRAMES];
  int frame_in_base      [MAX_FRAMES];
  int frame_out_base     [MAX_FRAMES];
  int frame_out_words    [MAX_FRAMES];
  int frame_first_row    [MAX_FRAMES];
  bit frame_damaged      [MAX_FRAMES];
  bit frame_start_issued [MAX_FRAMES];
  real frame_start_time  [MAX_FRAMES];
  int in_total  = 0;
  int out_total = 0;

  logic [16:0] scratch     [MAX_IN_WORDS];
  logic [15:0] pixel_word  [MAX_IN_WORDS];
  logic [15:0] expect_word [MAX_OUT_WORDS];

  // depth bus record, indexed by the position in the expected stream
  logic [15:0] seen_word [MAX_OUT_WORDS];
  real         seen_time [MAX_OUT_WORDS];
  int expect_index   = 0;
  int words_received = 0;
  int mismatches     = 0;

  // pixel source record
  real row_start [MAX_ROWS];
  int  row_frame [MAX_ROWS];
  int  rows_sent      = 0;
  int  sending_frame  = -1;
  int  sending_row    = -1;
  real bus_free_time  = -1.0;
  bit  stop_stream    = 1'b0;
  logic [15:0] idle_word = 16'hA5C3;

  // SPI host record
  real last_sck_edge = 0.0;
  int  spi_frames    = 0;
  int  spi_hold_bit  = -1;
  bit  spi_hold      = 1'b0;
  bit  spi_holding   = 1'b0;

  // forwarded clock record
  int dclk_edges = 0;

  // clk edges counted at the pin, and the edge of the last rising dclk edge
  int  clk_edges      = 0;
  real clk_edge_time  = 0.0;
  int  dclk_rise_edge = 0;

  // CONF_MIN changes, each taken at a clk edge from change_first to change_last
  int          conf_changes = 0;
  int          change_first [MAX_CONF_CHANGES];
  int          change_last  [MAX_CONF_CHANGES];
  logic [15:0] change_value [MAX_CONF_CHANGES];

  // launch edge and emission window of each pair, and its word under the rule
  int          launch_edge [MAX_OUT_WORDS];
  int          emit_first  [MAX_OUT_WORDS];
  int          emit_last   [MAX_OUT_WORDS];
  bit          word_either [MAX_OUT_WORDS];
  logic [15:0] ruled_word  [MAX_OUT_WORDS];
  bit          pair_direct [MAX_OUT_WORDS];
  int either_pairs = 0;

  // pairs that can carry the valid bit, those of them and all pairs launched
  // directly behind the pair before them (with no idle bus cycle)
  int valid_pairs  = 0;
  int valid_direct = 0;
  int direct_pairs = 0;

  // pairs in bus order
  int bus_pairs      = 0;
  int bus_launch [8];
  int previous_index = -1;
  int previous_first = 0;
  int previous_last  = 0;

  // writes placed against pairs in run conf_live
  int placed_count = 0;
  int placed_change [MAX_PLACED];
  int placed_target [MAX_PLACED];
  int placed_lead   [MAX_PLACED];
  logic [15:0] frame_conf_min [MAX_FRAMES];

  // BIST observer record, judged when the observed bench runs with +observe
  localparam int BIST_PORTS = 14;

  bit observe          = 1'b0;
  bit bist_watch       = 1'b0;
  bit bist_clock_open  = 1'b0;
  int bist_ports_found = 0;
  int bist_ports_done  = 0;
  int bist_gates_found = 0;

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
    forever begin
      #(PCLK_HALF);
      pclk = pclk_run ? ~pclk : 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int cycles(input real span_ns);
    return int'(span_ns / clk_period);
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    $display("[%0.1f ns] ERROR watchdog expired after %0.0f us in test %s", $realtime,
             watchdog_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic read_hex(input string path, input int words);
    for (int i = 0; i < MAX_IN_WORDS; i++)
      scratch[i] = SENTINEL;
    $readmemh(path, scratch);
    for (int i = 0; i < words; i++) begin
      if (scratch[i][16]) begin
        fail($sformatf("%s holds %0d words, expected %0d", path, i, words));
        return;
      end
    end
    if (!scratch[words][16])
      fail($sformatf("%s holds more than the expected %0d words", path, words));
  endtask

  task automatic load_case(input string name);
    string prefix;
    int frames;
    int first;
    int in_words;
    int out_words;

    prefix = {CASE_FOLDER, name};
    first = frame_count;
    for (int i = 0; i < 4; i++)
      scratch[i] = SENTINEL;
    $readmemh({prefix, ".cfg.hex"}, scratch);
    frames = int'(scratch[0][15:0]);
    if (frames < 1 || frame_count + frames > MAX_FRAMES) begin
      fail($sformatf("%s.cfg.hex gives %0d frames", prefix, frames));
      return;
    end
    read_hex({prefix, ".cfg.hex"}, 1 + 3 * frames);

    in_words = 0;
    out_words = 0;
    for (int f = 0; f < frames; f++) begin
      frame_width[first + f]        = int'(scratch[1 + 3 * f][15:0]);
      frame_height[first + f]       = int'(scratch[2 + 3 * f][15:0]);
      frame_offset[first + f]       = int'(scratch[3 + 3 * f][15:0]);
      frame_in_base[first + f]      = in_total + in_words;
      frame_out_base[first + f]     = out_total + out_words;
      frame_out_words[first + f]    = 2 * frame_width[first + f] * (frame_height[first + f] - 2);
      frame_first_row[first + f]    = -1;
      frame_damaged[first + f]      = 1'b0;
      frame_start_issued[first + f] = 1'b0;
      frame_start_time[first + f]   = 0.0;
      in_words  += 5 * frame_width[first + f] * frame_height[first + f];
      out_words += frame_out_words[first + f];
    end

    read_hex({prefix, ".in.hex"}, in_words);
    for (int i = 0; i < in_words; i++)
      pixel_word[in_total + i] = scratch[i][15:0];

    read_hex({prefix, ".out.hex"}, out_words);
    for (int i = 0; i < out_words; i++)
      expect_word[out_total + i] = scratch[i][15:0];

    frame_count += frames;
    in_total += in_words;
    out_total += out_words;
    note($sformatf("loaded %s: %0d frame(s), %0d pixel words, %0d depth words", name, frames,
                   in_words, out_words));
  endtask

  // The first rows of a one-frame case, as a frame of their own. Every output
  // row depends only on its three input rows, so the first output rows of the
  // case are the expected words of the shorter frame.
  task automatic load_rows(input string name, input int rows);
    int f;
    load_case(name);
    f = frame_count - 1;
    frame_height[f] = rows;
    frame_out_words[f] = 2 * frame_width[f] * (rows - 2);
    in_total = frame_in_base[f] + 5 * frame_width[f] * rows;
    out_total = frame_out_base[f] + frame_out_words[f];
  endtask

  // ---------------------------------------------------------------------------
  // Depth bus monitor
  // ---------------------------------------------------------------------------
  function automatic int frame_at(input int index);
    for (int f = 0; f < frame_count; f++)
      if (index < frame_out_base[f] + frame_out_words[f])
        return f;
    return frame_count;
  endfunction

  function automatic string word_place(input int index);
    int f;
    int local_index;
    int width;
    f = frame_at(index);
    local_index = index - frame_out_base[f];
    width = frame_width[f];
    return $sformatf("frame %0d output row %0d column %0d %s word", f,
                     1 + local_index / (2 * width), (local_index / 2) % width,
                     local_index[0] ? "confidence" : "disparity");
  endfunction

  function automatic void take_word(input logic [15:0] data);
    int f;
    words_received++;
    if (expect_index >= out_total) begin
      fail($sformatf("unexpected depth word 0x%04h after all %0d expected words", data, out_total));
      return;
    end
    f = frame_at(expect_index);
    seen_word[expect_index] = data;
    seen_time[expect_index] = $realtime;
    rule_word(expect_index);
    check_valid_pair(expect_index, data);
    if (!frame_damaged[f] && !word_matches(expect_index, data)) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT)
        fail($sformatf("%s: expected 0x%04h, seen 0x%04h%s", word_place(expect_index),
                       ruled_word[expect_index], data, rule_text(expect_index)));
      else
        errors++;
    end
    expect_index++;
  endfunction

  // A pair that can carry the valid bit (release 1.1's word has it, or the bus
  // shows it) is emitted into an empty depth FIFO at both LANES settings
  // (Baghlan-STM specification, section 2.5), so an idle bus cycle must come
  // before its disparity word. The serializer starts a pair as soon as the
  // FIFO holds one, so a pair that waited behind another is launched directly
  // after that pair's confidence word.
  function automatic void check_valid_pair(input int index, input logic [15:0] data);
    if (index[0])
      return;
    if (!(data[15] === 1'b1 || (!frame_damaged[frame_at(index)] && expect_word[index][15])))
      return;
    valid_pairs++;
    if (pair_direct[index]) begin
      valid_direct++;
      fail($sformatf("%s 0x%04h: a pair that can carry the valid bit launched directly behind %s",
                     word_place(index), data, "the pair before it, so it waited in the depth FIFO"));
    end
  endfunction

  // A falling rst_n also stops dclk, and the bus is not judged at that edge.
  always @(negedge dclk) begin
    if (monitor_on && rst_n === 1'b1) begin
      if (dep_valid === 1'b1)
        take_word(dep_data);
      else if (dep_valid !== 1'b0 || dep_data !== 16'h0000)
        fail($sformatf("depth bus idle with dep_valid %b dep_data 0x%04h", dep_valid, dep_data));
    end
  end

  always @(posedge dclk) begin
    dclk_edges++;
    dclk_rise_edge = clk_edge_time == $realtime ? clk_edges : clk_edges + 1;
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Confidence threshold
  // ---------------------------------------------------------------------------
  // A pair's valid bit is decided at the clk edge P at which it is emitted,
  // with the CONF_MIN held before P. The pins show only the edge R that
  // launches its disparity word, so the bench keeps a window of edges for P.
  // A pair launched after an idle bus slot was emitted into an empty FIFO, at
  // R-3 or R-2. A pair that follows the previous one directly may have waited,
  // so it is emitted after that pair and after the pair eight ahead of it has
  // left the FIFO. The pair of column W-1 follows W-2 by one clk cycle.
  // Border pairs are 0x0000, 0x0000 under every CONF_MIN, so their window
  // changes nothing.
  task automatic add_conf_change(input int first, input int last, input logic [15:0] value);
    if (conf_changes == MAX_CONF_CHANGES) begin
      fail($sformatf("bench: more than %0d CONF_MIN changes", MAX_CONF_CHANGES));
      return;
    end
    change_first[conf_changes] = first;
    change_last[conf_changes]  = last;
    change_value[conf_changes] = value;
    conf_changes++;
  endtask

  // The write is taken at the third clk edge after bit 23. Within EDGE_MARGIN
  // of a clk edge that edge may or may not sample it.
  task automatic record_conf_write(input logic [15:0] value);
    int taken;
    real since;
    since = $realtime - clk_edge_time;
    taken = clk_edges + WRITE_EDGES;
    add_conf_change(since < EDGE_MARGIN ? taken - 1 : taken,
                    clk_period - since < EDGE_MARGIN ? taken + 1 : taken, value);
  endtask

  // rst_n clears CONF_MIN at once and drops a write still on its way
  always @(negedge rst_n) begin
    while (conf_changes > 0 && change_first[conf_changes - 1] > clk_edges)
      conf_changes--;
    if (conf_changes > 0 && change_last[conf_changes - 1] > clk_edges)
      change_last[conf_changes - 1] = clk_edges;
    add_conf_change(clk_edges, clk_edges, 16'h0000);
  end

  function automatic logic [15:0] conf_min_now();
    return conf_changes == 0 ? 16'h0000 : change_value[conf_changes - 1];
  endfunction

  // Valid bits that the pair can carry for CONF_MIN taken after any clk edge
  // from first to last: bit 1 set if 1, bit 0 set if 0
  function automatic logic [1:0] valid_choices(input int first, input int last,
                                               input logic [15:0] confidence);
    logic [1:0] choices;
    choices = 2'b00;
    for (int i = 0; i < conf_changes; i++)
      if (change_first[i] <= last && (i == conf_changes - 1 || change_last[i + 1] > first))
        choices |= confidence >= change_value[i] ? 2'b10 : 2'b01;
    return choices == 2'b00 ? 2'b10 : choices;
  endfunction

  function automatic void rule_word(input int index);
    int launch;
    int first;
    int last;
    int width;
    logic [1:0] choices;

    ruled_word[index] = expect_word[index];
    word_either[index] = 1'b0;
    if (index[0])
      return;

    launch = dclk_rise_edge;
    width = frame_width[frame_at(index)];
    last = launch - 2;
    pair_direct[index] = !(bus_pairs == 0 || launch > bus_launch[(bus_pairs - 1) % 8] + 4);
    if (!pair_direct[index]) begin
      first = launch - 3;
    end
    else begin
      direct_pairs++;
      first = previous_first + 1;
      if (bus_pairs >= 8 && bus_launch[bus_pairs % 8] - 1 > first)
        first = bus_launch[bus_pairs % 8] - 1;
      if (previous_index == index - 2 && ((index - frame_out_base[frame_at(index)]) / 2) % width == width - 1
          && previous_last + 1 < last)
        last = previous_last + 1;
    end
    bus_launch[bus_pairs % 8] = launch;
    bus_pairs++;
    previous_index = index;
    previous_first = first;
    previous_last  = last;
    launch_edge[index] = launch;
    emit_first[index]  = first;
    emit_last[index]   = last;

    if (expect_word[index][15]) begin
      choices = valid_choices(first - 1, last - 1, expect_word[index + 1]);
      ruled_word[index][15] = choices[1];
      word_either[index] = choices == 2'b11;
      if (word_either[index])
        either_pairs++;
    end
  endfunction

  function automatic string rule_text(input int index);
    int pair;
    int first_change;
    string text;
    pair = index & ~1;
    if (!expect_word[pair][15])
      return "";
    text = $sformatf(" (launched at clk edge %0d, emitted at edge %0d to %0d", launch_edge[pair],
                     emit_first[pair], emit_last[pair]);
    first_change = 0;
    for (int i = conf_changes - 1; i >= 0; i--)
      if (change_first[i] < emit_first[pair] - 8) begin
        first_change = i;
        break;
      end
    for (int i = first_change; i < conf_changes && change_first[i] <= emit_last[pair] + 8; i++)
      text = {text, $sformatf(", CONF_MIN 0x%04h taken at edge %0d", change_value[i], change_first[i])};
    return {text, $sformatf(", confidence 0x%04h)", expect_word[pair + 1])};
  endfunction

  function automatic bit word_matches(input int index, input logic [15:0] data);
    return data === ruled_word[index] || (word_either[index] && data === (ruled_word[index] ^ 16'h8000));
  endfunction

  // The rest of an interrupted frame is skipped, so any later word is compared
  // with the next frame's first words.
  task automatic abandon_frame(input int f);
    if (expect_index < frame_out_base[f] + frame_out_words[f])
      note($sformatf("frame %0d abandoned after %0d of %0d depth words", f,
                     expect_index - frame_out_base[f], frame_out_words[f]));
    expect_index = frame_out_base[f] + frame_out_words[f];
  endtask

  // The last word is due one row and the flush after the last row is sent.
  task automatic wait_frame_words(input int f);
    int target;
    real timeout_us;
    real deadline;
    target = frame_out_base[f] + frame_out_words[f];
    timeout_us = real'((4 * frame_width[f] + 200) * slot) * clk_period / 1000.0;
    deadline = $realtime + timeout_us * 1000.0;
    while (expect_index < target && $realtime < deadline)
      #100.0;
    if (expect_index < target)
      fail($sformatf("frame %0d: %0d of %0d depth words after %0.0f us", f,
                     expect_index - frame_out_base[f], frame_out_words[f], timeout_us));
    else
      note($sformatf("frame %0d: %0d depth words received", f, frame_out_words[f]));
  endtask

  task automatic check_quiet(input int slots);
    int previous_count;
    previous_count = words_received;
    #(slots * slot * clk_period);
    if (words_received != previous_count)
      fail($sformatf("%0d depth words after the last expected one", words_received - previous_count));
  endtask

  // ---------------------------------------------------------------------------
  // SPI host (mode 0)
  // ---------------------------------------------------------------------------
  // spi_mosi changes 5 ns after each rising sck edge, which gives 45 ns of
  // setup where a change at the falling edge would give only 25 ns.
  // release_mode 0 raises spi_cs_n 50 ns after the last rising sck edge, 1 in
  // the same time step as that edge, 2 release_ns after it. The low phase
  // before bit 12 is stretched by 0 to 6.6 ns from frame to frame, so that
  // the sck edges meet clk at changing phases across the read turnaround.
  // While spi_hold is set, sck stays low before the rising edge of bit
  // spi_hold_bit.
  task automatic spi_frame(input logic [31:0] mosi_bits, input int bit_count,
                           input int release_mode, input real release_ns,
                           output logic [31:0] miso_bits);
    bit read;
    read = mosi_bits[31];
    miso_bits = '0;
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[31];
    #(SCK_LEAD);

    for (int i = 0; i < bit_count; i++) begin
      if (i == spi_hold_bit) begin
        spi_holding = 1'b1;
        wait (!spi_hold);
        spi_holding = 1'b0;
      end
      miso_bits = {miso_bits[30:0], spi_miso};
      sck = 1'b1;
      last_sck_edge = $realtime;
      if (i == 23 && !read && mosi_bits[30:24] == ADDR_CONF_MIN && rst_n === 1'b1)
        record_conf_write(mosi_bits[23:8]);
      if (i == bit_count - 1) begin
        if (release_mode == 1)
          spi_cs_n = 1'b1;
        if (release_mode == 2) begin
          #(release_ns);
          spi_cs_n = 1'b1;
          #(SCK_HALF - release_ns);
        end
        else begin
          #(SCK_HALF);
        end
        spi_mosi = 1'b0;
      end
      else begin
        #(MOSI_HOLD);
        spi_mosi = mosi_bits[30 - i];
        #(SCK_HALF - MOSI_HOLD);
      end
      sck = 1'b0;
      #(SCK_HALF);
      if (i == 11 && spi_frames % 4 != 0)
        #(2.2 * (spi_frames % 4));
    end
    spi_frames++;

    spi_cs_n = 1'b1;
    #(2.0 * SCK_HALF);
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after spi_cs_n rose", spi_miso));
    if (bit_count == 32 && read && miso_bits[31:16] !== 16'h0000)
      fail($sformatf("spi_miso not 0 before the data bits of a read: 0x%04h", miso_bits[31:16]));
    if (bit_count >= 24 && !read && miso_bits !== 32'h0)
      fail($sformatf("spi_miso not 0 during a write frame: 0x%08h", miso_bits));
  endtask

  task automatic spi_write_release(input logic [6:0] address, input logic [15:0] data,
                                   input int release_mode, input real release_ns);
    logic [31:0] unused;
    spi_frame({1'b0, address, data, 8'h00}, 24, release_mode, release_ns, unused);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_write_release(address, data, 0, 0.0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] bits;
    spi_frame({1'b1, address, 24'h000000}, 32, 0, 0.0, bits);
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

  task automatic check_status(input logic [15:0] expected, input logic [15:0] mask,
                              input string what);
    check_register(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic read_lanes();
    logic [15:0] id;
    spi_read(ADDR_ID, id);
    if (id[15:4] !== ID_DEVICE_REVISION)
      fail($sformatf("ID reads 0x%04h, expected 0x%03h in bits 15:4", id, ID_DEVICE_REVISION));
    lanes = int'(id[3:0]);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("ID reports %0d lanes, legal values are 2 and 4", lanes));
      lanes = 4;
    end
    slot = 32 / lanes;
    note($sformatf("ID 0x%04h: %0d lanes, %0d core cycles per pixel", id, lanes, slot));
  endtask

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------
  task automatic configure(input int f);
    spi_write(ADDR_WIDTH, 16'(frame_width[f]));
    spi_write(ADDR_HEIGHT, 16'(frame_height[f]));
    spi_write(ADDR_OFFSET, 16'(frame_offset[f]));
  endtask

  task automatic start_frame(input int f);
    spi_write(ADDR_CONTROL, CONTROL_START);
    frame_start_issued[f] = 1'b1;
    frame_start_time[f] = last_sck_edge;
  endtask

  // an idle chip starts the frame at once
  task automatic start_first_frame(input int f);
    configure(f);
    start_frame(f);
    check_status(STATUS_RUNNING, STATUS_FRAME_BITS, $sformatf("after START of frame %0d", f));
  endtask

  // the next frame is armed while the current one is received
  task automatic arm_next_frame(input int f);
    wait (sending_frame == f - 1 && sending_row >= 1);
    configure(f);
    start_frame(f);
    check_status(STATUS_RUNNING | STATUS_ARMED, STATUS_FRAME_BITS,
                 $sformatf("after START of frame %0d during frame %0d", f, f - 1));
  endtask

  task automatic check_idle(input int frames_done, input string what);
    check_status(16'h0000, STATUS_FRAME_BITS, what);
    check_register(ADDR_FRAME_COUNT, 16'(frames_done), 16'hFFFF, what);
  endtask

  task automatic clear_ignored();
    spi_write(ADDR_STATUS, STATUS_IGNORED);
    check_status(16'h0000, STATUS_IGNORED, "START_IGNORED after its clear");
  endtask

  // The BIST must end within 0.1 ms of its start. Polling adds up to one read.
  // With +observe, every BIST port of the twelve macros must have seen one
  // whole run.
  task automatic wait_bist_done(input real started, input int ports_before);
    logic [15:0] status;
    status = STATUS_BIST_BUSY;
    while (status[4] && $realtime < started + BIST_LIMIT_NS)
      spi_read(ADDR_STATUS, status);
    if (status[4])
      fail("BIST still busy 0.1 ms after its start");
    else if (!status[5] || status[6])
      fail($sformatf("BIST ended with STATUS 0x%04h, expected BIST_DONE 1 and BIST_FAIL 0", status));
    else
      note($sformatf("BIST done within %0.1f us, STATUS 0x%04h", ($realtime - started) / 1000.0,
                     status));
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL register after BIST");
    if (!observe)
      return;
    if (bist_ports_done - ports_before != BIST_PORTS)
      fail($sformatf("March C- complete at %0d of %0d macro BIST ports", bist_ports_done - ports_before,
                     BIST_PORTS));
    else
      note($sformatf("March C- complete at all %0d macro BIST ports", BIST_PORTS));
  endtask

  // ---------------------------------------------------------------------------
  // Pixel source
  // ---------------------------------------------------------------------------
  // Words are driven at the falling pclk edge and sampled at the next rising
  // one. A paced row starts at the first rising edge at least 32/LANES x W
  // core cycles after the previous row's start. A frame's first word comes at
  // the first rising edge at least 200 ns after bit 23 of its START.
  task automatic send_row(input int f, input int row, input bit paced, input real late_ns,
                          input int idle_words, input int gap_position, input real gap_ns);
    int width;
    int base;
    real earliest;

    width = frame_width[f];
    base = frame_in_base[f] + 5 * width * row;
    earliest = $realtime;
    if (paced && rows_sent > 0)
      earliest = row_start[rows_sent - 1] + slot * frame_width[row_frame[rows_sent - 1]] * clk_period;
    earliest += late_ns;
    if (row == 0 && earliest < frame_start_time[f] + START_TO_WORD)
      earliest = frame_start_time[f] + START_TO_WORD;

    if ($realtime != bus_free_time)
      @(negedge pclk);
    while ($realtime + PCLK_HALF < earliest - 0.001)
      @(negedge pclk);

    if (row == 0 && !frame_start_issued[f])
      fail($sformatf("bench: frame %0d sent before its START", f));
    if (row == 0)
      frame_first_row[f] = rows_sent;
    row_start[rows_sent] = $realtime + PCLK_HALF;
    row_frame[rows_sent] = f;
    rows_sent++;
    sending_frame = f;
    sending_row = row;

    for (int x = 0; x < width && !stop_stream; x++) begin
      for (int k = 0; k < 5; k++) begin
        pix_valid = 1'b1;
        pix_data = pixel_word[base + 5 * x + k];
        @(negedge pclk);
      end
      for (int k = 0; k < idle_words; k++) begin
        drive_idle();
        @(negedge pclk);
      end
      if (x == gap_position) begin
        drive_idle();
        repeat (int'(gap_ns / (2.0 * PCLK_HALF))) @(negedge pclk);
      end
    end
    drive_idle();
    bus_free_time = $realtime;
  endtask

  // pix_data carries a changing pattern while pix_valid is low
  function automatic void drive_idle();
    pix_valid = 1'b0;
    idle_word = {idle_word[14:0], idle_word[15] ^ idle_word[13] ^ idle_word[12] ^ idle_word[10]};
    pix_data = idle_word;
  endfunction

  // words that no frame takes
  task automatic send_discarded(input int words);
    if ($realtime != bus_free_time)
      @(negedge pclk);
    for (int i = 0; i < words; i++) begin
      pix_valid = 1'b1;
      pix_data = 16'(i * 16'h9E37);
      @(negedge pclk);
    end
    drive_idle();
    bus_free_time = $realtime;
  endtask

  task automatic send_frame_late(input int f, input int late_slots);
    send_row(f, 0, 1'b1, late_slots * slot * clk_period, 0, -1, 0.0);
    for (int row = 1; row < frame_height[f] && !stop_stream; row++)
      send_row(f, row, 1'b1, 0.0, 0, -1, 0.0);
  endtask

  task automatic send_frame(input int f, input bit paced);
    for (int row = 0; row < frame_height[f] && !stop_stream; row++)
      send_row(f, row, paced, 0.0, 0, -1, 0.0);
  endtask

  // Position 0 of a row, then pix_valid stays low. send_row tests stop_stream
  // only between positions, so raising it once the row has begun ends the row
  // after its first five words.
  task automatic send_first_position(input int f, input int row, input bit paced, input real late_ns);
    fork
      send_row(f, row, paced, late_ns, 0, -1, 0.0);
      begin
        wait (sending_frame == f && sending_row == row);
        stop_stream = 1'b1;
      end
    join
    stop_stream = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Frame checks
  // ---------------------------------------------------------------------------
  // Output rows must follow each other at the pixel rate. A row that the host
  // starts late can stall the pipeline by whole slots, so the host's own
  // lateness (plus two cycles of synchronizer jitter) allows that many slots.
  task automatic check_pace(input int f, input bit strict, output real cycles_per_pixel);
    int width;
    int height;
    int base;
    int pairs;
    int first_row;
    int stalls_allowed;
    int late_rows;
    int ideal_span;
    int span;
    int spacing;
    int spacing_min;
    int spacing_max;
    int total;
    int total_limit;
    int latency;
    int latency_limit;
    real row_begin;
    real row_end;
    real previous_begin;
    real drift;

    width = frame_width[f];
    height = frame_height[f];
    base = frame_out_base[f];
    pairs = width * (height - 2);
    first_row = frame_first_row[f];

    total = cycles(seen_time[base + 2 * pairs - 1] - seen_time[base]);
    cycles_per_pixel = real'(total) / real'(pairs - 1);
    drift = (row_start[first_row + height - 1] - row_start[first_row]) / clk_period
            - real'((height - 1) * width * slot);
    stalls_allowed = int'($ceil((drift + 2.0) / real'(slot)));
    latency = cycles(seen_time[base + 2 * pairs - 1] - row_start[first_row]);
    note($sformatf("frame %0d: %0d pairs in %0d cycles (%0.4f per pixel), host lateness %0.1f cycles, last word %0d cycles after row 0",
                   f, pairs, total, cycles_per_pixel, drift, latency));
    if (!strict)
      return;

    spacing_min = 1 << 30;
    spacing_max = 0;
    late_rows = 0;
    previous_begin = 0.0;
    ideal_span = (width - 1) * slot + 2;
    for (int y = 1; y <= height - 2; y++) begin
      row_begin = seen_time[base + 2 * width * (y - 1)];
      row_end = seen_time[base + 2 * width * y - 1];
      span = cycles(row_end - row_begin);
      if (span > ideal_span + stalls_allowed * slot + 4 || span < ideal_span - slot - 4)
        fail($sformatf("frame %0d output row %0d spans %0d cycles, expected %0d", f, y, span,
                       ideal_span));
      if (y > 1) begin
        spacing = cycles(row_begin - previous_begin);
        spacing_min = spacing < spacing_min ? spacing : spacing_min;
        spacing_max = spacing > spacing_max ? spacing : spacing_max;
        if (spacing > width * slot + 4)
          late_rows++;
        if (spacing > width * slot + stalls_allowed * slot + 4 || spacing < width * slot - 4)
          fail($sformatf("frame %0d output row %0d starts %0d cycles after the previous one, expected %0d",
                         f, y, spacing, width * slot));
      end
      previous_begin = row_begin;
    end
    if (height > 3)
      note($sformatf("frame %0d: output rows start %0d to %0d cycles apart (%0d at the pixel rate)",
                     f, spacing_min, spacing_max, width * slot));
    if (late_rows > stalls_allowed)
      fail($sformatf("frame %0d: %0d output rows start late, the host's lateness explains %0d (zero overhead per row)",
                     f, late_rows, stalls_allowed));

    total_limit = (pairs - 1) * slot + 2 + stalls_allowed * slot + 6;
    if (total > total_limit)
      fail($sformatf("frame %0d: %0d cycles from first to last depth word, limit %0d (zero overhead per row)",
                     f, total, total_limit));
    latency_limit = (height * width + FLUSH_SLOTS + 16) * slot + int'(drift);
    if (latency > latency_limit)
      fail($sformatf("frame %0d: last word %0d cycles after row 0, limit %0d", f, latency,
                     latency_limit));
  endtask

  // A damaged frame matches its expected words up to an output row and is
  // 0x0000 from the start of that row to its end.
  task automatic check_damaged(input int f, input int blank_latest);
    int width;
    int height;
    int base;
    int first_blank;
    bit blank;

    width = frame_width[f];
    height = frame_height[f];
    base = frame_out_base[f];
    first_blank = height - 1;
    for (int y = height - 2; y >= 1; y--) begin
      blank = 1'b1;
      for (int i = 0; i < 2 * width; i++)
        if (seen_word[base + 2 * width * (y - 1) + i] !== 16'h0000)
          blank = 1'b0;
      if (!blank)
        break;
      first_blank = y;
    end
    // The process side may give up the frame before it reaches the dropped row,
    // so the blank rows can start earlier than the row the drop spoils.
    if (first_blank > blank_latest)
      fail($sformatf("damaged frame %0d: blank from output row %0d, expected from row %0d or earlier",
                     f, first_blank, blank_latest));
    else
      note($sformatf("damaged frame %0d: output rows %0d to %0d blank", f, first_blank, height - 2));

    for (int i = 0; i < 2 * width * (first_blank - 1); i++) begin
      if (!word_matches(base + i, seen_word[base + i])) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
          fail($sformatf("%s (before the blank rows): expected 0x%04h, seen 0x%04h",
                         word_place(base + i), ruled_word[base + i], seen_word[base + i]));
        else
          errors++;
      end
    end
  endtask

  // The perfect match gives the highest confidence of the run, above 0x7FFF.
  task automatic check_perfect(input int f);
    int base;
    int count;
    logic [15:0] highest;
    logic [15:0] highest_other;

    base = frame_out_base[f];
    count = 0;
    highest = 16'h0000;
    for (int i = 0; i < frame_out_words[f]; i += 2) begin
      if (seen_word[base + i + 1] > highest)
        highest = seen_word[base + i + 1];
      if (seen_word[base + i] == (16'h8000 | 16'(PERFECT_TRUTH))) begin
        count++;
        if (seen_word[base + i + 1] < 16'h8000)
          fail($sformatf("%s: confidence 0x%04h at the true disparity is below 0x8000",
                         word_place(base + i + 1), seen_word[base + i + 1]));
      end
    end
    highest_other = 16'h0000;
    for (int g = 0; g < frame_count; g++)
      if (g != f)
        for (int i = 0; i < frame_out_words[g]; i += 2)
          if (seen_word[frame_out_base[g] + i + 1] > highest_other)
            highest_other = seen_word[frame_out_base[g] + i + 1];
    if (count == 0 || highest < 16'h8000 || highest < highest_other)
      fail($sformatf("perfect frame %0d: %0d pixels at the true disparity, highest confidence 0x%04h, other frames 0x%04h",
                     f, count, highest, highest_other));
    else
      note($sformatf("perfect frame %0d: %0d pixels at the true disparity, highest confidence 0x%04h, other frames 0x%04h",
                     f, count, highest, highest_other));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    real cycles_per_pixel;
    load_case("workload");
    $display("FIGURE lanes %0d", lanes);
    start_first_frame(0);
    send_frame(0, 1'b1);
    wait_frame_words(0);
    check_quiet(100);
    check_pace(0, 1'b1, cycles_per_pixel);
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    check_idle(1, "after the workload frame");
  endtask

  task automatic run_rows(input string name);
    real cycles_per_pixel;
    load_case(name);
    start_first_frame(0);
    send_frame(0, 1'b1);
    wait_frame_words(0);
    check_quiet(100);
    if (words_received != frame_out_words[0])
      fail($sformatf("%0d depth words, expected exactly %0d", words_received, frame_out_words[0]));
    check_pace(0, 1'b1, cycles_per_pixel);
    check_idle(1, "after the single frame");
  endtask

  task automatic run_gaps();
    load_case("gaps");
    start_first_frame(0);
    send_row(0, 0, 1'b1, 0.0, 0, -1, 0.0);
    note("row 1 at 70 ns per position");
    send_row(0, 1, 1'b1, 0.0, 2, -1, 0.0);
    note("row 2 with a 1 us gap after position 20");
    send_row(0, 2, 1'b1, 0.0, 0, 20, 1000.0);
    note("row 3 late by 2037 ns");
    send_row(0, 3, 1'b1, 2037.0, 0, -1, 0.0);
    note("row 4 with a 1 us gap after position 0");
    send_row(0, 4, 1'b1, 0.0, 0, 0, 1000.0);
    note("row 5 late by 613 ns with a 1 us gap after position 62");
    send_row(0, 5, 1'b1, 613.0, 0, 62, 1000.0);
    wait_frame_words(0);
    check_quiet(100);
    check_idle(1, "after the gapped frame");
  endtask

  // Frames 4 and 5 follow back to back with the offset rising from 20 to 150.
  // Frame 4's last row pauses 1 us after position 0, which stalls it by a few
  // slots, so frame 5's row 0 is stored before that row ends and starts with
  // no flush slot. Frame 5's first leave positions are then negative and alias
  // to the right-best words that frame 4's last checks read.
  task automatic run_offsets();
    load_case("offset_match");
    load_case("offset0");
    load_case("offset224");
    load_case("perfect");
    load_case("offset_step");
    start_first_frame(0);
    fork
      begin
        send_frame(0, 1'b1);
        note("frame 1 starts 12 slots late, during the flush of frame 0");
        send_frame_late(1, 12);
        note("frame 2 starts 60 slots late, after the flush of frame 1");
        send_frame_late(2, 60);
        send_frame(3, 1'b1);
        for (int row = 0; row < frame_height[4] - 1; row++)
          send_row(4, row, 1'b1, 0.0, 0, -1, 0.0);
        send_row(4, frame_height[4] - 1, 1'b1, 0.0, 0, 0, 1000.0);
        note("frame 5 with OFFSET 150 follows frame 4 with OFFSET 20 back to back");
        send_frame(5, 1'b1);
      end
      for (int f = 1; f < frame_count; f++)
        arm_next_frame(f);
    join
    wait_frame_words(frame_count - 1);
    check_quiet(100);
    check_perfect(3);
    check_idle(frame_count, "after the offset frames");
  endtask

  // Frame 3 is armed before the register writes of a later set, so those
  // writes must reach neither frame 2 nor frame 3.
  task automatic run_frames();
    load_case("frames");
    start_first_frame(0);
    fork
      for (int f = 0; f < frame_count; f++)
        send_frame(f, 1'b1);
      begin
        for (int f = 1; f < frame_count; f++) begin
          arm_next_frame(f);
          if (f == 3) begin
            note("WIDTH 300 and OFFSET 200 written with frame 3 armed");
            spi_write(ADDR_OFFSET, 16'd200);
            spi_write(ADDR_WIDTH, 16'd300);
          end
        end
      end
    join
    wait_frame_words(frame_count - 1);
    check_quiet(100);
    check_idle(frame_count, "after six frames");
  endtask

  // The first frame's rows follow each other with no pause. Rows 0 to 4 fill
  // the five row slots, and row 5 comes 250 W ns after row 0, before entering
  // row 3 has been processed (4 x 32/LANES x W cycles) and has freed row 0.
  // Row 5 is therefore the first dropped row, and the blank rows start at
  // output row 4 or earlier. The second frame follows at the legal pace.
  task automatic run_overflow();
    load_case("overflow");
    for (int i = 0; i < 4; i++)
      load_case("small");
    frame_damaged[0] = 1'b1;
    start_first_frame(0);
    fork
      begin
        send_frame(0, 1'b0);
        send_frame(1, 1'b1);
      end
      arm_next_frame(1);
      begin
        wait (sending_frame == 1);
        wait_frame_words(0);
        check_damaged(0, 4);
        check_status(STATUS_RUNNING | STATUS_OVERFLOW, STATUS_FRAME_BITS, "after the damaged frame");
        check_register(ADDR_FRAME_COUNT, 16'd1, 16'hFFFF, "after the damaged frame");
        spi_write(ADDR_STATUS, STATUS_OVERFLOW);
        check_status(STATUS_RUNNING, STATUS_FRAME_BITS, "after the OVERFLOW clear");
      end
    join
    wait_frame_words(1);
    check_quiet(100);
    check_idle(2, "after the frame that follows the damaged one");

    // Frames 2, 3 and 4 are sent with no pause. Frame 2 holds all five row
    // slots while it is processed, so frame 3 finds none at its row 0 and is
    // blank from output row 1. At LANES = 2 frame 4 arrives before a slot is
    // free as well, and it is blanked after frame 3.
    // Frame 5 starts two rows late, when frame 4's rows have freed the slots.
    note("frames wholly dropped behind a frame sent with no pause");
    frame_damaged[3] = 1'b1;
    frame_damaged[4] = lanes == 2;
    start_first_frame(2);
    fork
      begin
        send_frame(2, 1'b0);
        send_frame(3, 1'b0);
        send_frame(4, 1'b0);
        send_frame_late(5, 2 * frame_width[5]);
      end
      for (int f = 3; f <= 5; f++) begin
        wait (sending_frame == f - 1);
        start_frame(f);
      end
      begin
        wait_frame_words(2);
        wait_frame_words(3);
        check_damaged(3, 1);
        wait_frame_words(4);
        if (frame_damaged[4])
          check_damaged(4, 1);
      end
    join
    wait_frame_words(5);
    check_quiet(100);
    check_status(STATUS_OVERFLOW, STATUS_FRAME_BITS, "after the wholly dropped frames");
    check_register(ADDR_FRAME_COUNT, 16'd6, 16'hFFFF, "after the wholly dropped frames");
  endtask

  task automatic run_resets();
    int received;
    for (int i = 0; i < 6; i++)
      load_case("small");

    // chip reset in mid-frame
    note("rst_n low for 30 ns in row 3 of frame 0");
    start_first_frame(0);
    fork
      send_frame(0, 1'b1);
      begin
        wait (sending_frame == 0 && sending_row == 3);
        #(25 * 5 * 2.0 * PCLK_HALF);
        rst_n = 1'b0;
        abandon_frame(0);
        #(SHORT_RESET_NS);
        rst_n = 1'b1;
        #1.0;
        read_lanes();
        check_status(16'h0000, 16'hFFFF, "first access after rst_n");
        check_register(ADDR_WIDTH, 16'd384, 16'hFFFF, "WIDTH after rst_n");
        check_register(ADDR_HEIGHT, 16'd480, 16'hFFFF, "HEIGHT after rst_n");
        check_register(ADDR_OFFSET, 16'd0, 16'hFFFF, "OFFSET after rst_n");
        check_register(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, "FRAME_COUNT after rst_n");
      end
    join
    configure(1);
    start_frame(1);
    fork
      send_frame(1, 1'b1);
      check_status(STATUS_RUNNING, 16'hFFFF, "after START of frame 1");
    join
    wait_frame_words(1);
    check_quiet(100);
    check_idle(1, "after the frame that follows rst_n");

    // soft reset in mid-row, with START_IGNORED set beforehand
    note("soft reset in row 3 of frame 2");
    spi_write(ADDR_WIDTH, 16'd63);
    spi_write(ADDR_CONTROL, CONTROL_START);
    spi_write(ADDR_WIDTH, 16'd64);
    start_frame(2);
    check_status(STATUS_RUNNING | STATUS_IGNORED, STATUS_FRAME_BITS, "after START of frame 2");
    fork
      send_frame(2, 1'b1);
      begin
        wait (sending_frame == 2 && sending_row == 3);
        #(10 * 5 * 2.0 * PCLK_HALF);
        spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
        received = words_received;
        wait_soft_reset(5.0);
        stop_stream = 1'b1;
        if (words_received - received > 8)
          fail($sformatf("%0d depth words after the soft reset", words_received - received));
        abandon_frame(2);
      end
    join
    stop_stream = 1'b0;
    start_frame(3);
    fork
      send_frame(3, 1'b1);
      begin
        check_status(STATUS_RUNNING | STATUS_IGNORED, 16'hFFFF,
                     "after START of frame 3, START_IGNORED kept by the soft reset");
        clear_ignored();
        check_register(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, "FRAME_COUNT after the soft reset");
        check_register(ADDR_WIDTH, 16'd64, 16'hFFFF, "WIDTH kept by the soft reset");
        check_register(ADDR_HEIGHT, 16'd5, 16'hFFFF, "HEIGHT kept by the soft reset");
      end
    join
    wait_frame_words(3);
    check_quiet(100);
    check_idle(1, "after the frame that follows the soft reset");

    // chip select rising at and after the last sck edge
    note("spi_cs_n rising 0 ns and 22 ns after the last sck edge");
    spi_write_release(ADDR_OFFSET, 16'h005A, 1, 0.0);
    check_register(ADDR_OFFSET, 16'h005A, 16'hFFFF, "OFFSET written with spi_cs_n at 0 ns");
    spi_write_release(ADDR_WIDTH, 16'd200, 2, 22.0);
    check_register(ADDR_WIDTH, 16'd200, 16'hFFFF, "WIDTH written with spi_cs_n at 22 ns");
    spi_write_release(ADDR_WIDTH, 16'd64, 1, 0.0);
    spi_write_release(ADDR_OFFSET, 16'd0, 2, 22.0);
    check_register(ADDR_WIDTH, 16'd64, 16'hFFFF, "WIDTH written with spi_cs_n at 0 ns");
    check_register(ADDR_OFFSET, 16'd0, 16'hFFFF, "OFFSET written with spi_cs_n at 22 ns");
    spi_write_release(ADDR_CONTROL, CONTROL_START, 1, 0.0);
    frame_start_issued[4] = 1'b1;
    frame_start_time[4] = last_sck_edge;
    fork
      send_frame(4, 1'b1);
      begin
        logic [31:0] unused;
        check_status(STATUS_RUNNING, 16'hFFFF, "START with spi_cs_n at 0 ns");
        wait (sending_frame == 4 && sending_row == 2);
        note("SPI frames cut short during frame 4");
        spi_frame({1'b0, ADDR_OFFSET, 16'h0033, 8'h00}, 12, 0, 0.0, unused);
        check_register(ADDR_OFFSET, 16'h0000, 16'hFFFF, "OFFSET after a write cut at bit 11");
        spi_frame({1'b0, ADDR_OFFSET, 16'h0033, 8'h00}, 23, 0, 0.0, unused);
        check_register(ADDR_OFFSET, 16'h0000, 16'hFFFF, "OFFSET after a write cut at bit 22");
        spi_frame({1'b1, ADDR_ID, 24'h000000}, 20, 0, 0.0, unused);
        check_register(ADDR_HEIGHT, 16'd5, 16'hFFFF, "HEIGHT after a read cut at bit 19");
      end
    join
    wait_frame_words(4);
    check_quiet(100);
    check_idle(2, "after the frame started with spi_cs_n at 0 ns");

    spi_write_release(ADDR_CONTROL, CONTROL_SOFT_RESET, 2, 22.0);
    wait_soft_reset(5.0);
    check_register(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, "soft reset with spi_cs_n at 22 ns");

    // SPI during a long chip reset
    note("SPI frames while rst_n is low");
    spi_write(ADDR_OFFSET, 16'd17);
    rst_n = 1'b0;
    #(RESET_NS);
    begin
      logic [15:0] value;
      spi_write(ADDR_WIDTH, 16'd100);
      spi_read(ADDR_ID, value);
      if (value !== 16'h0000)
        fail($sformatf("ID read while rst_n is low returns 0x%04h", value));
    end
    rst_n = 1'b1;
    #1.0;
    check_register(ADDR_WIDTH, 16'd384, 16'hFFFF, "WIDTH written while rst_n was low");
    check_register(ADDR_OFFSET, 16'd0, 16'hFFFF, "OFFSET after rst_n");

    // test_mode changes only while rst_n is low. dep_data carries the scan
    // chains in test mode, which differ between the RTL and a stitched
    // netlist, so the depth bus is not judged there.
    note("test_mode 1 with scan_en 0, then rst_n");
    check_dclk(2, "with test_mode 0");
    monitor_on = 1'b0;
    rst_n = 1'b0;
    #(SHORT_RESET_NS);
    test_mode = 1'b1;
    #(SHORT_RESET_NS);
    rst_n = 1'b1;
    #(4.0 * clk_period);
    check_dclk(1, "with test_mode 1");
    rst_n = 1'b0;
    #(SHORT_RESET_NS);
    test_mode = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #1.0;
    monitor_on = 1'b1;
    check_status(16'h0000, 16'hFFFF, "first access after test mode and rst_n");
    check_dclk(2, "after test mode and rst_n");
    start_first_frame(5);
    send_frame(5, 1'b1);
    wait_frame_words(5);
    check_quiet(100);
    check_idle(1, "after the frame that follows test mode");
  endtask

  // Rising dclk edges in 64 clk periods, counted at the pin
  task automatic check_dclk(input int divide, input string what);
    int first_count;
    int edges;
    int expected;
    first_count = dclk_edges;
    #(64.0 * clk_period);
    edges = dclk_edges - first_count;
    expected = 64 / divide;
    if (edges < expected - 1 || edges > expected + 1)
      fail($sformatf("dclk %s: %0d rising edges in 64 clk periods, expected %0d", what, edges,
                     expected));
    else
      note($sformatf("dclk %s: %0d rising edges in 64 clk periods", what, edges));
  endtask

  task automatic wait_soft_reset(input real timeout_us);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    status = STATUS_SOFT_BUSY;
    while (status[7] && $realtime < deadline)
      spi_read(ADDR_STATUS, status);
    if (status[7])
      fail($sformatf("SOFT_RESET_BUSY still 1 after %0.0f us", timeout_us));
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS 0x%04h after the soft reset, expected no frame running or armed", status));
  endtask

  task automatic run_spi();
    logic [31:0] unused;
    real nominal_period;
    bit accepted;

    for (int i = 0; i < 4; i++)
      load_case("small");

    note("register reset values and unmapped addresses");
    check_register(ADDR_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after rst_n");
    check_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after rst_n");
    check_register(ADDR_WIDTH, 16'd384, 16'hFFFF, "WIDTH after rst_n");
    check_register(ADDR_HEIGHT, 16'd480, 16'hFFFF, "HEIGHT after rst_n");
    check_register(ADDR_OFFSET, 16'd0, 16'hFFFF, "OFFSET after rst_n");
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after rst_n");
    check_register(ADDR_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after rst_n");
    check_register(ADDR_CONF_MIN, 16'h0000, 16'hFFFF, "CONF_MIN after rst_n");
    check_register(ADDR_UNMAPPED, 16'h0000, 16'hFFFF, "unmapped address");
    check_register(7'h43, 16'h0000, 16'hFFFF, "unmapped address");
    check_register(7'h7F, 16'h0000, 16'hFFFF, "unmapped address");

    note("register fields");
    spi_write(ADDR_WIDTH, 16'hFFFF);
    check_register(ADDR_WIDTH, 16'h01FF, 16'hFFFF, "WIDTH field");
    spi_write(ADDR_HEIGHT, 16'hFFFF);
    check_register(ADDR_HEIGHT, 16'h0FFF, 16'hFFFF, "HEIGHT field");
    spi_write(ADDR_OFFSET, 16'hFFFF);
    check_register(ADDR_OFFSET, 16'h00FF, 16'hFFFF, "OFFSET field");
    spi_write(ADDR_WIDTH, 16'h5AAA);
    spi_write(ADDR_HEIGHT, 16'hA555);
    spi_write(ADDR_OFFSET, 16'h55AA);
    check_register(ADDR_WIDTH, 16'h00AA, 16'hFFFF, "WIDTH pattern");
    check_register(ADDR_HEIGHT, 16'h0555, 16'hFFFF, "HEIGHT pattern");
    check_register(ADDR_OFFSET, 16'h00AA, 16'hFFFF, "OFFSET pattern");
    spi_write(ADDR_WIDTH, 16'h0155);
    spi_write(ADDR_HEIGHT, 16'h0AAA);
    spi_write(ADDR_OFFSET, 16'h0055);
    check_register(ADDR_WIDTH, 16'h0155, 16'hFFFF, "WIDTH pattern");
    check_register(ADDR_HEIGHT, 16'h0AAA, 16'hFFFF, "HEIGHT pattern");
    check_register(ADDR_OFFSET, 16'h0055, 16'hFFFF, "OFFSET pattern");

    note("writes to read-only and unmapped addresses");
    spi_write(ADDR_ID, 16'h0000);
    spi_write(ADDR_BIST_FAIL, 16'hFFFF);
    spi_write(ADDR_FRAME_COUNT, 16'h1234);
    spi_write(7'h43, 16'h0077);
    spi_write(7'h45, 16'h0011);
    spi_write(ADDR_UNMAPPED, 16'h0022);
    spi_write(7'h7F, 16'hFFFF);
    read_lanes();
    check_register(ADDR_BIST_FAIL, 16'h0000, 16'hFFFF, "BIST_FAIL after a write");
    check_register(ADDR_FRAME_COUNT, 16'h0000, 16'hFFFF, "FRAME_COUNT after a write");
    check_register(ADDR_WIDTH, 16'h0155, 16'hFFFF, "WIDTH after unmapped writes");
    check_register(ADDR_OFFSET, 16'h0055, 16'hFFFF, "OFFSET after unmapped writes");
    check_register(ADDR_CONF_MIN, 16'h0000, 16'hFFFF, "CONF_MIN after unmapped writes");
    check_status(16'h0000, 16'hFFFF, "STATUS after unmapped writes");

    note("bits after bit 23 of a write are ignored");
    spi_frame({1'b0, ADDR_OFFSET, 16'h0021, 8'hFF}, 30, 0, 0.0, unused);
    check_register(ADDR_OFFSET, 16'h0021, 16'hFFFF, "OFFSET written by a 30-bit frame");

    // At 25 MHz the clk side takes a write 80 to 160 ns after bit 23, so one
    // to three more sck edges come before it.
    note("bits after bit 23 with clk at 25 MHz");
    nominal_period = clk_period;
    clk_period = SLOW_CLK_NS;
    spi_frame({1'b0, ADDR_OFFSET, 16'h0042, 8'hFF}, 32, 0, 0.0, unused);
    spi_frame({1'b0, ADDR_WIDTH, 16'h0155, 8'h55}, 32, 0, 0.0, unused);
    clk_period = nominal_period;
    check_register(ADDR_OFFSET, 16'h0042, 16'hFFFF, "OFFSET written by a 32-bit frame at 25 MHz");
    check_register(ADDR_WIDTH, 16'h0155, 16'hFFFF, "WIDTH written by a 32-bit frame at 25 MHz");

    note("START with fields out of range");
    configure(0);
    spi_write(ADDR_WIDTH, 16'd63);
    check_start_ignored("WIDTH 63");
    spi_write(ADDR_WIDTH, 16'd385);
    check_start_ignored("WIDTH 385");
    spi_write(ADDR_WIDTH, 16'd64);
    spi_write(ADDR_HEIGHT, 16'd2);
    check_start_ignored("HEIGHT 2");
    spi_write(ADDR_HEIGHT, 16'd0);
    check_start_ignored("HEIGHT 0");
    spi_write(ADDR_HEIGHT, 16'd5);
    spi_write(ADDR_OFFSET, 16'd225);
    check_start_ignored("OFFSET 225");

    note("STATUS clear bits");
    spi_write(ADDR_CONTROL, CONTROL_START);
    check_status(STATUS_IGNORED, 16'hFFFF, "after START with OFFSET 225");
    spi_write(ADDR_STATUS, 16'h0000);
    check_status(STATUS_IGNORED, 16'hFFFF, "after writing 0 to STATUS");
    spi_write(ADDR_STATUS, STATUS_OVERFLOW);
    check_status(STATUS_IGNORED, 16'hFFFF, "after clearing OVERFLOW alone");
    spi_write(ADDR_STATUS, 16'hFFF7);
    check_status(STATUS_IGNORED, 16'hFFFF, "after writing 0xFFF7 to STATUS");
    clear_ignored();

    note("START, START while running, START while armed, BIST_START while armed");
    configure(0);
    start_frame(0);
    check_status(STATUS_RUNNING, 16'hFFFF, "after the first START");
    start_frame(1);
    check_status(STATUS_RUNNING | STATUS_ARMED, 16'hFFFF, "after the second START");
    spi_write(ADDR_CONTROL, CONTROL_START);
    check_status(STATUS_RUNNING | STATUS_ARMED | STATUS_IGNORED, 16'hFFFF,
                 "after a START with a frame armed");
    clear_ignored();
    spi_write(ADDR_CONTROL, CONTROL_BIST_START);
    check_status(STATUS_RUNNING | STATUS_ARMED | STATUS_IGNORED, 16'hFFFF,
                 "after BIST_START with a frame armed");
    clear_ignored();

    note("reads during running frames");
    fork
      begin
        send_frame(0, 1'b1);
        send_frame(1, 1'b1);
      end
      begin
        wait (sending_frame == 0 && sending_row == 2);
        check_status(STATUS_RUNNING | STATUS_ARMED, 16'hFFFF, "during frame 0");
        check_register(ADDR_WIDTH, 16'd64, 16'hFFFF, "WIDTH during frame 0");
        spi_write(ADDR_CONTROL, CONTROL_BIST_START);
        check_status(STATUS_RUNNING | STATUS_ARMED | STATUS_IGNORED, 16'hFFFF,
                     "after BIST_START during frame 0");
        clear_ignored();
        wait (expect_index >= frame_out_base[1]);
        #(4 * slot * clk_period);
        check_register(ADDR_FRAME_COUNT, 16'd1, 16'hFFFF, "FRAME_COUNT during frame 1");
        check_status(STATUS_RUNNING, 16'hFFFF, "during frame 1");
      end
    join
    wait_frame_words(1);
    check_quiet(100);
    check_idle(2, "after two frames");

    note("START and a second SOFT_RESET while the soft reset waits for pclk");
    pclk_run = 1'b0;
    spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
    check_status(STATUS_SOFT_BUSY, 16'hFFFF, "during the soft reset with pclk stopped");
    spi_write(ADDR_CONTROL, CONTROL_START);
    check_status(STATUS_SOFT_BUSY | STATUS_IGNORED, 16'hFFFF, "after START during the soft reset");
    spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
    check_status(STATUS_SOFT_BUSY | STATUS_IGNORED, 16'hFFFF, "after a second SOFT_RESET");
    pclk_run = 1'b1;
    wait_soft_reset(5.0);
    check_status(STATUS_IGNORED, 16'hFFFF, "after the soft reset with pclk running");
    clear_ignored();
    check_register(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, "FRAME_COUNT after the soft reset");

    note("SOFT_RESET and START in one write");
    spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET | CONTROL_START);
    wait_soft_reset(5.0);
    check_status(STATUS_IGNORED, 16'hFFFF, "after SOFT_RESET and START in one write");
    clear_ignored();

    note("frame 2 sent as soon as START allows");
    start_frame(2);
    fork
      send_frame(2, 1'b1);
      check_status(STATUS_RUNNING, 16'hFFFF, "after START of frame 2");
    join
    wait_frame_words(2);
    check_quiet(100);
    check_idle(1, "after the frame that follows the soft reset");

    // Bit 23 of the START moves later by half a clk period per attempt, so the
    // first START taken lands in the first clk cycles after the soft reset.
    note("START at the end of a soft reset, after words sent during it");
    accepted = 1'b0;
    for (int attempt = 0; attempt < START_ATTEMPTS && !accepted; attempt++) begin
      start_after_soft_reset(3, attempt * clk_period / 2.0, accepted);
      if (accepted && attempt == 0)
        fail("the first START was taken, so it missed the end of the soft reset");
    end
    if (!accepted) begin
      fail($sformatf("no START taken in %0d attempts at the end of a soft reset", START_ATTEMPTS));
    end
    else begin
      send_frame(3, 1'b1);
      wait_frame_words(3);
      check_quiet(100);
      check_idle(1, "after the frame started at the end of a soft reset");
    end
  endtask

  // pclk stops inside the soft reset after five words, with the pclk side in
  // reset, so the soft reset waits. The START frame then stops before bit 23,
  // pclk runs again, and bit 23 comes delay_ns after its first rising edge.
  // The words must be dropped whether the START is taken or ignored.
  task automatic start_after_soft_reset(input int f, input real delay_ns, output bit accepted);
    logic [15:0] status;
    real bit_23;

    pclk_run = 1'b0;
    #(4.0 * PCLK_HALF);
    spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);

    pclk_run = 1'b1;
    for (int k = 0; k < 5; k++) begin
      pix_valid = 1'b1;
      pix_data = 16'(16'h0C3A + k * 16'h1357);
      @(posedge pclk);
      if (k == 4)
        pclk_run = 1'b0;
      @(negedge pclk);
    end
    drive_idle();
    bus_free_time = $realtime;

    spi_hold_bit = 23;
    spi_hold = 1'b1;
    fork
      spi_write(ADDR_CONTROL, CONTROL_START);
      begin
        wait (spi_holding);
        pclk_run = 1'b1;
        @(posedge pclk);
        #(delay_ns);
        spi_hold = 1'b0;
      end
    join
    spi_hold_bit = -1;
    bit_23 = last_sck_edge;

    spi_read(ADDR_STATUS, status);
    accepted = status == STATUS_RUNNING;
    if (accepted) begin
      frame_start_issued[f] = 1'b1;
      frame_start_time[f] = bit_23;
      note($sformatf("START with bit 23 %0.1f ns after pclk restarts: taken", delay_ns));
    end
    else if (status == STATUS_IGNORED) begin
      note($sformatf("START with bit 23 %0.1f ns after pclk restarts: ignored", delay_ns));
      clear_ignored();
    end
    else begin
      fail($sformatf("STATUS 0x%04h after a START at the end of a soft reset", status));
      wait_soft_reset(5.0);
    end
  endtask

  task automatic check_start_ignored(input string what);
    spi_write(ADDR_CONTROL, CONTROL_START);
    check_status(STATUS_IGNORED, 16'hFFFF, {"START with ", what});
    clear_ignored();
  endtask

  task automatic run_bist();
    for (int i = 0; i < 3; i++)
      load_case("small");

    note("BIST_START during a frame");
    start_first_frame(0);
    fork
      send_frame(0, 1'b1);
      begin
        wait (sending_frame == 0 && sending_row == 1);
        spi_write(ADDR_CONTROL, CONTROL_BIST_START);
        check_status(STATUS_RUNNING | STATUS_IGNORED, 16'hFFFF, "after BIST_START during a frame");
        clear_ignored();
      end
    join
    wait_frame_words(0);
    check_quiet(100);
    check_idle(1, "after the frame");

    note("BIST with START, BIST_START and pixel words during the run");
    run_bist_once(1'b1);

    note("frame after the BIST");
    start_frame(1);
    fork
      send_frame(1, 1'b1);
      check_status(STATUS_RUNNING | STATUS_BIST_DONE, 16'hFFFF, "after START of frame 1");
    join
    wait_frame_words(1);
    check_quiet(100);
    check_status(STATUS_BIST_DONE, 16'hFFFF, "after the frame that follows the BIST");
    check_register(ADDR_FRAME_COUNT, 16'd2, 16'hFFFF, "after the frame that follows the BIST");

    note("START and BIST_START in one write");
    spi_write(ADDR_CONTROL, CONTROL_START | CONTROL_BIST_START);
    frame_start_issued[2] = 1'b1;
    frame_start_time[2] = last_sck_edge;
    fork
      send_frame(2, 1'b1);
      check_status(STATUS_RUNNING | STATUS_IGNORED | STATUS_BIST_DONE, 16'hFFFF,
                   "after START and BIST_START in one write");
    join
    clear_ignored();
    wait_frame_words(2);
    check_quiet(100);
    check_register(ADDR_FRAME_COUNT, 16'd3, 16'hFFFF, "after frame 2");

    note("BIST_START with START ignored in one write, and a soft reset during the run");
    spi_write(ADDR_OFFSET, 16'd225);
    run_bist_once(1'b0);
  endtask

  // A START with OFFSET 225 in the same write as BIST_START is ignored, so the
  // BIST_START is judged alone. A doubled BIST_START would set START_IGNORED.
  task automatic run_bist_once(input bit first);
    real started;
    int ports_before;
    ports_before = bist_ports_done;
    bist_clock_open = 1'b1;
    if (first) begin
      spi_write_release(ADDR_CONTROL, CONTROL_BIST_START, 1, 0.0);
      started = last_sck_edge;
      check_status(STATUS_BIST_BUSY, 16'hFFFF, "after BIST_START with spi_cs_n at 0 ns");
      fork
        send_discarded(5 * 64 + 3);
        begin
          configure(1);
          spi_write(ADDR_CONTROL, CONTROL_START);
          check_status(STATUS_BIST_BUSY | STATUS_IGNORED, 16'hFFFF, "after START during the BIST");
          clear_ignored();
          spi_write(ADDR_CONTROL, CONTROL_BIST_START);
          check_status(STATUS_BIST_BUSY | STATUS_IGNORED, 16'hFFFF,
                       "after BIST_START during the BIST");
          clear_ignored();
        end
      join
    end
    else begin
      spi_write_release(ADDR_CONTROL, CONTROL_START | CONTROL_BIST_START, 2, 22.0);
      started = last_sck_edge;
      check_status(STATUS_BIST_BUSY | STATUS_IGNORED, 16'hFFFF,
                   "after START with OFFSET 225 and BIST_START in one write");
      clear_ignored();
      spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
      check_status(STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE,
                   "after a soft reset during the BIST");
    end
    wait_bist_done(started, ports_before);
    bist_clock_open = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Confidence threshold runs
  // ---------------------------------------------------------------------------
  function automatic real edge_time(input int edge_number);
    return clk_edge_time + real'(edge_number - clk_edges) * clk_period;
  endfunction

  // time from the start of the next SPI frame to the rising sck edge of bit 23
  function automatic real bit_23_delay();
    return SCK_LEAD + 46.0 * SCK_HALF + 2.2 * (spi_frames % 4);
  endfunction

  task automatic load_conf_min(input string name, input int first);
    read_hex({CASE_FOLDER, name, ".conf_min.hex"}, frame_count - first);
    for (int f = first; f < frame_count; f++)
      frame_conf_min[f] = scratch[f - first][15:0];
  endtask

  // confidence at a rank (0.0 to 1.0) among the frame's valid pairs
  function automatic logic [15:0] confidence_rank(input int f, input real rank);
    logic [15:0] values [$];
    int pick;
    for (int i = frame_out_base[f]; i < frame_out_base[f] + frame_out_words[f]; i += 2)
      if (expect_word[i][15])
        values.push_back(expect_word[i + 1]);
    if (values.size() == 0) begin
      fail($sformatf("bench: frame %0d has no valid pair", f));
      return 16'h0000;
    end
    values.sort();
    pick = int'(rank * real'(values.size() - 1));
    return values[pick];
  endfunction

  // valid bits of release 1.1 and on the bus, and kept ones equal to CONF_MIN
  task automatic count_valid(input int f, input logic [15:0] conf_min, output int equal);
    int release_count;
    int seen;
    release_count = 0;
    seen = 0;
    equal = 0;
    for (int i = frame_out_base[f]; i < frame_out_base[f] + frame_out_words[f]; i += 2) begin
      release_count += int'(expect_word[i][15]);
      seen += int'(seen_word[i][15]);
      if (seen_word[i][15] && seen_word[i + 1] == conf_min)
        equal++;
    end
    note($sformatf("frame %0d at CONF_MIN 0x%04h: %0d of %0d valid bits kept, %0d at a confidence equal to CONF_MIN",
                   f, conf_min, seen, release_count, equal));
  endtask

  task automatic run_threshold_frame(input int f, input logic [15:0] conf_min, input bit need_equal);
    int equal;
    spi_write(ADDR_CONF_MIN, conf_min);
    check_register(ADDR_CONF_MIN, conf_min, 16'hFFFF, $sformatf("CONF_MIN before frame %0d", f));
    start_first_frame(f);
    send_frame(f, 1'b1);
    wait_frame_words(f);
    count_valid(f, conf_min, equal);
    if (need_equal && equal == 0)
      fail($sformatf("frame %0d: no valid bit kept at a confidence equal to CONF_MIN 0x%04h", f,
                     conf_min));
  endtask

  // The threshold case's words already carry each frame's CONF_MIN, so a
  // valid bit below it is an error of the file.
  task automatic check_threshold_case(input int f, output int equal);
    equal = 0;
    for (int i = frame_out_base[f]; i < frame_out_base[f] + frame_out_words[f]; i += 2) begin
      if (expect_word[i][15] && expect_word[i + 1] < frame_conf_min[f])
        fail($sformatf("threshold case %s: valid bit at confidence 0x%04h below CONF_MIN 0x%04h",
                       word_place(i), expect_word[i + 1], frame_conf_min[f]));
      if (expect_word[i][15] && expect_word[i + 1] == frame_conf_min[f])
        equal++;
    end
  endtask

  task automatic run_conf_threshold();
    logic [15:0] patterns [5] = '{16'h5A3C, 16'h0001, 16'h8000, 16'hFFFF, 16'h1234};
    logic [15:0] level;
    int first;
    int equal;
    int equal_frames;

    note("CONF_MIN after rst_n, ID and read-back");
    check_register(ADDR_CONF_MIN, 16'h0000, 16'hFFFF, "CONF_MIN after rst_n");
    check_register(ADDR_ID, {ID_DEVICE_REVISION, 4'(lanes)}, 16'hFFFF, "ID");
    spi_write_release(ADDR_CONF_MIN, 16'hA5C3, 1, 0.0);
    check_register(ADDR_CONF_MIN, 16'hA5C3, 16'hFFFF, "CONF_MIN written with spi_cs_n at 0 ns");
    foreach (patterns[i]) begin
      spi_write(ADDR_CONF_MIN, patterns[i]);
      check_register(ADDR_CONF_MIN, patterns[i], 16'hFFFF, "CONF_MIN read-back");
    end

    note("CONF_MIN beside the other registers");
    spi_write(ADDR_WIDTH, 16'h0155);
    spi_write(ADDR_CONF_MIN | 7'h40, 16'h0F0F);
    spi_write(ADDR_UNMAPPED, 16'h00F0);
    check_register(ADDR_CONF_MIN, 16'h1234, 16'hFFFF, "CONF_MIN after writes to other addresses");
    check_register(ADDR_CONF_MIN | 7'h40, 16'h0000, 16'hFFFF, "address 0x48");
    check_register(ADDR_UNMAPPED, 16'h0000, 16'hFFFF, "unmapped address");
    spi_write(ADDR_CONF_MIN, 16'hEDCB);
    check_register(ADDR_WIDTH, 16'h0155, 16'hFFFF, "WIDTH after a CONF_MIN write");
    check_register(ADDR_HEIGHT, 16'd480, 16'hFFFF, "HEIGHT after a CONF_MIN write");
    check_register(ADDR_OFFSET, 16'd0, 16'hFFFF, "OFFSET after a CONF_MIN write");
    check_status(16'h0000, 16'hFFFF, "STATUS after CONF_MIN writes");

    note("threshold case, one CONF_MIN per frame");
    load_case("threshold");
    load_conf_min("threshold", 0);
    equal_frames = 0;
    for (int f = 0; f < frame_count; f++) begin
      check_threshold_case(f, equal);
      equal_frames += int'(equal > 0);
      run_threshold_frame(f, frame_conf_min[f], equal > 0);
    end
    if (equal_frames == 0)
      fail("threshold case: no valid pair at a confidence equal to its frame's CONF_MIN");

    first = frame_count;
    for (int i = 0; i < 3; i++)
      load_case("small");
    note("CONF_MIN 0x4000, then 0: the words of release 1.1");
    spi_write(ADDR_CONF_MIN, 16'h4000);
    run_threshold_frame(first, 16'h0000, 1'b0);
    note("CONF_MIN 0xFFFF");
    run_threshold_frame(first + 1, 16'hFFFF, 1'b0);
    level = confidence_rank(first + 2, 0.5);
    note($sformatf("CONF_MIN 0x%04h, the median confidence of the valid pairs", level));
    run_threshold_frame(first + 2, level, 1'b1);
    check_quiet(100);
    check_idle(frame_count, "after the threshold frames");
  endtask

  // Leads R-T of the sweep: every edge of a slot twice, at two phases of bit
  // 23 within the clk period, then R-2 to R-4 in turn. At the row end the
  // lead to column W-2 runs from -1, with column W-1 waiting in the FIFO,
  // to 4.
  function automatic int sweep_lead(input int write);
    return write < 2 * SWEEP_LEADS ? 1 + write % SWEEP_LEADS : 2 + write % 3;
  endfunction

  function automatic real sweep_phase(input int write);
    return (write / SWEEP_LEADS) % 2 == 0 ? 0.3 : 0.7;
  endfunction

  function automatic int row_end_lead(input int row_end);
    return row_end % 6 - 1;
  endfunction

  // start of a write whose bit 23 lies phase x clk period after edge T-3
  function automatic real placed_start(input int launch, input int lead, input real phase);
    return edge_time(launch - lead - WRITE_EDGES) + phase * clk_period - bit_23_delay();
  endfunction

  // CONF_MIN moves across the target's confidence, so the target's valid bit
  // shows which value it took.
  task automatic place_write(input int target, input int launch, input int lead, input real phase);
    logic [15:0] confidence;
    logic [15:0] value;
    confidence = expect_word[target + 1];
    value = conf_min_now() <= confidence ? confidence + 16'd1 : confidence;
    #(placed_start(launch, lead, phase) - $realtime);
    spi_write(ADDR_CONF_MIN, value);
    if (placed_count == MAX_PLACED) begin
      fail($sformatf("bench: more than %0d placed writes", MAX_PLACED));
      return;
    end
    placed_change[placed_count] = conf_changes - 1;
    placed_target[placed_count] = target;
    placed_lead[placed_count]   = lead;
    placed_count++;
    if (change_first[conf_changes - 1] != launch - lead || change_last[conf_changes - 1] != launch - lead)
      fail($sformatf("bench: CONF_MIN write taken at clk edges %0d to %0d, placed for %0d",
                     change_first[conf_changes - 1], change_last[conf_changes - 1], launch - lead));
  endtask

  // Pairs of one output row come one slot apart at the matching rate, so the
  // launch edges of the row follow from the last pair received.
  task automatic sweep_row(input int f, input int y, inout int writes, inout int row_ends);
    int width;
    int row_base;
    int reference;
    int span;
    int column;
    int target;
    int lead;
    real phase;

    width = frame_width[f];
    row_base = frame_out_base[f] + 2 * width * (y - 1);
    wait (expect_index > row_base + 2);
    span = int'((bit_23_delay() + 4.0 * SCK_HALF) / (slot * clk_period)) + 2;
    forever begin
      reference = (expect_index - 1) & ~1;
      if (reference >= row_base + 2 * width - 2)
        break;
      lead = sweep_lead(writes);
      phase = sweep_phase(writes);
      column = (reference - row_base) / 2 + 1;
      while (column <= width - 2 && placed_start(row_launch(reference, row_base, column), lead, phase)
                                    < $realtime + 1.0)
        column++;
      target = column;
      while (target < width - 2 - span && !expect_word[row_base + 2 * target][15])
        target++;
      if (target >= width - 2 - span) begin
        lead = row_end_lead(row_ends);
        phase = 0.5;
        target = width - 2;
        if (placed_start(row_launch(reference, row_base, target), lead, phase) < $realtime + 1.0)
          break;
        place_write(row_base + 2 * target, row_launch(reference, row_base, target), lead, phase);
        row_ends++;
        break;
      end
      place_write(row_base + 2 * target, row_launch(reference, row_base, target), lead, phase);
      writes++;
    end
  endtask

  function automatic int row_launch(input int reference, input int row_base, input int column);
    return launch_edge[reference] + slot * (column - (reference - row_base) / 2);
  endfunction

  // What the placed writes reached, counted at targets whose valid bit
  // differs between the two values. Every word is judged by the rule as it
  // arrives, the targets included.
  function automatic int placed_lead_seen(input int w);
    return launch_edge[placed_target[w]] - change_first[placed_change[w]];
  endfunction

  function automatic bit placed_differs(input int w);
    logic [15:0] confidence;
    confidence = expect_word[placed_target[w] + 1];
    return expect_word[placed_target[w]][15] && (confidence >= change_value[placed_change[w] - 1])
                                               != (confidence >= change_value[placed_change[w]]);
  endfunction

  function automatic bit placed_took_new(input int w);
    return seen_word[placed_target[w]][15]
           == (expect_word[placed_target[w] + 1] >= change_value[placed_change[w]]);
  endfunction

  task automatic tally_sweep(output int old_at_3, output int new_at_3);
    old_at_3 = 0;
    new_at_3 = 0;
    for (int w = 0; w < placed_count; w++)
      if (placed_differs(w) && placed_lead_seen(w) == 3) begin
        old_at_3 += int'(!placed_took_new(w));
        new_at_3 += int'(placed_took_new(w));
      end
    note($sformatf("%0d writes placed, targets at T = R-3 so far: %0d took the old value, %0d the new one",
                   placed_count, old_at_3, new_at_3));
  endtask

  // Targets whose valid bit differs, counted by the lead R-T at which they
  // were launched, and writes taken with column W-1 waiting in the FIFO
  int sweep_reached [-2:SWEEP_LEADS + 1];
  int sweep_waiting = 0;

  function automatic void count_sweep(input bit report);
    int lead;
    int column;
    int width;
    foreach (sweep_reached[k])
      sweep_reached[k] = 0;
    sweep_waiting = 0;
    for (int w = 0; w < placed_count; w++) begin
      lead = placed_lead_seen(w);
      width = frame_width[frame_at(placed_target[w])];
      column = ((placed_target[w] - frame_out_base[frame_at(placed_target[w])]) / 2) % width;
      if (report && lead != placed_lead[w])
        note($sformatf("%s launched at T+%0d, placed for T+%0d", word_place(placed_target[w]), lead,
                       placed_lead[w]));
      if (placed_differs(w) && lead >= -2 && lead <= SWEEP_LEADS + 1)
        sweep_reached[lead]++;
      if (column == width - 2 && lead >= -1 && lead <= 1)
        sweep_waiting++;
    end
  endfunction

  // the sweep still lacks a lead, a count at R-2 to R-4 or writes with column
  // W-1 waiting
  function automatic bit sweep_short();
    count_sweep(1'b0);
    for (int k = 1; k <= SWEEP_LEADS; k++)
      if (sweep_reached[k] == 0)
        return 1'b1;
    for (int k = 2; k <= 4; k++)
      if (sweep_reached[k] < 4)
        return 1'b1;
    return sweep_waiting < 2;
  endfunction

  task automatic check_sweep();
    string leads;
    count_sweep(1'b1);
    leads = "";
    for (int k = -2; k <= SWEEP_LEADS + 1; k++)
      leads = {leads, $sformatf(" %0d", sweep_reached[k])};
    note($sformatf("targets that differ at R-T = -2 to %0d:%s", SWEEP_LEADS + 1, leads));
    note($sformatf("%0d writes with column W-1 waiting in the FIFO, %0d pairs either way", sweep_waiting,
                   either_pairs));
    for (int k = 1; k <= SWEEP_LEADS; k++)
      if (sweep_reached[k] == 0)
        fail($sformatf("bench: no placed write reached T = R-%0d", k));
    for (int k = 2; k <= 4; k++)
      if (sweep_reached[k] < 4)
        fail($sformatf("bench: %0d placed writes reached T = R-%0d, 4 needed", sweep_reached[k], k));
    if (sweep_waiting < 2)
      fail($sformatf("bench: %0d writes with column W-1 waiting, 2 needed", sweep_waiting));
  endtask

  task automatic sweep_frame(input int f, inout int writes, inout int row_ends);
    fork
      send_frame(f, 1'b1);
      for (int y = 1; y <= frame_height[f] - 2; y++)
        sweep_row(f, y, writes, row_ends);
    join
    wait_frame_words(f);
  endtask

  // SOFT_RESET 10 positions into row 3 of frame f. pclk stops 1 ns after bit
  // 23 of the write, before the soft reset begins, so SOFT_RESET_BUSY stays 1
  // until pclk runs again.
  task automatic soft_reset_held(input int f, input bit write_busy, input logic [15:0] busy_value);
    int received;
    logic [15:0] kept;
    kept = conf_min_now();
    fork
      send_frame(f, 1'b1);
      begin
        wait (sending_frame == f && sending_row == 3);
        #(10 * 5 * 2.0 * PCLK_HALF);
        fork
          spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
          begin
            #(bit_23_delay() + 1.0);
            pclk_run = 1'b0;
          end
        join
        received = words_received;
        check_status(STATUS_SOFT_BUSY, STATUS_SOFT_BUSY, "during the soft reset");
        check_register(ADDR_CONF_MIN, kept, 16'hFFFF, "CONF_MIN during the soft reset");
        if (write_busy) begin
          spi_write(ADDR_CONF_MIN, busy_value);
          check_register(ADDR_CONF_MIN, busy_value, 16'hFFFF, "CONF_MIN written during the soft reset");
          check_status(STATUS_SOFT_BUSY, STATUS_SOFT_BUSY, "after the CONF_MIN write during the soft reset");
        end
        stop_stream = 1'b1;
        pclk_run = 1'b1;
        wait_soft_reset(5.0);
        if (words_received - received > 8)
          fail($sformatf("%0d depth words after the soft reset", words_received - received));
        abandon_frame(f);
      end
    join
    stop_stream = 1'b0;
  endtask

  // rst_n low for 30 ns, 25 positions into row 3 of frame f. The first SPI
  // frame starts 1 ns after rst_n rises.
  task automatic chip_reset_in_frame(input int f, input bit write_first, input logic [15:0] value);
    fork
      send_frame(f, 1'b1);
      begin
        wait (sending_frame == f && sending_row == 3);
        #(25 * 5 * 2.0 * PCLK_HALF);
        rst_n = 1'b0;
        abandon_frame(f);
        #(SHORT_RESET_NS);
        rst_n = 1'b1;
        #1.0;
        if (write_first) begin
          spi_write_release(ADDR_CONF_MIN, value, 1, 0.0);
          check_register(ADDR_CONF_MIN, value, 16'hFFFF, "CONF_MIN written first after rst_n");
        end
        else begin
          check_register(ADDR_CONF_MIN, 16'h0000, 16'hFFFF, "CONF_MIN read first after rst_n");
        end
        stop_stream = 1'b1;
      end
    join
    stop_stream = 1'b0;
  endtask

  task automatic run_conf_live();
    logic [15:0] low;
    logic [15:0] middle;
    logic [15:0] high;
    int writes;
    int row_ends;
    int old_at_3;
    int new_at_3;
    int f;
    int fill_change;
    int equal;

    // live writes
    // The slot phase against dclk is fixed from rst_n, so every pair is
    // emitted at R-3, or every pair at R-2. A soft reset restarts the slots at
    // an edge set by the pclk handshake, so one more frame is swept after each
    // soft reset until writes at R-3 have met both and the sweep has reached
    // every lead and count that check_sweep asks for (a row of a 64-pixel
    // frame takes fewer writes at LANES = 4).
    load_case("rows64");
    writes = 0;
    row_ends = 0;
    middle = confidence_rank(0, 0.5);
    note($sformatf("CONF_MIN writes placed against the pairs of frame 0, from 0x%04h", middle));
    spi_write(ADDR_CONF_MIN, middle);
    start_first_frame(0);
    sweep_frame(0, writes, row_ends);
    check_quiet(100);
    check_idle(1, "after swept frame 0");
    tally_sweep(old_at_3, new_at_3);
    for (int attempt = 0; attempt < PHASE_ATTEMPTS && (old_at_3 == 0 || new_at_3 == 0 || sweep_short());
         attempt++) begin
      f = frame_count;
      load_case("rows64");
      #((attempt + 0.5) * clk_period);
      spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
      wait_soft_reset(5.0);
      note($sformatf("swept frame %0d after a soft reset", f));
      start_frame(f);
      sweep_frame(f, writes, row_ends);
      check_quiet(100);
      check_idle(1, $sformatf("after swept frame %0d", f));
      tally_sweep(old_at_3, new_at_3);
    end
    if (old_at_3 == 0 || new_at_3 == 0)
      fail($sformatf("bench: writes at T = R-3 met %0d pairs emitted at R-3 and %0d at R-2, both needed",
                     old_at_3, new_at_3));
    check_sweep();

    // damaged frame
    f = frame_count;
    load_case("overflow");
    for (int i = 0; i < 8; i++)
      load_case("small");
    low = confidence_rank(f, 0.25);
    high = confidence_rank(f, 0.75);
    note($sformatf("CONF_MIN 0x%04h from the blank fill of a damaged frame, 0x%04h before it", high, low));
    spi_write(ADDR_CONF_MIN, low);
    frame_damaged[f] = 1'b1;
    start_first_frame(f);
    fork
      begin
        send_frame(f, 1'b0);
        send_frame(f + 1, 1'b1);
      end
      begin
        arm_next_frame(f + 1);
        wait (expect_index >= frame_out_base[f] + 2 * frame_width[f] * 4);
        spi_write(ADDR_CONF_MIN, high);
        fill_change = conf_changes - 1;
        wait_frame_words(f);
        check_damaged(f, 4);
        if (change_last[fill_change] >= launch_edge[frame_out_base[f + 1] - 2])
          fail($sformatf("bench: CONF_MIN taken at clk edge %0d, after the fill's last pair at %0d",
                         change_last[fill_change], launch_edge[frame_out_base[f + 1] - 2]));
      end
    join
    wait_frame_words(f + 1);
    count_valid(f + 1, high, equal);
    check_quiet(100);
    check_status(STATUS_OVERFLOW, STATUS_FRAME_BITS, "after the frame that follows the damaged one");
    check_register(ADDR_FRAME_COUNT, 16'd3, 16'hFFFF, "after the frame that follows the damaged one");
    spi_write(ADDR_STATUS, STATUS_OVERFLOW);

    // soft resets
    middle = confidence_rank(f + 2, 0.5);
    low = confidence_rank(f + 2, 0.25);
    note($sformatf("soft reset in row 3 at CONF_MIN 0x%04h, read during SOFT_RESET_BUSY and after", middle));
    spi_write(ADDR_CONF_MIN, middle);
    start_first_frame(f + 2);
    soft_reset_held(f + 2, 1'b0, 16'h0000);
    check_register(ADDR_CONF_MIN, middle, 16'hFFFF, "CONF_MIN after the soft reset");
    start_frame(f + 3);
    send_frame(f + 3, 1'b1);
    wait_frame_words(f + 3);
    count_valid(f + 3, middle, equal);

    note($sformatf("soft reset in row 3, CONF_MIN 0x%04h written during SOFT_RESET_BUSY and 0x5A3C first after it",
                   low));
    start_frame(f + 4);
    soft_reset_held(f + 4, 1'b1, low);
    spi_write(ADDR_CONF_MIN, 16'h5A3C);
    check_register(ADDR_CONF_MIN, 16'h5A3C, 16'hFFFF, "CONF_MIN written first after the soft reset");
    start_frame(f + 5);
    send_frame(f + 5, 1'b1);
    wait_frame_words(f + 5);
    count_valid(f + 5, 16'h5A3C, equal);
    check_quiet(100);
    check_idle(1, "after the frames that follow the soft resets");

    // chip resets
    note($sformatf("rst_n in row 3 at CONF_MIN 0x%04h, CONF_MIN read first after it", middle));
    spi_write(ADDR_CONF_MIN, middle);
    start_frame(f + 6);
    chip_reset_in_frame(f + 6, 1'b0, 16'h0000);
    start_first_frame(f + 7);
    send_frame(f + 7, 1'b1);
    wait_frame_words(f + 7);
    count_valid(f + 7, 16'h0000, equal);

    note($sformatf("rst_n in row 3 at CONF_MIN 0x%04h, 0xA5C3 written first after it", middle));
    spi_write(ADDR_CONF_MIN, middle);
    start_frame(f + 8);
    chip_reset_in_frame(f + 8, 1'b1, 16'hA5C3);
    start_first_frame(f + 9);
    send_frame(f + 9, 1'b1);
    wait_frame_words(f + 9);
    count_valid(f + 9, 16'hA5C3, equal);
    check_quiet(100);
    check_idle(1, "after the frame that follows rst_n");
  endtask

  // ---------------------------------------------------------------------------
  // Frame end run
  // ---------------------------------------------------------------------------
  // Frame f must give all its pairs and count within bound clk cycles of the
  // first word of its last row, while frame f + 1 waits after its first
  // position. The soft reset then abandons frame f + 1 alone.
  task automatic end_with_next_paused(input int f, input int bound, input string what);
    int target;
    int received;
    real reference;
    real deadline;

    target = frame_out_base[f] + frame_out_words[f];
    reference = row_start[frame_first_row[f] + frame_height[f] - 1];
    deadline = reference + bound * clk_period;
    while (expect_index < target && $realtime < deadline)
      #100.0;
    if (expect_index < target)
      fail($sformatf("%s: frame %0d gave %0d of %0d depth words within %0d clk cycles of its last row, with frame %0d paused",
                     what, f, expect_index - frame_out_base[f], frame_out_words[f], bound, f + 1));
    else
      note($sformatf("%s: frame %0d gave its last pair %0d clk cycles after its last row, bound %0d", what,
                     f, cycles(seen_time[target - 1] - reference), bound));
    if (frame_damaged[f] && expect_index >= target)
      check_damaged(f, frame_height[f] - 2);
    check_register(ADDR_FRAME_COUNT, 16'd1, 16'hFFFF, $sformatf("%s: frame %0d done", what, f));

    check_quiet(100);
    check_status(frame_damaged[f] ? STATUS_RUNNING | STATUS_OVERFLOW : STATUS_RUNNING, STATUS_FRAME_BITS,
                 $sformatf("%s: frame %0d paused", what, f + 1));
    check_register(ADDR_FRAME_COUNT, 16'd1, 16'hFFFF,
                   $sformatf("%s: frame %0d paused, before the soft reset", what, f + 1));

    received = words_received;
    spi_write(ADDR_CONTROL, CONTROL_SOFT_RESET);
    wait_soft_reset(5.0);
    if (words_received != received)
      fail($sformatf("%s: %0d depth words during the soft reset", what, words_received - received));
    abandon_frame(f);
    abandon_frame(f + 1);
    check_register(ADDR_FRAME_COUNT, 16'd0, 16'hFFFF, $sformatf("%s: after the soft reset", what));
    check_quiet(100);
    if (frame_damaged[f])
      spi_write(ADDR_STATUS, STATUS_OVERFLOW);
  endtask

  task automatic run_frame_end();
    int bound;
    int f;

    // good frame
    note("frame 1 armed during frame 0, position 0 of its row 0 at the pacing limit, then a pause");
    load_rows("small", 3);
    load_rows("small", 3);
    bound = (frame_width[0] + FLUSH_SLOTS + END_SLOTS) * slot + END_CYCLES;
    start_first_frame(0);
    fork
      begin
        send_frame(0, 1'b1);
        send_first_position(1, 0, 1'b1, 0.0);
      end
      arm_next_frame(1);
    join
    end_with_next_paused(0, bound, "good frame");

    // damaged frame
    // Rows 6 and 7 follow row 5 with no pause. Row 7 comes before entering
    // row 5 has been processed and has freed row 2's slot, so it is dropped,
    // and the frame is given up after row 5. Frame 3's position 0 must find
    // the slots released and come inside the 34 flush slots, so it follows
    // row 7 at once (9.6 us after row 5 starts) but no earlier than W + 4
    // slots after row 5. At LANES = 4 the flush ends before position 0 can
    // follow a dropped last row, so the case is left out there.
    if (lanes == 2) begin
      note("frame 2 damaged at its last row, frame 3 stored during its flush, then a pause");
      load_case("rows64");
      load_rows("small", 3);
      bound = (frame_width[2] + FLUSH_SLOTS + END_SLOTS) * slot + END_CYCLES
              + FILL_PAIR_CYCLES * frame_width[2] * (frame_height[2] - 2);
      frame_damaged[2] = 1'b1;
      start_first_frame(2);
      fork
        begin
          for (int row = 0; row < frame_height[2] - 2; row++)
            send_row(2, row, 1'b1, 0.0, 0, -1, 0.0);
          send_row(2, frame_height[2] - 2, 1'b0, 0.0, 0, -1, 0.0);
          send_row(2, frame_height[2] - 1, 1'b0, 0.0, 0, -1, 0.0);
          send_first_position(3, 0, 1'b0, row_start[frame_first_row[2] + frame_height[2] - 3]
                              + (frame_width[2] + 4) * slot * clk_period - $realtime);
        end
        arm_next_frame(3);
      join
      end_with_next_paused(2, bound, "damaged frame");
    end
    else begin
      note("damaged frame left out at LANES = 4");
    end

    // frame after the soft resets
    f = frame_count;
    load_rows("small", 3);
    start_first_frame(f);
    send_frame(f, 1'b1);
    wait_frame_words(f);
    check_quiet(100);
    check_idle(1, "after the frame that follows the soft resets");
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // A two-state simulation from a random start gives an asynchronous reset no
  // edge where its net starts at the active level, and a flop behind a closed
  // clock gate or on an idle sck then keeps its start value. The first pulse,
  // with an SPI frame inside it, brings every domain to a known state, and the
  // second pulse then reaches every reset with an edge.
  task automatic power_on_reset();
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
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
    bist_watch = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.51;
    observe = $test$plusargs("observe");

    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));

    power_on_reset();
    read_lanes();

    // run budgets at LANES = 4, twice the run's length
    case (test_name)
      "workload": watchdog_us = 400.0;
      "rows64":   watchdog_us = 150.0;
      "rows384":  watchdog_us = 350.0;
      "gaps":     watchdog_us = 150.0;
      "offsets":  watchdog_us = 900.0;
      "frames":   watchdog_us = 450.0;
      "overflow": watchdog_us = 380.0;
      "conf_threshold": watchdog_us = 500.0;
      "conf_live":      watchdog_us = 800.0;
      "frame_end":      watchdog_us = 250.0;
      default:    watchdog_us = 600.0;
    endcase
    watchdog_us = watchdog_us * slot / 8;

    case (test_name)
      "workload":  run_workload();
      "rows64":    run_rows("rows64");
      "rows384":   run_rows("rows384");
      "gaps":      run_gaps();
      "offsets":   run_offsets();
      "frames":    run_frames();
      "overflow":  run_overflow();
      "resets":    run_resets();
      "spi":       run_spi();
      "bist":      run_bist();
      "conf_threshold": run_conf_threshold();
      "conf_live":      run_conf_live();
      "frame_end":      run_frame_end();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d depth words received, %0d mismatched", words_received, mismatches));
    note($sformatf("%0d pairs that can carry the valid bit, %0d of them launched directly behind %s",
                   valid_pairs, valid_direct, "the pair before"));
    note($sformatf("%0d pairs of any kind launched directly behind the pair before", direct_pairs));
    if (observe && (bist_ports_found != BIST_PORTS || bist_gates_found != 1))
      fail($sformatf("observers found %0d macro BIST ports and %0d BIST clock gates, expected %0d and 1",
                     bist_ports_found, bist_gates_found, BIST_PORTS));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
