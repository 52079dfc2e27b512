// -----------------------------------------------------------------------------
// depth_output.sv : pixel pair FIFO and depth bus registers
// -----------------------------------------------------------------------------
module depth_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        dclk_high,
  input  logic        pair_valid,
  input  logic [15:0] pair_disparity,
  input  logic [15:0] pair_confidence,
  output logic        pair_ready,
  input  logic [15:0] conf_min,
  input  logic        dclk_div,
  input  logic        dclk_reset_n,
  output logic        dep_valid,
  output logic [15:0] dep_data
);

  localparam int DEPTH = 8;

  logic [15:0] disparity_checked;
  logic [31:0] storage [DEPTH];
  logic [2:0]  write_address;
  logic [2:0]  read_address;
  logic [2:0]  read_next;
  logic [31:0] head_next;
  logic [3:0]  count;
  logic        push;
  logic        pop;
  logic        empty;
  logic [31:0] head;
  logic        second;
  logic        word_valid;
  logic [15:0] word;
  logic        bus_valid;
  logic [15:0] bus_data;

  // ---------------------------------------------------------------------------
  // Pair FIFO
  // ---------------------------------------------------------------------------

  assign empty      = count == '0;
  assign push       = pair_valid && count != 4'(DEPTH);
  assign pop        = dclk_high && second;
  assign pair_ready = count <= 4'(DEPTH - 2);

  // A pair whose confidence is below CONF_MIN enters without its valid bit
  assign disparity_checked = {pair_disparity[15] && pair_confidence >= conf_min, pair_disparity[14:0]};

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_address] <= {disparity_checked, pair_confidence};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      read_address  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_address <= write_address + 3'd1;
      end
      if (pop) begin
        read_address <= read_address + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // The head pair is registered next to the storage, so the serializer reads
  // no storage multiplexer. A pair pushed into an empty FIFO goes straight in.
  assign read_next = pop ? read_address + 3'd1 : read_address;
  assign head_next = (push && write_address == read_next) ? {disparity_checked, pair_confidence} : storage[read_next];

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  // ---------------------------------------------------------------------------
  // Word serializer
  // ---------------------------------------------------------------------------

  // The word changes only at clk edges on which dclk_div falls, so it is
  // stable for half a dclk period around every rising dclk_div edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      second     <= 1'b0;
      word_valid <= 1'b0;
      word       <= '0;
    end else if (dclk_high) begin
      if (second) begin
        second     <= 1'b0;
        word_valid <= 1'b1;
        word       <= head[15:0];
      end else if (!empty) begin
        second     <= 1'b1;
        word_valid <= 1'b1;
        word       <= head[31:16];
      end else begin
        word_valid <= 1'b0;
        word       <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Depth bus registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge dclk_div or negedge dclk_reset_n) begin
    if (!dclk_reset_n) begin
      bus_valid <= 1'b0;
      bus_data  <= '0;
    end else begin
      bus_valid <= word_valid;
      bus_data  <= word;
    end
  end

  // Hold delay against the forwarded clock
  delay_line u_valid_delay (
    .a (bus_valid),
    .x (dep_valid)
  );

  for (genvar i = 0; i < 16; i++) begin : g_data_delay
    delay_line u_delay (
      .a (bus_data[i]),
      .x (dep_data[i])
    );
  end

endmodule
