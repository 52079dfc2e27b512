// -----------------------------------------------------------------------------
// match_control.sv : slot sequencer, row contexts, flush and fill
// -----------------------------------------------------------------------------
module match_control #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          frame_begin,
  input  logic [3:0]                    frame_damaged,
  input  logic                          head_valid,
  input  logic                          head_marker,
  input  logic [1:0]                    head_frame,
  input  logic [2:0]                    head_slot,
  input  logic [11:0]                   head_row,
  input  logic [8:0]                    head_width,
  input  logic [11:0]                   head_height,
  input  logic [7:0]                    head_offset,
  output logic                          head_pop,
  output logic [4:0]                    slot_release,
  input  logic                          allocate,
  input  logic [2:0]                    allocate_slot,

  input  logic                          written,
  input  logic [2:0]                    written_slot,
  input  logic [8:0]                    written_column,
  input  logic                          written_last,

  output logic                          slot_issue,
  output logic [2:0]                    issue_enter_slot,
  output logic [2:0]                    issue_leave_slot,
  output logic [8:0]                    issue_column,
  output logic [8:0]                    issue_right_column,
  output logic                          issue_enter_read,
  output logic                          issue_right_read,
  output logic                          issue_leave_read,
  output logic                          issue_leave_right_read,

  output logic                          slot_shift,
  output logic                          window_shift,
  output logic                          step_valid,
  output logic [$clog2(32/LANES)-1:0]   step_index,
  output logic                          history_shift,
  output logic                          word_load,
  output logic                          word_valid,
  output logic [2:0]                    word_index,
  output logic                          pipeline_busy,

  output logic [8:0]                    lane_column,
  output logic                          lane_read_sums,
  output logic                          lane_write_sums,
  output logic                          lane_center_valid,
  output logic [4:0]                    lane_candidate_limit,
  output logic [7:0]                    lane_offset,
  output logic                          lane_left_write,
  output logic [8:0]                    lane_left_address,
  output logic                          lane_leave_write,
  output logic [8:0]                    lane_leave_address,
  output logic [7:0]                    lane_leave_offset,
  output logic                          lane_check,
  output logic [8:0]                    lane_check_center,
  output logic                          lane_check_last,
  output logic                          lane_check_frame_end,

  input  logic                          pair_ready,
  output logic                          fill_valid,
  output logic                          fill_done,
  input  logic                          winner_frame_done,
  output logic                          frames_open
);

  localparam int SLOT           = 32 / LANES;
  localparam int STEP_BITS      = $clog2(SLOT);
  localparam int STEPS_PER_WORD = 4 / LANES;
  localparam int FLUSH_SLOTS    = 34;
  localparam int BUSY_CYCLES    = SLOT + 24;
  localparam int DRAIN_CYCLES   = 32;
  localparam int FILL_SPACING   = 4;

  typedef enum logic [1:0] {
    IDLE,
    ROW,
    WAIT,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_DRAIN,
    FILL_WAIT,
    FILL_PAIRS
  } fill_state_t;

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------
  // Slots start only on phase 0, so a stall always lasts whole slots and the
  // accumulator bank alternation holds across stalls.
  logic [STEP_BITS-1:0] phase;
  logic                 tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign tick = phase == '0;

  // ---------------------------------------------------------------------------
  // Written columns
  // ---------------------------------------------------------------------------
  logic [4:0] complete;
  logic [2:0] write_slot;
  logic [8:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete    <= '0;
      write_slot  <= '0;
      write_count <= '0;
    end else begin
      if (allocate) begin
        complete[allocate_slot] <= 1'b0;
        if (write_slot == allocate_slot) begin
          write_count <= '0;
        end
      end
      if (written) begin
        write_slot  <= written_slot;
        write_count <= written_column + 9'd1;
        if (written_last) begin
          complete[written_slot] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Process state
  // ---------------------------------------------------------------------------
  state_t      state;
  logic        row_end_pending;

  // current row context
  logic [8:0]  a_width;
  logic [11:0] a_height;
  logic [7:0]  a_offset;
  logic [11:0] a_row;
  logic [8:0]  a_x;
  logic [1:0]  a_frame;
  logic        frame_last;

  // previous row context, still draining through the winner
  logic        b_exists;
  logic        b_check;
  logic [8:0]  b_width;
  logic [11:0] b_height;
  logic [7:0]  b_offset;
  logic [11:0] b_row;
  logic [8:0]  b_x;

  // slots of rows r, r-1, r-2, r-3 of the current frame
  logic [2:0]      enter_slot;
  logic [3:1][2:0] history_slot;
  logic [3:1]      history_valid;

  // fill of a damaged frame
  fill_state_t fill_state;
  logic [8:0]  fill_width;
  logic [11:0] fill_rows;
  logic [8:0]  fill_column;
  logic [11:0] fill_row;
  logic [2:0]  fill_gap;
  logic [5:0]  drain_count;

  // stored rows of an abandoned frame, released up to its marker
  logic        discard_active;
  logic [1:0]  discard_frame;

  // columns of the head row and of the entering row already in the line SRAMs
  logic head_written;
  logic column_written;

  assign head_written = complete[head_slot] || (write_slot == head_slot && write_count != 9'd0);

  // Registered, so it lags the counters by one cycle, which is early enough
  // because decisions come only at slot boundaries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_written <= 1'b0;
    end else begin
      column_written <= complete[enter_slot] || (write_slot == enter_slot && write_count > a_x);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision at each slot boundary
  // ---------------------------------------------------------------------------
  logic        head_damaged;
  logic        head_ready;
  logic        head_skip;
  logic        head_discard;
  logic        abandon;
  logic        fill_busy;
  logic        fill_hold;
  logic        go_start;
  logic        go_keep;
  logic        go_row;
  logic        go_flush;
  logic        go_drain;
  logic        drain_ready;
  logic        go_marker;
  logic        go_abandon;
  logic        go_discard;
  logic        release_leave;
  logic        release_frame;

  // A damaged frame is never started. Once the current frame is known to be
  // damaged, it ends after the row in process and its stored rows are dropped.
  assign head_damaged = frame_damaged[head_frame];
  assign head_discard = head_valid && discard_active && head_frame == discard_frame;
  assign head_ready   = head_valid && !head_marker && !head_damaged && head_written;
  assign head_skip    = head_valid && (head_marker || head_damaged) && !head_discard;
  assign abandon      = frame_damaged[a_frame];
  assign fill_busy    = fill_state != FILL_IDLE;

  // A later frame may run while a damaged frame is filled, but its first
  // emitting slot waits for the fill, so the pairs stay in frame order.
  assign fill_hold = fill_busy && a_x >= 9'd35 && a_row >= 12'd2;

  // While row 0 of a frame waits for a column, the previous frame's draining
  // context still has centers to check. A drain slot advances that context
  // alone in place of the stall, so the previous frame ends without waiting
  // for the next frame's words. It fills a slot that would have stalled, so
  // no lag is added.
  assign drain_ready = state == ROW && a_row == 12'd0 && b_check && !column_written;

  always_comb begin
    go_start      = 1'b0;
    go_keep       = 1'b0;
    go_row        = 1'b0;
    go_flush      = 1'b0;
    go_drain      = 1'b0;
    go_marker     = 1'b0;
    go_abandon    = 1'b0;
    go_discard    = 1'b0;
    release_leave = 1'b0;
    release_frame = 1'b0;
    if (tick) begin
      go_discard = head_discard;
      case (state)
        ROW: begin
          go_row   = column_written && !fill_hold;
          go_drain = drain_ready;
        end
        WAIT: begin
          release_leave = row_end_pending;
          if (frame_last) begin
            release_frame = 1'b1;
            if (head_ready && head_row == 12'd0) begin
              go_start = 1'b1;
              go_keep  = 1'b1;
            end else begin
              go_flush = 1'b1;
            end
          end else if (abandon) begin
            if (!fill_busy) begin
              release_frame = 1'b1;
              go_abandon    = 1'b1;
              go_flush      = 1'b1;
            end
          end else if (head_ready) begin
            go_start = 1'b1;
            go_keep  = 1'b1;
          end
        end
        FLUSH: begin
          if (head_ready && head_row == 12'd0) begin
            go_start = 1'b1;
            go_keep  = 1'b1;
          end else begin
            go_flush = 1'b1;
          end
        end
        default: begin
          if (head_ready) begin
            go_start = 1'b1;
          end else if (head_skip && !fill_busy) begin
            go_marker = 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Slot tags, for the current context and for a row start
  // ---------------------------------------------------------------------------
  // Both sets are formed from registers and the late decision only selects
  // one, which keeps the tag arithmetic off the decision path.
  logic        issue;
  logic [8:0]  x;
  logic [8:0]  width;
  logic        keep_exists;
  logic [8:0]  keep_x;

  assign issue = go_start || go_row || go_flush || go_drain;

  typedef struct packed {
    logic [8:0] right_column;
    logic       right_read;
    logic       center_valid;
    logic [4:0] candidate_limit;
    logic       left_write;
    logic [8:0] left_address;
    logic       leave_write;
    logic [8:0] leave_address;
    logic [7:0] leave_offset;
    logic       check;
    logic [8:0] check_center;
    logic       check_last;
    logic       check_frame_end;
    logic       keep_done;
  } tags_t;

  tags_t continue_tags;
  tags_t start_tags;
  tags_t tags;

  // a drain slot takes the draining context's tags alone
  slot_tags u_continue_tags (
    .flush           (state != ROW || drain_ready),
    .x               (drain_ready ? 9'd0 : a_x),
    .width           (a_width),
    .height          (a_height),
    .offset          (a_offset),
    .row             (a_row),
    .keep_exists     (b_exists),
    .keep_check      (b_check),
    .keep_width      (b_width),
    .keep_height     (b_height),
    .keep_offset     (b_offset),
    .keep_row        (b_row),
    .keep_x          (b_x),
    .right_column    (continue_tags.right_column),
    .right_read      (continue_tags.right_read),
    .center_valid    (continue_tags.center_valid),
    .candidate_limit (continue_tags.candidate_limit),
    .left_write      (continue_tags.left_write),
    .left_address    (continue_tags.left_address),
    .leave_write     (continue_tags.leave_write),
    .leave_address   (continue_tags.leave_address),
    .leave_offset    (continue_tags.leave_offset),
    .check           (continue_tags.check),
    .check_center    (continue_tags.check_center),
    .check_last      (continue_tags.check_last),
    .check_frame_end (continue_tags.check_frame_end),
    .keep_done       (continue_tags.keep_done)
  );

  // a started row keeps the row before as the draining context, except after
  // a completed flush
  slot_tags u_start_tags (
    .flush           (1'b0),
    .x               (9'd0),
    .width           (head_width),
    .height          (head_height),
    .offset          (head_offset),
    .row             (head_row),
    .keep_exists     (state != IDLE),
    .keep_check      (state != IDLE),
    .keep_width      (a_width),
    .keep_height     (a_height),
    .keep_offset     (a_offset),
    .keep_row        (a_row),
    .keep_x          (a_x),
    .right_column    (start_tags.right_column),
    .right_read      (start_tags.right_read),
    .center_valid    (start_tags.center_valid),
    .candidate_limit (start_tags.candidate_limit),
    .left_write      (start_tags.left_write),
    .left_address    (start_tags.left_address),
    .leave_write     (start_tags.leave_write),
    .leave_address   (start_tags.leave_address),
    .leave_offset    (start_tags.leave_offset),
    .check           (start_tags.check),
    .check_center    (start_tags.check_center),
    .check_last      (start_tags.check_last),
    .check_frame_end (start_tags.check_frame_end),
    .keep_done       (start_tags.keep_done)
  );

  assign tags        = go_start ? start_tags : continue_tags;
  assign x           = go_start ? 9'd0 : a_x;
  assign width       = a_width;
  assign keep_exists = go_start ? go_keep : b_exists;
  assign keep_x      = go_start ? a_x : b_x;

  // ---------------------------------------------------------------------------
  // Sequencer registers
  // ---------------------------------------------------------------------------
  logic [11:0] abandon_first_row;
  logic        start_leave;

  assign start_leave       = head_row != 12'd0 && history_valid[2];
  assign abandon_first_row = (a_row >= 12'd1) ? a_row : 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      row_end_pending <= 1'b0;
      a_width         <= '0;
      a_height        <= '0;
      a_offset        <= '0;
      a_row           <= '0;
      a_x             <= '0;
      a_frame         <= '0;
      frame_last      <= 1'b0;
      b_exists        <= 1'b0;
      b_check         <= 1'b0;
      b_width         <= '0;
      b_height        <= '0;
      b_offset        <= '0;
      b_row           <= '0;
      b_x             <= '0;
      enter_slot      <= '0;
      history_slot    <= '0;
      history_valid   <= '0;
      fill_state      <= FILL_IDLE;
      fill_width      <= '0;
      fill_rows       <= '0;
      fill_column     <= '0;
      fill_row        <= '0;
      fill_gap        <= '0;
      drain_count     <= '0;
      discard_active  <= 1'b0;
      discard_frame   <= '0;
      fill_valid      <= 1'b0;
      fill_done       <= 1'b0;
    end else begin
      fill_valid <= 1'b0;
      fill_done  <= 1'b0;

      if (release_leave) begin
        row_end_pending <= 1'b0;
      end

      // row start
      if (go_start) begin
        state      <= ROW;
        a_width    <= head_width;
        a_height   <= head_height;
        a_offset   <= head_offset;
        a_row      <= head_row;
        a_frame    <= head_frame;
        frame_last <= head_row == head_height - 12'd1;
        b_exists   <= go_keep;
        b_check    <= go_keep;
        b_width    <= a_width;
        b_height   <= a_height;
        b_offset   <= a_offset;
        b_row      <= a_row;
        enter_slot <= head_slot;
        if (head_row == 12'd0) begin
          history_valid <= '0;
        end else begin
          history_slot  <= {history_slot[2:1], enter_slot};
          history_valid <= {history_valid[2:1], 1'b1};
        end
      end

      // slot issued
      if (issue) begin
        if (!go_drain) begin
          a_x <= x + 9'd1;
        end
        if (keep_exists) begin
          b_x <= keep_x + 9'd1;
        end
        if (x >= 9'd35 || tags.keep_done) begin
          b_check <= 1'b0;
        end
      end

      if (go_row && a_x == a_width - 9'd1) begin
        state           <= WAIT;
        row_end_pending <= 1'b1;
      end

      if (go_flush) begin
        state <= FLUSH;
        if (x == width + 9'(FLUSH_SLOTS - 1)) begin
          state <= IDLE;
        end
      end

      // damaged frame, never started: every output row is filled
      if (go_marker) begin
        fill_width     <= head_width;
        fill_rows      <= head_height - 12'd2;
        fill_column    <= '0;
        fill_row       <= '0;
        fill_gap       <= '0;
        drain_count    <= 6'(DRAIN_CYCLES);
        fill_state     <= FILL_WAIT;
        discard_active <= !head_marker;
        discard_frame  <= head_frame;
      end

      // damaged frame, abandoned after the row in process: the output rows
      // that row has completed are kept
      if (go_abandon) begin
        fill_width     <= a_width;
        fill_rows      <= a_height - 12'd1 - abandon_first_row;
        fill_column    <= '0;
        fill_row       <= '0;
        fill_gap       <= '0;
        drain_count    <= 6'(DRAIN_CYCLES);
        fill_state     <= FILL_DRAIN;
        discard_active <= 1'b1;
        discard_frame  <= a_frame;
      end

      if (go_discard && head_marker) begin
        discard_active <= 1'b0;
      end

      // the damaged frame has made its last check, in a flush or as the
      // previous context of the next frame
      if (fill_state == FILL_DRAIN && issue && (tags.keep_done || (go_flush && x == width + 9'(FLUSH_SLOTS - 1)))) begin
        fill_state <= FILL_WAIT;
      end

      if (fill_state == FILL_WAIT) begin
        drain_count <= drain_count - 6'd1;
        if (drain_count == 6'd0) begin
          fill_state <= FILL_PAIRS;
        end
      end

      // fill pairs, spaced for the depth bus
      if (fill_state == FILL_PAIRS) begin
        if (fill_gap != 3'd0) begin
          fill_gap <= fill_gap - 3'd1;
        end else if (pair_ready) begin
          fill_valid <= 1'b1;
          fill_gap   <= 3'(FILL_SPACING - 1);
          if (fill_column == fill_width - 9'd1) begin
            fill_column <= '0;
            fill_row    <= fill_row + 12'd1;
            if (fill_row == fill_rows - 12'd1) begin
              fill_done  <= 1'b1;
              fill_state <= FILL_IDLE;
            end
          end else begin
            fill_column <= fill_column + 9'd1;
          end
        end
      end
    end
  end

  assign head_pop = go_start || go_marker || go_discard;

  // ---------------------------------------------------------------------------
  // Slot releases
  // ---------------------------------------------------------------------------
  always_comb begin
    slot_release = '0;
    if (release_leave && history_valid[3]) begin
      slot_release[history_slot[3]] = 1'b1;
    end
    if ((go_discard || go_marker) && !head_marker) begin
      slot_release[head_slot] = 1'b1;
    end
    if (release_frame) begin
      slot_release[enter_slot] = 1'b1;
      if (history_valid[1]) begin
        slot_release[history_slot[1]] = 1'b1;
      end
      if (history_valid[2]) begin
        slot_release[history_slot[2]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames in flight
  // ---------------------------------------------------------------------------
  logic [3:0] open_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + 4'(frame_begin) - 4'(winner_frame_done || fill_done);
    end
  end

  assign frames_open = open_count != 4'd0;

  // ---------------------------------------------------------------------------
  // Issue stage tags
  // ---------------------------------------------------------------------------
  logic       tag_read_sums;
  logic       tag_write_sums;
  logic       tag_center_valid;
  logic [4:0] tag_candidate_limit;
  logic [7:0] tag_offset;
  logic       tag_left_write;
  logic [8:0] tag_left_address;
  logic       tag_leave_write;
  logic [8:0] tag_leave_address;
  logic [7:0] tag_leave_offset;
  logic       tag_check;
  logic [8:0] tag_check_center;
  logic       tag_check_last;
  logic       tag_check_frame_end;
  logic       tag_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue             <= 1'b0;
      issue_enter_slot       <= '0;
      issue_leave_slot       <= '0;
      issue_column           <= '0;
      issue_right_column     <= '0;
      issue_enter_read       <= 1'b0;
      issue_right_read       <= 1'b0;
      issue_leave_read       <= 1'b0;
      issue_leave_right_read <= 1'b0;
      tag_read_sums          <= 1'b0;
      tag_write_sums         <= 1'b0;
      tag_center_valid       <= 1'b0;
      tag_candidate_limit    <= '0;
      tag_offset             <= '0;
      tag_left_write         <= 1'b0;
      tag_left_address       <= '0;
      tag_leave_write        <= 1'b0;
      tag_leave_address      <= '0;
      tag_leave_offset       <= '0;
      tag_check              <= 1'b0;
      tag_check_center       <= '0;
      tag_check_last         <= 1'b0;
      tag_check_frame_end    <= 1'b0;
      tag_drain              <= 1'b0;
    end else begin
      slot_issue <= issue;
      if (issue) begin
        issue_enter_slot       <= go_start ? head_slot : enter_slot;
        issue_leave_slot       <= go_start ? history_slot[2] : history_slot[3];
        issue_column           <= x;
        issue_right_column     <= tags.right_column;
        issue_enter_read       <= !go_flush && !go_drain;
        issue_right_read       <= tags.right_read;
        issue_leave_read       <= go_start ? start_leave : (go_row && history_valid[3]);
        issue_leave_right_read <= go_start ? (start_leave && start_tags.right_read) : (go_row && history_valid[3] && continue_tags.right_read);
        tag_read_sums          <= go_start ? head_row != 12'd0 : (go_row && a_row != 12'd0);
        tag_write_sums         <= !go_flush && !go_drain;
        tag_center_valid       <= tags.center_valid;
        tag_candidate_limit    <= tags.candidate_limit;
        tag_offset             <= go_start ? head_offset : a_offset;
        tag_left_write         <= tags.left_write;
        tag_left_address       <= tags.left_address;
        tag_leave_write        <= tags.leave_write;
        tag_leave_address      <= tags.leave_address;
        tag_leave_offset       <= tags.leave_offset;
        tag_check              <= tags.check;
        tag_check_center       <= tags.check_center;
        tag_check_last         <= tags.check_last;
        tag_check_frame_end    <= tags.check_frame_end;
        tag_drain              <= go_drain;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane stage: window shift seven cycles after the issue, then the steps
  // ---------------------------------------------------------------------------
  logic [6:0] issue_delay;

  // Kept so that line_memory holds its own copy of the first three stages
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[5:0], slot_issue};
    end
  end

  assign slot_shift = issue_delay[6];

  // A drain slot leaves the right windows alone, since they hold the entering
  // row's pixels
  assign window_shift = slot_shift && !tag_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid           <= 1'b0;
      step_index           <= '0;
      lane_column          <= '0;
      lane_read_sums       <= 1'b0;
      lane_write_sums      <= 1'b0;
      lane_center_valid    <= 1'b0;
      lane_candidate_limit <= '0;
      lane_offset          <= '0;
      lane_left_write      <= 1'b0;
      lane_left_address    <= '0;
      lane_leave_write     <= 1'b0;
      lane_leave_address   <= '0;
      lane_leave_offset    <= '0;
      lane_check           <= 1'b0;
      lane_check_center    <= '0;
      lane_check_last      <= 1'b0;
      lane_check_frame_end <= 1'b0;
    end else begin
      if (slot_shift) begin
        step_valid           <= 1'b1;
        step_index           <= '0;
        lane_column          <= issue_column;
        lane_read_sums       <= tag_read_sums;
        lane_write_sums      <= tag_write_sums;
        lane_center_valid    <= tag_center_valid;
        lane_candidate_limit <= tag_candidate_limit;
        lane_offset          <= tag_offset;
        lane_left_write      <= tag_left_write;
        lane_left_address    <= tag_left_address;
        lane_leave_write     <= tag_leave_write;
        lane_leave_address   <= tag_leave_address;
        lane_leave_offset    <= tag_leave_offset;
        lane_check           <= tag_check;
        lane_check_center    <= tag_check_center;
        lane_check_last      <= tag_check_last;
        lane_check_frame_end <= tag_check_frame_end;
      end else if (step_valid) begin
        if (step_index == STEP_BITS'(SLOT - 1)) begin
          step_valid <= 1'b0;
        end else begin
          step_index  <= step_index + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word strobes: history shift at the column-sum edge, winner one cycle later
  // ---------------------------------------------------------------------------
  logic       word_end;
  logic [2:0] word_number;
  logic [5:1] word_delay;
  logic [5:1][2:0] word_delay_index;

  assign word_end    = step_valid && (step_index % STEP_BITS'(STEPS_PER_WORD)) == STEP_BITS'(STEPS_PER_WORD - 1);
  assign word_number = 3'(step_index / STEP_BITS'(STEPS_PER_WORD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_delay       <= '0;
      word_delay_index <= '0;
    end else begin
      word_delay       <= {word_delay[4:1], word_end};
      word_delay_index <= {word_delay_index[4:1], word_number};
    end
  end

  assign history_shift = word_delay[4];
  assign word_load     = word_delay[4] && word_delay_index[4] == 3'd0;
  assign word_valid    = word_delay[5];
  assign word_index    = word_delay_index[5];

  // ---------------------------------------------------------------------------
  // Lane clock enable, held while slots are in flight
  // ---------------------------------------------------------------------------
  logic [5:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count    <= '0;
      pipeline_busy <= 1'b0;
    end else begin
      if (issue) begin
        busy_count <= 6'(BUSY_CYCLES);
      end else if (busy_count != 6'd0) begin
        busy_count <= busy_count - 6'd1;
      end
      pipeline_busy <= issue || busy_count != 6'd0;
    end
  end

endmodule
