// -----------------------------------------------------------------------------
// row_writer.sv : frame counting, row slot allocation, row queue
// -----------------------------------------------------------------------------
module row_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [7:0]  cfg_offset,
  input  logic        start,
  output logic        accept,
  output logic        frame_armed,
  output logic        frame_begin,
  output logic        row_dropped,

  input  logic        pos_valid,
  output logic        store_valid,
  output logic [2:0]  store_slot,
  output logic [8:0]  store_column,
  output logic        store_last,

  output logic        allocate,
  output logic [2:0]  allocate_slot,
  input  logic [4:0]  slot_release,

  output logic [3:0]  frame_damaged,
  output logic        head_valid,
  output logic        head_marker,
  output logic [1:0]  head_frame,
  output logic [2:0]  head_slot,
  output logic [11:0] head_row,
  output logic [8:0]  head_width,
  output logic [11:0] head_height,
  output logic [7:0]  head_offset,
  input  logic        head_pop
);

  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Frame sets
  // ---------------------------------------------------------------------------
  logic [8:0]  armed_width;
  logic [11:0] armed_height;
  logic [7:0]  armed_offset;
  logic [8:0]  width;
  logic [11:0] height;
  logic [7:0]  offset;
  logic [1:0]  frame;
  logic [11:0] row;
  logic [8:0]  column;
  logic        damaged;
  logic        row_stored;
  logic [2:0]  row_slot;
  logic [4:0]  occupied;

  // ---------------------------------------------------------------------------
  // Row start decision
  // ---------------------------------------------------------------------------
  logic [3:0] queue_count;
  logic       queue_room;
  logic       taking;
  logic       row_start;
  logic       slot_free;
  logic [2:0] free_slot;
  logic       can_store;
  logic       push_row;
  logic       push_marker;
  logic       drop;
  logic       row_end;
  logic       frame_end;
  logic       idle_next;

  always_comb begin
    slot_free = 1'b0;
    free_slot = 3'd0;
    for (int s = 4; s >= 0; s--) begin
      if (!occupied[s]) begin
        slot_free = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  assign queue_room  = queue_count < 4'(QUEUE_DEPTH);
  assign taking      = accept && pos_valid;
  assign row_start   = taking && column == 9'd0;
  assign can_store   = !damaged && slot_free && queue_room;
  assign push_row    = row_start && can_store;
  assign drop        = row_start && !can_store && !damaged;
  assign push_marker = drop && queue_room;
  assign row_end     = taking && column == width - 9'd1;
  assign frame_end   = row_end && row == height - 12'd1;
  assign idle_next   = !accept || (frame_end && !frame_armed);

  assign store_valid   = taking && (row_start ? can_store : row_stored);
  assign store_slot    = row_start ? free_slot : row_slot;
  assign store_column  = column;
  assign store_last    = column == width - 9'd1;
  assign allocate      = push_row;
  assign allocate_slot = free_slot;

  // ---------------------------------------------------------------------------
  // Framing by count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept       <= 1'b0;
      frame_armed  <= 1'b0;
      frame_begin  <= 1'b0;
      row_dropped  <= 1'b0;
      frame        <= '0;
      armed_width  <= '0;
      armed_height <= '0;
      armed_offset <= '0;
      width        <= '0;
      height       <= '0;
      offset       <= '0;
      row          <= '0;
      column       <= '0;
      damaged      <= 1'b0;
      row_stored   <= 1'b0;
      row_slot     <= '0;
    end else begin
      frame_begin <= 1'b0;
      row_dropped <= drop;

      if (row_start) begin
        row_stored <= can_store;
        row_slot   <= free_slot;
      end
      if (drop) begin
        damaged <= 1'b1;
      end

      if (taking) begin
        if (row_end) begin
          column <= '0;
          row    <= row + 12'd1;
        end else begin
          column <= column + 9'd1;
        end
      end

      if (frame_end) begin
        accept <= 1'b0;
        if (frame_armed) begin
          accept      <= 1'b1;
          frame_armed <= 1'b0;
          frame_begin <= 1'b1;
          width       <= armed_width;
          height      <= armed_height;
          offset      <= armed_offset;
          frame       <= frame + 2'd1;
          row         <= '0;
          damaged     <= 1'b0;
        end
      end

      if (start) begin
        if (idle_next) begin
          accept      <= 1'b1;
          frame_begin <= 1'b1;
          width       <= cfg_width;
          height      <= cfg_height;
          offset      <= cfg_offset;
          frame       <= frame + 2'd1;
          row         <= '0;
          column      <= '0;
          damaged     <= 1'b0;
        end else if (!frame_armed) begin
          frame_armed  <= 1'b1;
          armed_width  <= cfg_width;
          armed_height <= cfg_height;
          armed_offset <= cfg_offset;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Damaged frames and frame sets, by frame number
  // ---------------------------------------------------------------------------
  // The process side runs at most three frames behind the write side, so four
  // numbers keep every frame in flight apart.
  logic [3:0]        frame_sets_write;
  logic [3:0][28:0]  frame_sets;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      frame_sets_write[n] = frame_begin && frame == 2'(n);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_damaged <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (frame_sets_write[n]) begin
          frame_damaged[n] <= 1'b0;
        end else if (drop && frame == 2'(n)) begin
          frame_damaged[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (frame_sets_write[n]) begin
        frame_sets[n] <= {width, height, offset};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied & ~slot_release) | (push_row ? (5'b00001 << free_slot) : 5'b00000);
    end
  end

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------
  // Entries are rows in arrival order and one marker per damaged frame, which
  // is the last entry of its frame.
  localparam int ENTRY_BITS = 1 + 2 + 3 + 12;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [2:0]                             queue_write;
  logic [2:0]                             queue_read;
  logic                                   push;
  logic [ENTRY_BITS-1:0]                  push_entry;

  assign push       = push_row || push_marker;
  assign push_entry = {push_marker, frame, free_slot, row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (head_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push && queue_write == 3'(e)) begin
        queue[e] <= push_entry;
      end
    end
  end

  // The head is registered and lags the queue by one cycle. The sequencer
  // pops at most once per slot, so it never sees a head it has just popped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_marker <= 1'b0;
      head_frame  <= '0;
      head_slot   <= '0;
      head_row    <= '0;
      head_width  <= '0;
      head_height <= '0;
      head_offset <= '0;
    end else begin
      head_valid <= queue_count != 4'd0 && !head_pop;
      {head_marker, head_frame, head_slot, head_row} <= queue[queue_read];
      {head_width, head_height, head_offset}         <= frame_sets[queue[queue_read][16:15]];
    end
  end

endmodule
