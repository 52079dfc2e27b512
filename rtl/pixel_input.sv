// -----------------------------------------------------------------------------
// pixel_input.sv : pixel bus capture, FIFO and position assembly
// -----------------------------------------------------------------------------
module pixel_input (
  input  logic        pclk,
  input  logic        pclk_reset_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        accept,
  output logic        pos_valid,
  output logic [79:0] pos_data
);

  localparam int DEPTH = 8;

  logic        word_valid;
  logic [15:0] word;
  logic [15:0] storage [DEPTH];
  logic        write;
  logic [3:0]  write_binary;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_clk;
  logic [3:0]  read_binary;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_pclk;
  logic        full;
  logic        empty;
  logic [15:0] fifo_word;
  logic [2:0]  word_count;

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------

  // Bus capture
  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= pix_valid;
      word       <= pix_data;
    end
  end

  // FIFO write
  assign full       = write_gray == {~read_gray_pclk[3:2], read_gray_pclk[1:0]};
  assign write      = word_valid && !full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge pclk or negedge pclk_reset_n) begin
    if (!pclk_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (write) begin
      storage[write_binary[2:0]] <= word;
    end
  end

  synchronizer #(
    .WIDTH (4)
  ) u_read_sync (
    .clk     (pclk),
    .reset_n (pclk_reset_n),
    .d       (read_gray),
    .q       (read_gray_pclk)
  );

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (4)
  ) u_write_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (write_gray),
    .q       (write_gray_clk)
  );

  // FIFO read
  assign empty     = read_gray == write_gray_clk;
  assign read_next = read_binary + 4'd1;
  assign fifo_word = storage[read_binary[2:0]];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!empty) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  // Position assembly
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
      pos_valid  <= 1'b0;
      pos_data   <= '0;
    end else begin
      pos_valid <= 1'b0;
      if (!accept) begin
        word_count <= '0;
      end else if (!empty) begin
        for (int part = 0; part < 5; part++) begin
          if (word_count == 3'(part)) begin
            pos_data[16*part +: 16] <= fifo_word;
          end
        end
        if (word_count == 3'd4) begin
          word_count <= '0;
          pos_valid  <= 1'b1;
        end else begin
          word_count <= word_count + 3'd1;
        end
      end
    end
  end

endmodule
