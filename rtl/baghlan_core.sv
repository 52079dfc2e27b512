// -----------------------------------------------------------------------------
// baghlan_core.sv : matcher, memories, interfaces, clocks and resets
// -----------------------------------------------------------------------------
module baghlan_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        sck,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  output logic        dclk,
  output logic        dep_valid,
  output logic [15:0] dep_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in
);

  // Clocks and resets
  logic              pclk_selected;
  logic              sck_selected;
  logic              dclk_div;
  logic              dclk_high;
  logic              clk_reset_n;
  logic              pclk_reset_n;
  logic              sck_reset_n;
  logic              dclk_reset_n;
  logic              match_reset_n;
  logic              pixel_reset_n;
  logic              depth_reset_n;
  logic              soft_reset;
  logic              soft_reset_busy;

  // Register interface
  logic              write_valid;
  logic [6:0]        write_address;
  logic [15:0]       write_data;
  logic [6:0]        read_address;
  logic [15:0]       read_data;
  logic [8:0]        cfg_width;
  logic [11:0]       cfg_height;
  logic [7:0]        cfg_offset;
  logic [15:0]       cfg_conf_min;
  logic              start;
  logic              frame_running;
  logic              frame_armed;
  logic              row_dropped;
  logic              frame_done;

  // Pixel and depth streams
  logic              pos_valid;
  logic [79:0]       pos_data;
  logic              accept;
  logic              pair_valid;
  logic [15:0]       pair_disparity;
  logic [15:0]       pair_confidence;
  logic              pair_ready;
  logic [15:0]       depth_data;
  logic [15:0]       scan_out;

  // Matcher memory ports
  logic [3:0]        line_men;
  logic [3:0]        line_wen;
  logic [3:0]        line_ren;
  logic [3:0][8:0]   line_addr;
  logic [3:0][63:0]  line_din;
  logic [3:0][63:0]  line_rdata;
  logic [5:0]        acc_men;
  logic [5:0]        acc_wen;
  logic [5:0]        acc_ren;
  logic [5:0][8:0]   acc_addr;
  logic [5:0][63:0]  acc_din;
  logic [5:0][63:0]  acc_rdata;
  logic              bl_a_men;
  logic              bl_a_wen;
  logic              bl_a_ren;
  logic              bl_b_men;
  logic              bl_b_wen;
  logic              bl_b_ren;
  logic [8:0]        bl_a_addr;
  logic [8:0]        bl_b_addr;
  logic [31:0]       bl_a_din;
  logic [31:0]       bl_b_din;
  logic [31:0]       bl_a_rdata;
  logic [31:0]       bl_b_rdata;
  logic              br_a_men;
  logic              br_a_wen;
  logic              br_a_ren;
  logic              br_b_men;
  logic              br_b_wen;
  logic              br_b_ren;
  logic [8:0]        br_a_addr;
  logic [8:0]        br_b_addr;
  logic [31:0]       br_a_din;
  logic [31:0]       br_b_din;
  logic [31:0]       br_a_rdata;
  logic [31:0]       br_b_rdata;

  // BIST
  logic              bist_clk;
  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic [11:0]       bist_fail;
  logic              bist_enable;
  logic              bist_access;
  logic              bist_write;
  logic              bist_data;
  logic              bist_first;
  logic              bist_advance;
  logic              bist_descending;
  logic              bist_port_b;
  logic [4:0]        pair_bist_en;
  logic [4:0]        pair_bist_men;
  logic [4:0]        pair_bist_wen;
  logic [4:0]        pair_bist_ren;
  logic [4:0][8:0]   pair_bist_address;
  logic [4:0][63:0]  pair_bist_din;
  logic              best_bist_en;
  logic              best_bist_a_men;
  logic              best_bist_a_wen;
  logic              best_bist_a_ren;
  logic              best_bist_b_men;
  logic              best_bist_b_wen;
  logic              best_bist_b_ren;
  logic [8:0]        best_bist_address;
  logic [31:0]       best_bist_din;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  clock_mux u_pclk_mux (
    .clk_0   (pclk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (pclk_selected)
  );

  clock_mux u_sck_mux (
    .clk_0   (sck),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (sck_selected)
  );

  clock_divider u_clock_divider (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .test_mode (test_mode),
    .dclk_high (dclk_high),
    .dclk_div  (dclk_div)
  );

  assign dclk = dclk_div;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_start || bist_busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_synchronizer u_clk_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (clk_reset_n)
  );

  reset_synchronizer u_pclk_reset_sync (
    .clk       (pclk_selected),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (pclk_reset_n)
  );

  reset_synchronizer u_sck_reset_sync (
    .clk       (sck_selected),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (sck_reset_n)
  );

  reset_synchronizer u_dclk_reset_sync (
    .clk       (dclk_div),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (dclk_reset_n)
  );

  reset_control u_reset_control (
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .pclk            (pclk_selected),
    .pclk_reset_n    (pclk_reset_n),
    .dclk_div        (dclk_div),
    .dclk_reset_n    (dclk_reset_n),
    .soft_reset      (soft_reset),
    .soft_reset_busy (soft_reset_busy),
    .match_reset_n   (match_reset_n),
    .pixel_reset_n   (pixel_reset_n),
    .depth_reset_n   (depth_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Control interface
  // ---------------------------------------------------------------------------

  logic spi_miso_data;

  // MISO is held low in test mode, because the scan shift timing gives the
  // SPI output no budget and the SPI is idle during test.
  assign spi_miso = spi_miso_data & ~test_mode;

  spi_target u_spi_target (
    .sck           (sck_selected),
    .sck_reset_n   (sck_reset_n),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso_data),
    .clk           (clk),
    .reset_n       (clk_reset_n),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_address    (read_address),
    .read_data       (read_data),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_offset      (cfg_offset),
    .cfg_conf_min    (cfg_conf_min),
    .start           (start),
    .frame_running   (frame_running),
    .frame_armed     (frame_armed),
    .row_dropped     (row_dropped),
    .frame_done      (frame_done),
    .soft_reset      (soft_reset),
    .soft_reset_busy (soft_reset_busy),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Pixel input
  // ---------------------------------------------------------------------------

  pixel_input u_pixel_input (
    .pclk         (pclk_selected),
    .pclk_reset_n (pixel_reset_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .clk          (clk),
    .reset_n      (match_reset_n),
    .accept       (accept),
    .pos_valid    (pos_valid),
    .pos_data     (pos_data)
  );

  // ---------------------------------------------------------------------------
  // Matching pipeline
  // ---------------------------------------------------------------------------

  matcher #(
    .LANES (LANES)
  ) u_matcher (
    .clk             (clk),
    .rst_n           (match_reset_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_offset      (cfg_offset),
    .start           (start),
    .frame_running   (frame_running),
    .frame_armed     (frame_armed),
    .row_dropped     (row_dropped),
    .frame_done      (frame_done),
    .pos_valid       (pos_valid),
    .pos_data        (pos_data),
    .accept          (accept),
    .pair_valid      (pair_valid),
    .pair_disparity  (pair_disparity),
    .pair_confidence (pair_confidence),
    .pair_ready      (pair_ready),
    .line_men        (line_men),
    .line_wen        (line_wen),
    .line_ren        (line_ren),
    .line_addr       (line_addr),
    .line_din        (line_din),
    .line_rdata      (line_rdata),
    .acc_men         (acc_men),
    .acc_wen         (acc_wen),
    .acc_ren         (acc_ren),
    .acc_addr        (acc_addr),
    .acc_din         (acc_din),
    .acc_rdata       (acc_rdata),
    .bl_a_men        (bl_a_men),
    .bl_a_wen        (bl_a_wen),
    .bl_a_ren        (bl_a_ren),
    .bl_b_men        (bl_b_men),
    .bl_b_wen        (bl_b_wen),
    .bl_b_ren        (bl_b_ren),
    .bl_a_addr       (bl_a_addr),
    .bl_b_addr       (bl_b_addr),
    .bl_a_din        (bl_a_din),
    .bl_b_din        (bl_b_din),
    .bl_a_rdata      (bl_a_rdata),
    .bl_b_rdata      (bl_b_rdata),
    .br_a_men        (br_a_men),
    .br_a_wen        (br_a_wen),
    .br_a_ren        (br_a_ren),
    .br_b_men        (br_b_men),
    .br_b_wen        (br_b_wen),
    .br_b_ren        (br_b_ren),
    .br_a_addr       (br_a_addr),
    .br_b_addr       (br_b_addr),
    .br_a_din        (br_a_din),
    .br_b_din        (br_b_din),
    .br_a_rdata      (br_a_rdata),
    .br_b_rdata      (br_b_rdata)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  // Line memories
  sram_512x64 u_line0 (
    .clk       (clk),
    .men       (line_men[0]),
    .wen       (line_wen[0]),
    .ren       (line_ren[0]),
    .addr      (line_addr[0]),
    .din       (line_din[0]),
    .rdata     (line_rdata[0]),
    .bist_en   (pair_bist_en[0]),
    .bist_men  (pair_bist_men[0]),
    .bist_wen  (pair_bist_wen[0]),
    .bist_ren  (pair_bist_ren[0]),
    .bist_addr (pair_bist_address[0]),
    .bist_din  (pair_bist_din[0])
  );

  sram_512x64 u_line1 (
    .clk       (clk),
    .men       (line_men[1]),
    .wen       (line_wen[1]),
    .ren       (line_ren[1]),
    .addr      (line_addr[1]),
    .din       (line_din[1]),
    .rdata     (line_rdata[1]),
    .bist_en   (pair_bist_en[0]),
    .bist_men  (pair_bist_men[0]),
    .bist_wen  (pair_bist_wen[0]),
    .bist_ren  (pair_bist_ren[0]),
    .bist_addr (pair_bist_address[0]),
    .bist_din  (pair_bist_din[0])
  );

  sram_512x64 u_line2 (
    .clk       (clk),
    .men       (line_men[2]),
    .wen       (line_wen[2]),
    .ren       (line_ren[2]),
    .addr      (line_addr[2]),
    .din       (line_din[2]),
    .rdata     (line_rdata[2]),
    .bist_en   (pair_bist_en[1]),
    .bist_men  (pair_bist_men[1]),
    .bist_wen  (pair_bist_wen[1]),
    .bist_ren  (pair_bist_ren[1]),
    .bist_addr (pair_bist_address[1]),
    .bist_din  (pair_bist_din[1])
  );

  sram_512x64 u_line3 (
    .clk       (clk),
    .men       (line_men[3]),
    .wen       (line_wen[3]),
    .ren       (line_ren[3]),
    .addr      (line_addr[3]),
    .din       (line_din[3]),
    .rdata     (line_rdata[3]),
    .bist_en   (pair_bist_en[1]),
    .bist_men  (pair_bist_men[1]),
    .bist_wen  (pair_bist_wen[1]),
    .bist_ren  (pair_bist_ren[1]),
    .bist_addr (pair_bist_address[1]),
    .bist_din  (pair_bist_din[1])
  );

  // Accumulator banks
  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc0 (
    .clk       (clk),
    .men       (acc_men[0]),
    .wen       (acc_wen[0]),
    .ren       (acc_ren[0]),
    .addr      (acc_addr[0]),
    .din       (acc_din[0]),
    .rdata     (acc_rdata[0]),
    .bist_en   (pair_bist_en[2]),
    .bist_men  (pair_bist_men[2]),
    .bist_wen  (pair_bist_wen[2]),
    .bist_ren  (pair_bist_ren[2]),
    .bist_addr (pair_bist_address[2]),
    .bist_din  (pair_bist_din[2])
  );

  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc1 (
    .clk       (clk),
    .men       (acc_men[1]),
    .wen       (acc_wen[1]),
    .ren       (acc_ren[1]),
    .addr      (acc_addr[1]),
    .din       (acc_din[1]),
    .rdata     (acc_rdata[1]),
    .bist_en   (pair_bist_en[2]),
    .bist_men  (pair_bist_men[2]),
    .bist_wen  (pair_bist_wen[2]),
    .bist_ren  (pair_bist_ren[2]),
    .bist_addr (pair_bist_address[2]),
    .bist_din  (pair_bist_din[2])
  );

  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc2 (
    .clk       (clk),
    .men       (acc_men[2]),
    .wen       (acc_wen[2]),
    .ren       (acc_ren[2]),
    .addr      (acc_addr[2]),
    .din       (acc_din[2]),
    .rdata     (acc_rdata[2]),
    .bist_en   (pair_bist_en[3]),
    .bist_men  (pair_bist_men[3]),
    .bist_wen  (pair_bist_wen[3]),
    .bist_ren  (pair_bist_ren[3]),
    .bist_addr (pair_bist_address[3]),
    .bist_din  (pair_bist_din[3])
  );

  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc3 (
    .clk       (clk),
    .men       (acc_men[3]),
    .wen       (acc_wen[3]),
    .ren       (acc_ren[3]),
    .addr      (acc_addr[3]),
    .din       (acc_din[3]),
    .rdata     (acc_rdata[3]),
    .bist_en   (pair_bist_en[3]),
    .bist_men  (pair_bist_men[3]),
    .bist_wen  (pair_bist_wen[3]),
    .bist_ren  (pair_bist_ren[3]),
    .bist_addr (pair_bist_address[3]),
    .bist_din  (pair_bist_din[3])
  );

  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc4 (
    .clk       (clk),
    .men       (acc_men[4]),
    .wen       (acc_wen[4]),
    .ren       (acc_ren[4]),
    .addr      (acc_addr[4]),
    .din       (acc_din[4]),
    .rdata     (acc_rdata[4]),
    .bist_en   (pair_bist_en[4]),
    .bist_men  (pair_bist_men[4]),
    .bist_wen  (pair_bist_wen[4]),
    .bist_ren  (pair_bist_ren[4]),
    .bist_addr (pair_bist_address[4]),
    .bist_din  (pair_bist_din[4])
  );

  sram_512x64 #(
    .CLEAR_UNREAD (1'b1)
  ) u_acc5 (
    .clk       (clk),
    .men       (acc_men[5]),
    .wen       (acc_wen[5]),
    .ren       (acc_ren[5]),
    .addr      (acc_addr[5]),
    .din       (acc_din[5]),
    .rdata     (acc_rdata[5]),
    .bist_en   (pair_bist_en[4]),
    .bist_men  (pair_bist_men[4]),
    .bist_wen  (pair_bist_wen[4]),
    .bist_ren  (pair_bist_ren[4]),
    .bist_addr (pair_bist_address[4]),
    .bist_din  (pair_bist_din[4])
  );

  // Winner memories
  sram_2p_512x32 u_best_left (
    .clk         (clk),
    .a_men       (bl_a_men),
    .a_wen       (bl_a_wen),
    .a_ren       (bl_a_ren),
    .a_addr      (bl_a_addr),
    .a_din       (bl_a_din),
    .a_rdata     (bl_a_rdata),
    .b_men       (bl_b_men),
    .b_wen       (bl_b_wen),
    .b_ren       (bl_b_ren),
    .b_addr      (bl_b_addr),
    .b_din       (bl_b_din),
    .b_rdata     (bl_b_rdata),
    .a_bist_en   (best_bist_en),
    .a_bist_men  (best_bist_a_men),
    .a_bist_wen  (best_bist_a_wen),
    .a_bist_ren  (best_bist_a_ren),
    .a_bist_addr (best_bist_address),
    .a_bist_din  (best_bist_din),
    .b_bist_en   (best_bist_en),
    .b_bist_men  (best_bist_b_men),
    .b_bist_wen  (best_bist_b_wen),
    .b_bist_ren  (best_bist_b_ren),
    .b_bist_addr (best_bist_address),
    .b_bist_din  (best_bist_din)
  );

  sram_2p_512x32 u_best_right (
    .clk         (clk),
    .a_men       (br_a_men),
    .a_wen       (br_a_wen),
    .a_ren       (br_a_ren),
    .a_addr      (br_a_addr),
    .a_din       (br_a_din),
    .a_rdata     (br_a_rdata),
    .b_men       (br_b_men),
    .b_wen       (br_b_wen),
    .b_ren       (br_b_ren),
    .b_addr      (br_b_addr),
    .b_din       (br_b_din),
    .b_rdata     (br_b_rdata),
    .a_bist_en   (best_bist_en),
    .a_bist_men  (best_bist_a_men),
    .a_bist_wen  (best_bist_a_wen),
    .a_bist_ren  (best_bist_a_ren),
    .a_bist_addr (best_bist_address),
    .a_bist_din  (best_bist_din),
    .b_bist_en   (best_bist_en),
    .b_bist_men  (best_bist_b_men),
    .b_bist_wen  (best_bist_b_wen),
    .b_bist_ren  (best_bist_b_ren),
    .b_bist_addr (best_bist_address),
    .b_bist_din  (best_bist_din)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  bist_controller u_bist_controller (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b)
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_bist_line01 (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (pair_bist_en[0]),
    .a_men      (pair_bist_men[0]),
    .a_wen      (pair_bist_wen[0]),
    .a_ren      (pair_bist_ren[0]),
    .b_men      (),
    .b_wen      (),
    .b_ren      (),
    .address    (pair_bist_address[0]),
    .din        (pair_bist_din[0]),
    .a_rdata    (line_rdata[1:0]),
    .b_rdata    ('0),
    .fail       (bist_fail[1:0])
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_bist_line23 (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (pair_bist_en[1]),
    .a_men      (pair_bist_men[1]),
    .a_wen      (pair_bist_wen[1]),
    .a_ren      (pair_bist_ren[1]),
    .b_men      (),
    .b_wen      (),
    .b_ren      (),
    .address    (pair_bist_address[1]),
    .din        (pair_bist_din[1]),
    .a_rdata    (line_rdata[3:2]),
    .b_rdata    ('0),
    .fail       (bist_fail[3:2])
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_bist_acc01 (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (pair_bist_en[2]),
    .a_men      (pair_bist_men[2]),
    .a_wen      (pair_bist_wen[2]),
    .a_ren      (pair_bist_ren[2]),
    .b_men      (),
    .b_wen      (),
    .b_ren      (),
    .address    (pair_bist_address[2]),
    .din        (pair_bist_din[2]),
    .a_rdata    (acc_rdata[1:0]),
    .b_rdata    ('0),
    .fail       (bist_fail[5:4])
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_bist_acc23 (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (pair_bist_en[3]),
    .a_men      (pair_bist_men[3]),
    .a_wen      (pair_bist_wen[3]),
    .a_ren      (pair_bist_ren[3]),
    .b_men      (),
    .b_wen      (),
    .b_ren      (),
    .address    (pair_bist_address[3]),
    .din        (pair_bist_din[3]),
    .a_rdata    (acc_rdata[3:2]),
    .b_rdata    ('0),
    .fail       (bist_fail[7:6])
  );

  bist_collar #(
    .WIDTH    (64),
    .TWO_PORT (1'b0)
  ) u_bist_acc45 (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (pair_bist_en[4]),
    .a_men      (pair_bist_men[4]),
    .a_wen      (pair_bist_wen[4]),
    .a_ren      (pair_bist_ren[4]),
    .b_men      (),
    .b_wen      (),
    .b_ren      (),
    .address    (pair_bist_address[4]),
    .din        (pair_bist_din[4]),
    .a_rdata    (acc_rdata[5:4]),
    .b_rdata    ('0),
    .fail       (bist_fail[9:8])
  );

  bist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_bist_best (
    .clk        (bist_clk),
    .reset_n    (clk_reset_n),
    .clear      (bist_start),
    .enable     (bist_enable),
    .access     (bist_access),
    .write      (bist_write),
    .data       (bist_data),
    .first      (bist_first),
    .advance    (bist_advance),
    .descending (bist_descending),
    .port_b     (bist_port_b),
    .bist_en    (best_bist_en),
    .a_men      (best_bist_a_men),
    .a_wen      (best_bist_a_wen),
    .a_ren      (best_bist_a_ren),
    .b_men      (best_bist_b_men),
    .b_wen      (best_bist_b_wen),
    .b_ren      (best_bist_b_ren),
    .address    (best_bist_address),
    .din        (best_bist_din),
    .a_rdata    ({br_a_rdata, bl_a_rdata}),
    .b_rdata    ({br_b_rdata, bl_b_rdata}),
    .fail       (bist_fail[11:10])
  );

  // ---------------------------------------------------------------------------
  // Depth output
  // ---------------------------------------------------------------------------

  depth_output u_depth_output (
    .clk             (clk),
    .reset_n         (match_reset_n),
    .dclk_high       (dclk_high),
    .pair_valid      (pair_valid),
    .pair_disparity  (pair_disparity),
    .pair_confidence (pair_confidence),
    .pair_ready      (pair_ready),
    .conf_min        (cfg_conf_min),
    .dclk_div        (dclk_div),
    .dclk_reset_n    (depth_reset_n),
    .dep_valid       (dep_valid),
    .dep_data        (depth_data)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // The chains start on scan_in and end on scan_out. Both are connected by
  // the back end after scan stitching, so scan_out is tied low here.
  assign scan_out = '0;

  for (genvar i = 0; i < 16; i++) begin : g_scan_mux
    scan_mux u_mux (
      .functional_data (depth_data[i]),
      .scan_data       (scan_out[i]),
      .select          (test_mode),
      .data_out        (dep_data[i])
    );
  end

endmodule
