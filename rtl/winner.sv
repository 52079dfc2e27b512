// -----------------------------------------------------------------------------
// winner.sv : best left and right matches, left-right check
// -----------------------------------------------------------------------------
module winner (
  input  logic              clk,
  input  logic              window_clk,
  input  logic              rst_n,

  input  logic              word_load,
  input  logic              word_valid,
  input  logic [2:0]        word_index,
  input  logic [3:0][17:0]  column_sums,

  input  logic              center_valid,
  input  logic [4:0]        candidate_limit,
  input  logic [7:0]        offset,
  input  logic              left_write,
  input  logic [8:0]        left_address,
  input  logic              leave_write,
  input  logic [8:0]        leave_address,
  input  logic [7:0]        leave_offset,
  input  logic              check,
  input  logic [8:0]        check_center,
  input  logic              check_last,
  input  logic              check_frame_end,

  output logic              bl_a_men,
  output logic              bl_a_wen,
  output logic              bl_a_ren,
  output logic [8:0]        bl_a_addr,
  output logic [31:0]       bl_a_din,
  output logic              bl_b_men,
  output logic              bl_b_wen,
  output logic              bl_b_ren,
  output logic [8:0]        bl_b_addr,
  output logic [31:0]       bl_b_din,
  input  logic [31:0]       bl_b_rdata,
  output logic              br_a_men,
  output logic              br_a_wen,
  output logic              br_a_ren,
  output logic [8:0]        br_a_addr,
  output logic [31:0]       br_a_din,
  output logic              br_b_men,
  output logic              br_b_wen,
  output logic              br_b_ren,
  output logic [8:0]        br_b_addr,
  output logic [31:0]       br_b_din,
  input  logic [31:0]       br_b_rdata,

  output logic              pair_valid,
  output logic [15:0]       pair_disparity,
  output logic [15:0]       pair_confidence,
  output logic              frame_done
);

  // ---------------------------------------------------------------------------
  // Slot tags, current slot and the slot before it
  // ---------------------------------------------------------------------------
  logic       current_center_valid;
  logic [4:0] current_limit;
  logic [7:0] current_offset;
  logic       current_left_write;
  logic [8:0] current_left_address;
  logic       current_leave_write;
  logic [8:0] current_leave_address;
  logic [7:0] current_leave_offset;
  logic       current_check;
  logic [8:0] current_check_center;
  logic       current_check_last;
  logic       current_check_frame_end;
  logic [7:0] previous_offset;
  logic       previous_left_write;
  logic [8:0] previous_left_address;
  logic       previous_leave_write;
  logic [8:0] previous_leave_address;
  logic [7:0] previous_leave_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_center_valid    <= 1'b0;
      current_limit           <= '0;
      current_offset          <= '0;
      current_left_write      <= 1'b0;
      current_left_address    <= '0;
      current_leave_write     <= 1'b0;
      current_leave_address   <= '0;
      current_leave_offset    <= '0;
      current_check           <= 1'b0;
      current_check_center    <= '0;
      current_check_last      <= 1'b0;
      current_check_frame_end <= 1'b0;
      previous_offset         <= '0;
      previous_left_write     <= 1'b0;
      previous_left_address   <= '0;
      previous_leave_write    <= 1'b0;
      previous_leave_address  <= '0;
      previous_leave_offset   <= '0;
    end else if (word_load) begin
      current_center_valid    <= center_valid;
      current_limit           <= candidate_limit;
      current_offset          <= offset;
      current_left_write      <= left_write;
      current_left_address    <= left_address;
      current_leave_write     <= leave_write;
      current_leave_address   <= leave_address;
      current_leave_offset    <= leave_offset;
      current_check           <= check;
      current_check_center    <= check_center;
      current_check_last      <= check_last;
      current_check_frame_end <= check_frame_end;
      previous_offset         <= current_offset;
      previous_left_write     <= current_left_write;
      previous_left_address   <= current_left_address;
      previous_leave_write    <= current_leave_write;
      previous_leave_address  <= current_leave_address;
      previous_leave_offset   <= current_leave_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates of the word
  // ---------------------------------------------------------------------------
  logic [3:0]              candidate_valid;
  logic signed [17:0]      candidate_score [4];
  logic [4:0]              candidate_index [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      candidate_index[m] = {word_index, 2'(m)};
      candidate_score[m] = column_sums[m];
      candidate_valid[m] = current_center_valid && candidate_index[m] <= current_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // Best right window
  // ---------------------------------------------------------------------------
  // The 32 entries rotate one word of four per step, so the word at the head
  // always holds the entries of the word being scored. Each word goes back
  // shifted by one entry, which moves the window one column per slot.
  // The windows are packed, which synthesis keeps as one named register per
  // bit. As unpacked arrays they became a memory with merged words.
  logic [31:0]             entry_valid;
  logic [31:0][17:0]       entry_score;
  logic [31:0][4:0]        entry_index;
  logic                    carry_valid;
  logic signed [17:0]      carry_score;
  logic [4:0]              carry_index;
  logic                    leaving_valid;
  logic [4:0]              leaving_index;
  logic [3:0]              updated_valid;
  logic signed [17:0]      updated_score [4];
  logic [4:0]              updated_index [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (candidate_valid[m] && (!entry_valid[m] || candidate_score[m] > $signed(entry_score[m]))) begin
        updated_valid[m] = 1'b1;
        updated_score[m] = candidate_score[m];
        updated_index[m] = candidate_index[m];
      end else begin
        updated_valid[m] = entry_valid[m];
        updated_score[m] = entry_score[m];
        updated_index[m] = entry_index[m];
      end
    end
  end

  // The window clock runs only in the cycles of a word.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      carry_valid   <= 1'b0;
      leaving_valid <= 1'b0;
    end else begin
      entry_valid <= {updated_valid[2:0], carry_valid, entry_valid[31:4]};
      if (word_index == 3'd7) begin
        carry_valid   <= 1'b0;
        leaving_valid <= updated_valid[3];
      end else begin
        carry_valid <= updated_valid[3];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    for (int e = 0; e < 28; e++) begin
      entry_score[e] <= entry_score[e + 4];
      entry_index[e] <= entry_index[e + 4];
    end
    entry_score[28] <= carry_score;
    entry_index[28] <= carry_index;
    for (int m = 1; m < 4; m++) begin
      entry_score[28 + m] <= updated_score[m - 1];
      entry_index[28 + m] <= updated_index[m - 1];
    end
    carry_score <= updated_score[3];
    carry_index <= updated_index[3];
    if (word_index == 3'd7) begin
      leaving_index <= updated_index[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Best left, three stages per word
  // ---------------------------------------------------------------------------
  logic               pair_low_valid;
  logic signed [17:0] pair_low_score;
  logic [4:0]         pair_low_index;
  logic               pair_high_valid;
  logic signed [17:0] pair_high_score;
  logic [4:0]         pair_high_index;
  logic               word_best_valid;
  logic signed [17:0] word_best_score;
  logic [4:0]         word_best_index;
  logic               running_valid;
  logic signed [17:0] running_score;
  logic [4:0]         running_index;
  logic               slot_best_valid;
  logic signed [17:0] slot_best_score;
  logic [4:0]         slot_best_index;
  logic [2:1]         stage_valid;
  logic [2:1]         stage_first;
  logic [2:1]         stage_last;

  // Later candidates carry higher indices, so they win only when strictly
  // greater and ties go to the smallest disparity.
  logic               take_high;
  logic               take_word;
  logic               merged_valid;
  logic signed [17:0] merged_score;
  logic [4:0]         merged_index;

  always_comb begin
    take_high = pair_high_valid && (!pair_low_valid || pair_high_score > pair_low_score);
    take_word = word_best_valid && (stage_first[2] || !running_valid || word_best_score > running_score);
    if (take_word) begin
      merged_valid = 1'b1;
      merged_score = word_best_score;
      merged_index = word_best_index;
    end else begin
      merged_valid = stage_first[2] ? 1'b0 : running_valid;
      merged_score = running_score;
      merged_index = running_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      stage_first     <= '0;
      stage_last      <= '0;
      pair_low_valid  <= 1'b0;
      pair_high_valid <= 1'b0;
      word_best_valid <= 1'b0;
      running_valid   <= 1'b0;
      slot_best_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], word_valid};
      stage_first <= {stage_first[1], word_index == 3'd0};
      stage_last  <= {stage_last[1], word_index == 3'd7};
      if (word_valid) begin
        pair_low_valid  <= candidate_valid[0] || candidate_valid[1];
        pair_high_valid <= candidate_valid[2] || candidate_valid[3];
      end
      if (stage_valid[1]) begin
        word_best_valid <= pair_low_valid || pair_high_valid;
      end
      if (stage_valid[2]) begin
        running_valid <= merged_valid;
        if (stage_last[2]) begin
          slot_best_valid <= merged_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (candidate_valid[1] && (!candidate_valid[0] || candidate_score[1] > candidate_score[0])) begin
        pair_low_score <= candidate_score[1];
        pair_low_index <= candidate_index[1];
      end else begin
        pair_low_score <= candidate_score[0];
        pair_low_index <= candidate_index[0];
      end
      if (candidate_valid[3] && (!candidate_valid[2] || candidate_score[3] > candidate_score[2])) begin
        pair_high_score <= candidate_score[3];
        pair_high_index <= candidate_index[3];
      end else begin
        pair_high_score <= candidate_score[2];
        pair_high_index <= candidate_index[2];
      end
    end
    if (stage_valid[1]) begin
      word_best_score <= take_high ? pair_high_score : pair_low_score;
      word_best_index <= take_high ? pair_high_index : pair_low_index;
    end
    if (stage_valid[2]) begin
      running_score <= merged_score;
      running_index <= merged_index;
      if (stage_last[2]) begin
        slot_best_score <= merged_score;
        slot_best_index <= merged_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro accesses, fixed cycles from the first word of a slot
  // ---------------------------------------------------------------------------
  // Each macro sees its read and its write in different cycles of a slot, so
  // port B never reads in the cycle in which port A writes.
  logic        slot_start;
  logic [7:1]  start_delay;
  logic [7:0]  left_disparity;
  logic [15:0] left_confidence;
  logic        check_active;
  logic [8:0]  check_column;
  logic        check_border;
  logic        check_done;
  logic        left_valid;
  logic [7:0]  left_best;
  logic [15:0] left_score;
  logic        right_valid;
  logic [7:0]  right_best;
  logic [8:0]  disparity_gap;
  logic        pixel_valid;

  assign slot_start = word_valid && word_index == 3'd0;

  always_comb begin
    left_disparity  = previous_offset + {3'b000, slot_best_index};
    left_confidence = slot_best_score[17] ? 16'd0 : slot_best_score[16:1];
    right_valid     = br_b_rdata[8];
    right_best      = br_b_rdata[7:0];
    disparity_gap   = {1'b0, left_best} - {1'b0, right_best};
    pixel_valid     = left_valid && right_valid && (disparity_gap == 9'd0 || disparity_gap == 9'd1 || disparity_gap == 9'h1FF);
  end

  assign bl_a_ren = 1'b0;
  assign bl_b_wen = 1'b0;
  assign bl_b_din = '0;
  assign br_a_ren = 1'b0;
  assign br_b_wen = 1'b0;
  assign br_b_din = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay     <= '0;
      bl_a_men        <= 1'b0;
      bl_a_wen        <= 1'b0;
      bl_a_addr       <= '0;
      bl_a_din        <= '0;
      bl_b_men        <= 1'b0;
      bl_b_ren        <= 1'b0;
      bl_b_addr       <= '0;
      br_a_men        <= 1'b0;
      br_a_wen        <= 1'b0;
      br_a_addr       <= '0;
      br_a_din        <= '0;
      br_b_men        <= 1'b0;
      br_b_ren        <= 1'b0;
      br_b_addr       <= '0;
      check_active    <= 1'b0;
      check_column    <= '0;
      check_border    <= 1'b0;
      check_done      <= 1'b0;
      left_valid      <= 1'b0;
      left_best       <= '0;
      left_score      <= '0;
      pair_valid      <= 1'b0;
      pair_disparity  <= '0;
      pair_confidence <= '0;
      frame_done      <= 1'b0;
    end else begin
      start_delay <= {start_delay[6:1], slot_start};
      bl_a_men    <= 1'b0;
      bl_a_wen    <= 1'b0;
      bl_b_men    <= 1'b0;
      bl_b_ren    <= 1'b0;
      br_a_men    <= 1'b0;
      br_a_wen    <= 1'b0;
      br_b_men    <= 1'b0;
      br_b_ren    <= 1'b0;
      pair_valid      <= 1'b0;
      pair_disparity  <= '0;
      pair_confidence <= '0;
      frame_done      <= 1'b0;

      // left-best read of the checked center, right-best write of the entry
      // that left the window in the slot before
      if (slot_start) begin
        check_active <= current_check;
        check_column <= current_check_center;
        check_border <= current_check_last;
        check_done   <= current_check_frame_end;
        if (current_check) begin
          bl_b_men  <= 1'b1;
          bl_b_ren  <= 1'b1;
          bl_b_addr <= current_check_center;
        end
        if (previous_leave_write && leaving_valid) begin
          br_a_men  <= 1'b1;
          br_a_wen  <= 1'b1;
          br_a_addr <= previous_leave_address;
          br_a_din  <= {23'd0, 1'b1, previous_leave_offset + {3'b000, leaving_index}};
        end
      end

      // left-best write of the slot before
      if (start_delay[2] && previous_left_write) begin
        bl_a_men  <= 1'b1;
        bl_a_wen  <= 1'b1;
        bl_a_addr <= previous_left_address;
        bl_a_din  <= slot_best_valid ? {7'd0, 1'b1, left_disparity, left_confidence} : 32'd0;
      end

      // right-best read at the left best disparity
      if (start_delay[3] && check_active) begin
        left_valid <= bl_b_rdata[24];
        left_best  <= bl_b_rdata[23:16];
        left_score <= bl_b_rdata[15:0];
        if (bl_b_rdata[24]) begin
          br_b_men  <= 1'b1;
          br_b_ren  <= 1'b1;
          br_b_addr <= check_column - {1'b0, bl_b_rdata[23:16]};
        end
      end

      // output pairs
      if (start_delay[6] && check_active) begin
        pair_valid      <= 1'b1;
        pair_disparity  <= {pixel_valid, 7'd0, left_best};
        pair_confidence <= left_score;
      end
      if (start_delay[7] && check_active && check_border) begin
        pair_valid      <= 1'b1;
        pair_disparity  <= '0;
        pair_confidence <= '0;
        frame_done      <= check_done;
      end
    end
  end

endmodule
