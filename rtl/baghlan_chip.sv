// -----------------------------------------------------------------------------
// baghlan_chip.sv : pad ring and core
// -----------------------------------------------------------------------------
module baghlan_chip #(
  parameter int LANES = 2
) (
  input  wire        pclk,
  input  wire        pix_valid,
  input  wire [15:0] pix_data,
  output wire        dclk,
  output wire        dep_valid,
  output wire [15:0] dep_data,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic        pclk_core;
  logic        pix_valid_core;
  logic [15:0] pix_data_core;
  logic        dclk_core;
  logic        dep_valid_core;
  logic [15:0] dep_data_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        test_mode_core;
  logic        scan_en_core;

  // ---------------------------------------------------------------------------
  // West side, south to north
  // ---------------------------------------------------------------------------

  (* keep *) pad_vss     u_pad_vss_w0         ();
  (* keep *) pad_vdd     u_pad_vdd_w0         ();
  pad_in                 u_pad_pix_data_0     (.pad (pix_data[0]),        .core (pix_data_core[0]));
  pad_in                 u_pad_pix_data_1     (.pad (pix_data[1]),        .core (pix_data_core[1]));
  pad_in                 u_pad_pix_data_2     (.pad (pix_data[2]),        .core (pix_data_core[2]));
  pad_in                 u_pad_pix_data_3     (.pad (pix_data[3]),        .core (pix_data_core[3]));
  pad_in                 u_pad_pix_data_4     (.pad (pix_data[4]),        .core (pix_data_core[4]));
  pad_in                 u_pad_pix_data_5     (.pad (pix_data[5]),        .core (pix_data_core[5]));
  pad_in                 u_pad_pix_data_6     (.pad (pix_data[6]),        .core (pix_data_core[6]));
  pad_in                 u_pad_pix_data_7     (.pad (pix_data[7]),        .core (pix_data_core[7]));
  (* keep *) pad_iovdd   u_pad_iovdd_w0       ();
  pad_in                 u_pad_pclk           (.pad (pclk),               .core (pclk_core));
  pad_in                 u_pad_pix_valid      (.pad (pix_valid),          .core (pix_valid_core));
  (* keep *) pad_iovss   u_pad_iovss_w0       ();
  pad_in                 u_pad_pix_data_8     (.pad (pix_data[8]),        .core (pix_data_core[8]));
  pad_in                 u_pad_pix_data_9     (.pad (pix_data[9]),        .core (pix_data_core[9]));
  pad_in                 u_pad_pix_data_10    (.pad (pix_data[10]),       .core (pix_data_core[10]));
  pad_in                 u_pad_pix_data_11    (.pad (pix_data[11]),       .core (pix_data_core[11]));
  pad_in                 u_pad_pix_data_12    (.pad (pix_data[12]),       .core (pix_data_core[12]));
  pad_in                 u_pad_pix_data_13    (.pad (pix_data[13]),       .core (pix_data_core[13]));
  pad_in                 u_pad_pix_data_14    (.pad (pix_data[14]),       .core (pix_data_core[14]));
  pad_in                 u_pad_pix_data_15    (.pad (pix_data[15]),       .core (pix_data_core[15]));

  // ---------------------------------------------------------------------------
  // East side, south to north
  // ---------------------------------------------------------------------------

  (* keep *) pad_iovss   u_pad_iovss_e0       ();
  (* keep *) pad_iovdd   u_pad_iovdd_e0       ();
  pad_out                u_pad_dep_data_0     (.core (dep_data_core[0]),  .pad (dep_data[0]));
  pad_out                u_pad_dep_data_1     (.core (dep_data_core[1]),  .pad (dep_data[1]));
  pad_out                u_pad_dep_data_2     (.core (dep_data_core[2]),  .pad (dep_data[2]));
  pad_out                u_pad_dep_data_3     (.core (dep_data_core[3]),  .pad (dep_data[3]));
  pad_out                u_pad_dep_data_4     (.core (dep_data_core[4]),  .pad (dep_data[4]));
  pad_out                u_pad_dep_data_5     (.core (dep_data_core[5]),  .pad (dep_data[5]));
  pad_out                u_pad_dep_data_6     (.core (dep_data_core[6]),  .pad (dep_data[6]));
  pad_out                u_pad_dep_data_7     (.core (dep_data_core[7]),  .pad (dep_data[7]));
  (* keep *) pad_vdd     u_pad_vdd_e0         ();
  (* keep *) pad_vss     u_pad_vss_e0         ();
  pad_out                u_pad_dclk           (.core (dclk_core),         .pad (dclk));
  pad_out                u_pad_dep_valid      (.core (dep_valid_core),    .pad (dep_valid));
  (* keep *) pad_iovss   u_pad_iovss_e1       ();
  (* keep *) pad_iovdd   u_pad_iovdd_e1       ();
  pad_out                u_pad_dep_data_8     (.core (dep_data_core[8]),  .pad (dep_data[8]));
  pad_out                u_pad_dep_data_9     (.core (dep_data_core[9]),  .pad (dep_data[9]));
  pad_out                u_pad_dep_data_10    (.core (dep_data_core[10]), .pad (dep_data[10]));
  pad_out                u_pad_dep_data_11    (.core (dep_data_core[11]), .pad (dep_data[11]));
  pad_out                u_pad_dep_data_12    (.core (dep_data_core[12]), .pad (dep_data[12]));
  pad_out                u_pad_dep_data_13    (.core (dep_data_core[13]), .pad (dep_data[13]));
  pad_out                u_pad_dep_data_14    (.core (dep_data_core[14]), .pad (dep_data[14]));
  pad_out                u_pad_dep_data_15    (.core (dep_data_core[15]), .pad (dep_data[15]));

  // ---------------------------------------------------------------------------
  // South side, west to east
  // ---------------------------------------------------------------------------

  (* keep *) pad_vdd     u_pad_vdd_s0         ();
  (* keep *) pad_vss     u_pad_vss_s0         ();
  (* keep *) pad_iovdd   u_pad_iovdd_s0       ();
  (* keep *) pad_iovss   u_pad_iovss_s0       ();
  pad_in                 u_pad_clk            (.pad (clk),                .core (clk_core));
  pad_in                 u_pad_rst_n          (.pad (rst_n),              .core (rst_n_core));
  pad_in                 u_pad_sck            (.pad (sck),                .core (sck_core));
  pad_in                 u_pad_spi_cs_n       (.pad (spi_cs_n),           .core (spi_cs_n_core));
  pad_in                 u_pad_spi_mosi       (.pad (spi_mosi),           .core (spi_mosi_core));
  pad_out_4ma            u_pad_spi_miso       (.core (spi_miso_core),     .pad (spi_miso));
  pad_in                 u_pad_test_mode      (.pad (test_mode),          .core (test_mode_core));
  pad_in                 u_pad_scan_en        (.pad (scan_en),            .core (scan_en_core));
  (* keep *) pad_iovdd   u_pad_iovdd_s1       ();
  (* keep *) pad_iovss   u_pad_iovss_s1       ();
  (* keep *) pad_vdd     u_pad_vdd_s1         ();
  (* keep *) pad_vss     u_pad_vss_s1         ();

  // ---------------------------------------------------------------------------
  // North side, west to east
  // ---------------------------------------------------------------------------

  (* keep *) pad_vdd     u_pad_vdd_n0         ();
  (* keep *) pad_vss     u_pad_vss_n0         ();
  (* keep *) pad_iovdd   u_pad_iovdd_n0       ();
  (* keep *) pad_iovss   u_pad_iovss_n0       ();
  (* keep *) pad_vdd     u_pad_vdd_n1         ();
  (* keep *) pad_vss     u_pad_vss_n1         ();

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------


  baghlan_core #(
    .LANES (LANES)
  ) u_core (
    .clk       (clk_core),
    .pclk      (pclk_core),
    .sck       (sck_core),
    .rst_n     (rst_n_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .pix_valid (pix_valid_core),
    .pix_data  (pix_data_core),
    .dclk      (dclk_core),
    .dep_valid (dep_valid_core),
    .dep_data  (dep_data_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (pix_data_core)
  );

endmodule
