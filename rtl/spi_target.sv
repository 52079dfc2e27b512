// -----------------------------------------------------------------------------
// spi_target.sv : SPI mode 0 target and clk-domain handshake
// -----------------------------------------------------------------------------
module spi_target (
  input  logic        sck,
  input  logic        sck_reset_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        reset_n,
  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data
);

  logic        miso_clear;
  logic [4:0]  bit_count;
  logic        command_read;
  logic [21:0] shift;
  logic        response_ready;
  logic        write_toggle;
  logic        read_toggle;
  logic        response_toggle;
  logic        response_toggle_sck;
  logic        write_toggle_clk;
  logic        write_toggle_seen;
  logic        read_toggle_clk;
  logic        read_toggle_seen;
  logic        read_valid;
  logic [15:0] read_hold;

  // ---------------------------------------------------------------------------
  // Frame logic
  // ---------------------------------------------------------------------------

  // Only spi_cs_n clears the bit counter and shift register, because the sck
  // reset synchronizer releases on sck edges and would swallow the first bits
  // of a frame. MISO is first loaded at bit 15, so rst_n clears it as well.
  assign miso_clear     = spi_cs_n || !sck_reset_n;
  assign response_ready = response_toggle_sck == read_toggle;

  // Bit counter saturates, so bits after the last one are ignored
  always_ff @(posedge sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= '0;
    end else if (bit_count != 5'd31) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // Command bit and shift register
  always_ff @(posedge sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      command_read <= 1'b0;
      shift        <= '0;
    end else begin
      if (bit_count == 5'd0) begin
        command_read <= spi_mosi;
      end
      if (command_read && bit_count == 5'd15) begin
        shift[14:0] <= read_hold[14:0] & {15{response_ready}};
      end else begin
        shift <= {shift[20:0], spi_mosi};
      end
    end
  end

  // MISO is launched on the edge at which the host samples the previous bit
  always_ff @(posedge sck or posedge miso_clear) begin
    if (miso_clear) begin
      spi_miso <= 1'b0;
    end else if (command_read && bit_count == 5'd15) begin
      spi_miso <= response_ready && read_hold[15];
    end else if (command_read && bit_count >= 5'd16 && bit_count <= 5'd30) begin
      spi_miso <= shift[14];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests and holding registers
  // ---------------------------------------------------------------------------

  // A write completed at the last edge survives spi_cs_n rising at once,
  // because these registers ignore spi_cs_n.
  always_ff @(posedge sck or negedge sck_reset_n) begin
    if (!sck_reset_n) begin
      write_toggle  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else if (!command_read && bit_count == 5'd23) begin
      write_toggle  <= ~write_toggle;
      write_address <= shift[21:15];
      write_data    <= {shift[14:0], spi_mosi};
    end
  end

  always_ff @(posedge sck or negedge sck_reset_n) begin
    if (!sck_reset_n) begin
      read_toggle  <= 1'b0;
      read_address <= '0;
    end else if (command_read && bit_count == 5'd7) begin
      read_toggle  <= ~read_toggle;
      read_address <= {shift[5:0], spi_mosi};
    end
  end

  synchronizer u_response_sync (
    .clk     (sck),
    .reset_n (sck_reset_n),
    .d       (response_toggle),
    .q       (response_toggle_sck)
  );

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  synchronizer u_write_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (write_toggle),
    .q       (write_toggle_clk)
  );

  synchronizer u_read_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (read_toggle),
    .q       (read_toggle_clk)
  );

  assign write_valid = write_toggle_clk != write_toggle_seen;
  assign read_valid  = read_toggle_clk != read_toggle_seen;

  // Toggle edge detect, read capture and response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      read_hold         <= '0;
      response_toggle   <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_clk;
      read_toggle_seen  <= read_toggle_clk;
      if (read_valid) begin
        read_hold       <= read_data;
        response_toggle <= read_toggle_clk;
      end
    end
  end

endmodule
