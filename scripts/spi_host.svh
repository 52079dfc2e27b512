// -----------------------------------------------------------------------------
// spi_host.svh : SPI mode 0 host tasks for the check harnesses
// -----------------------------------------------------------------------------
// The including module declares sck, spi_cs_n, spi_mosi and spi_miso.

localparam real SCK_HALF  = 25.0;
localparam real SCK_LEAD  = 30.0;
localparam real MOSI_HOLD = 5.0;

task automatic spi_frame(input logic [31:0] mosi_bits, input int bit_count,
                         output logic [31:0] miso_bits);
  miso_bits = '0;
  spi_cs_n = 1'b0;
  spi_mosi = mosi_bits[31];
  #(SCK_LEAD);

  for (int i = 0; i < bit_count; i++) begin
    miso_bits = {miso_bits[30:0], spi_miso};
    sck = 1'b1;
    #(MOSI_HOLD);
    spi_mosi = i < 31 ? mosi_bits[30 - i] : 1'b0;
    #(SCK_HALF - MOSI_HOLD);
    sck = 1'b0;
    #(SCK_HALF);
  end

  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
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
