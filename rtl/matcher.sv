// -----------------------------------------------------------------------------
// matcher.sv : matching pipeline from pixel positions to depth pairs
// -----------------------------------------------------------------------------
module matcher #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [8:0]        cfg_width,
  input  logic [11:0]       cfg_height,
  input  logic [7:0]        cfg_offset,
  input  logic              start,
  output logic              frame_running,
  output logic              frame_armed,
  output logic              row_dropped,
  output logic              frame_done,
  input  logic              pos_valid,
  input  logic [79:0]       pos_data,
  output logic              accept,
  output logic              pair_valid,
  output logic [15:0]       pair_disparity,
  output logic [15:0]       pair_confidence,
  input  logic              pair_ready,
  output logic [3:0]        line_men,
  output logic [3:0]        line_wen,
  output logic [3:0]        line_ren,
  output logic [3:0][8:0]   line_addr,
  output logic [3:0][63:0]  line_din,
  input  logic [3:0][63:0]  line_rdata,
  output logic [5:0]        acc_men,
  output logic [5:0]        acc_wen,
  output logic [5:0]        acc_ren,
  output logic [5:0][8:0]   acc_addr,
  output logic [5:0][63:0]  acc_din,
  input  logic [5:0][63:0]  acc_rdata,
  output logic              bl_a_men,
  output logic              bl_a_wen,
  output logic              bl_a_ren,
  output logic              bl_b_men,
  output logic              bl_b_wen,
  output logic              bl_b_ren,
  output logic [8:0]        bl_a_addr,
  output logic [8:0]        bl_b_addr,
  output logic [31:0]       bl_a_din,
  output logic [31:0]       bl_b_din,
  input  logic [31:0]       bl_a_rdata,
  input  logic [31:0]       bl_b_rdata,
  output logic              br_a_men,
  output logic              br_a_wen,
  output logic              br_a_ren,
  output logic              br_b_men,
  output logic              br_b_wen,
  output logic              br_b_ren,
  output logic [8:0]        br_a_addr,
  output logic [8:0]        br_b_addr,
  output logic [31:0]       br_a_din,
  output logic [31:0]       br_b_din,
  input  logic [31:0]       br_a_rdata,
  input  logic [31:0]       br_b_rdata
);

  localparam int SLOT      = 32 / LANES;
  localparam int STEP_BITS = $clog2(SLOT);
  localparam int SUMS      = 4 / LANES;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic        frame_begin;
  logic        store_valid;
  logic [2:0]  store_slot;
  logic [8:0]  store_column;
  logic        store_last;
  logic        allocate;
  logic [2:0]  allocate_slot;
  logic [4:0]  slot_release;
  logic [3:0]  frame_damaged;
  logic        head_valid;
  logic        head_marker;
  logic [1:0]  head_frame;
  logic [2:0]  head_slot;
  logic [11:0] head_row;
  logic [8:0]  head_width;
  logic [11:0] head_height;
  logic [7:0]  head_offset;
  logic        head_pop;

  row_writer u_row_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_offset    (cfg_offset),
    .start         (start),
    .accept        (accept),
    .frame_armed   (frame_armed),
    .frame_begin   (frame_begin),
    .row_dropped   (row_dropped),
    .pos_valid     (pos_valid),
    .store_valid   (store_valid),
    .store_slot    (store_slot),
    .store_column  (store_column),
    .store_last    (store_last),
    .allocate      (allocate),
    .allocate_slot (allocate_slot),
    .slot_release  (slot_release),
    .frame_damaged (frame_damaged),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .head_frame    (head_frame),
    .head_slot     (head_slot),
    .head_row      (head_row),
    .head_width    (head_width),
    .head_height   (head_height),
    .head_offset   (head_offset),
    .head_pop      (head_pop)
  );

  // ---------------------------------------------------------------------------
  // Normalizer
  // ---------------------------------------------------------------------------
  logic        vector_valid;
  logic [63:0] vector_word;
  logic [12:0] vector_tag;

  normalizer u_normalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (store_valid),
    .in_position (pos_data),
    .in_tag      ({store_slot, store_column, store_last}),
    .out_valid   (vector_valid),
    .out_word    (vector_word),
    .out_tag     (vector_tag)
  );

  // ---------------------------------------------------------------------------
  // Line memory
  // ---------------------------------------------------------------------------
  logic        written;
  logic [2:0]  written_slot;
  logic [8:0]  written_column;
  logic        written_last;
  logic        slot_issue;
  logic [2:0]  issue_enter_slot;
  logic [2:0]  issue_leave_slot;
  logic [8:0]  issue_column;
  logic [8:0]  issue_right_column;
  logic        issue_enter_read;
  logic        issue_right_read;
  logic        issue_leave_read;
  logic        issue_leave_right_read;
  logic [31:0] enter_left;
  logic [31:0] enter_right;
  logic [31:0] leave_left;
  logic [31:0] leave_right;

  line_memory u_line_memory (
    .clk              (clk),
    .rst_n            (rst_n),
    .store_valid      (vector_valid),
    .store_word       (vector_word),
    .store_slot       (vector_tag[12:10]),
    .store_column     (vector_tag[9:1]),
    .store_last       (vector_tag[0]),
    .written          (written),
    .written_slot     (written_slot),
    .written_column   (written_column),
    .written_last     (written_last),
    .slot_issue       (slot_issue),
    .enter_slot       (issue_enter_slot),
    .leave_slot       (issue_leave_slot),
    .column           (issue_column),
    .right_column     (issue_right_column),
    .enter_read       (issue_enter_read),
    .right_read       (issue_right_read),
    .leave_read       (issue_leave_read),
    .leave_right_read (issue_leave_right_read),
    .enter_left       (enter_left),
    .enter_right      (enter_right),
    .leave_left       (leave_left),
    .leave_right      (leave_right),
    .line_men         (line_men),
    .line_wen         (line_wen),
    .line_ren         (line_ren),
    .line_addr        (line_addr),
    .line_din         (line_din),
    .line_rdata       (line_rdata)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic                 slot_shift;
  logic                 window_shift;
  logic                 step_valid;
  logic [STEP_BITS-1:0] step_index;
  logic                 history_shift;
  logic                 word_load;
  logic                 word_valid;
  logic [2:0]           word_index;
  logic                 pipeline_busy;
  logic [8:0]           lane_column;
  logic                 lane_read_sums;
  logic                 lane_write_sums;
  logic                 lane_center_valid;
  logic [4:0]           lane_candidate_limit;
  logic [7:0]           lane_offset;
  logic                 lane_left_write;
  logic [8:0]           lane_left_address;
  logic                 lane_leave_write;
  logic [8:0]           lane_leave_address;
  logic [7:0]           lane_leave_offset;
  logic                 lane_check;
  logic [8:0]           lane_check_center;
  logic                 lane_check_last;
  logic                 lane_check_frame_end;
  logic                 fill_valid;
  logic                 fill_done;
  logic                 winner_frame_done;
  logic                 frames_open;

  match_control #(
    .LANES (LANES)
  ) u_match_control (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .frame_begin            (frame_begin),
    .frame_damaged          (frame_damaged),
    .head_valid             (head_valid),
    .head_marker            (head_marker),
    .head_frame             (head_frame),
    .head_slot              (head_slot),
    .head_row               (head_row),
    .head_width             (head_width),
    .head_height            (head_height),
    .head_offset            (head_offset),
    .head_pop               (head_pop),
    .slot_release           (slot_release),
    .allocate               (allocate),
    .allocate_slot          (allocate_slot),
    .written                (written),
    .written_slot           (written_slot),
    .written_column         (written_column),
    .written_last           (written_last),
    .slot_issue             (slot_issue),
    .issue_enter_slot       (issue_enter_slot),
    .issue_leave_slot       (issue_leave_slot),
    .issue_column           (issue_column),
    .issue_right_column     (issue_right_column),
    .issue_enter_read       (issue_enter_read),
    .issue_right_read       (issue_right_read),
    .issue_leave_read       (issue_leave_read),
    .issue_leave_right_read (issue_leave_right_read),
    .slot_shift             (slot_shift),
    .window_shift           (window_shift),
    .step_valid             (step_valid),
    .step_index             (step_index),
    .history_shift          (history_shift),
    .word_load              (word_load),
    .word_valid             (word_valid),
    .word_index             (word_index),
    .pipeline_busy          (pipeline_busy),
    .lane_column            (lane_column),
    .lane_read_sums         (lane_read_sums),
    .lane_write_sums        (lane_write_sums),
    .lane_center_valid      (lane_center_valid),
    .lane_candidate_limit   (lane_candidate_limit),
    .lane_offset            (lane_offset),
    .lane_left_write        (lane_left_write),
    .lane_left_address      (lane_left_address),
    .lane_leave_write       (lane_leave_write),
    .lane_leave_address     (lane_leave_address),
    .lane_leave_offset      (lane_leave_offset),
    .lane_check             (lane_check),
    .lane_check_center      (lane_check_center),
    .lane_check_last        (lane_check_last),
    .lane_check_frame_end   (lane_check_frame_end),
    .pair_ready             (pair_ready),
    .fill_valid             (fill_valid),
    .fill_done              (fill_done),
    .winner_frame_done      (winner_frame_done),
    .frames_open            (frames_open)
  );

  assign frame_running = accept || frames_open;

  // ---------------------------------------------------------------------------
  // Gated clocks
  // ---------------------------------------------------------------------------
  // The lane clock runs while slots are in flight. The window, history and
  // right-best clocks run only in the cycles in which those registers shift,
  // so they need no enable multiplexers.
  logic lane_clk;
  logic window_clk;
  logic history_clk;
  logic best_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // ---------------------------------------------------------------------------
  // Left pixels, per slot and per step
  // ---------------------------------------------------------------------------
  logic [31:0] left_enter_slot;
  logic [31:0] left_leave_slot;
  logic [31:0] left_enter_step;
  logic [31:0] left_leave_step;

  always_ff @(posedge window_clk) begin
    left_enter_slot <= enter_left;
    left_leave_slot <= leave_left;
  end

  always_ff @(posedge lane_clk) begin
    left_enter_step <= left_enter_slot;
    left_leave_step <= left_leave_slot;
  end

  // ---------------------------------------------------------------------------
  // Right windows
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][31:0] enter_selected;
  logic [LANES-1:0][31:0] leave_selected;

  right_window #(
    .LANES (LANES)
  ) u_right_enter (
    .clk         (lane_clk),
    .select_clk  (clk),
    .rst_n       (rst_n),
    .shift_clk   (window_clk),
    .shift_data  (enter_right),
    .slot_shift  (slot_shift),
    .selected    (enter_selected)
  );

  right_window #(
    .LANES (LANES)
  ) u_right_leave (
    .clk         (lane_clk),
    .select_clk  (clk),
    .rst_n       (rst_n),
    .shift_clk   (window_clk),
    .shift_data  (leave_right),
    .slot_shift  (slot_shift),
    .selected    (leave_selected)
  );

  // ---------------------------------------------------------------------------
  // Disparity lanes
  // ---------------------------------------------------------------------------
  // Sum unit u of lane j holds position j + LANES * u of an accumulator word.
  logic [63:0]       old_word;
  logic [63:0]       new_word;
  logic [3:0][17:0]  word_column_sums;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [SUMS-1:0][15:0] old_sums;
    logic [SUMS-1:0][15:0] new_sums;
    logic [SUMS-1:0][17:0] column_sums;

    for (genvar u = 0; u < SUMS; u++) begin : g_sum
      assign old_sums[u]                         = old_word[16 * (j + LANES * u) +: 16];
      assign new_word[16 * (j + LANES * u) +: 16] = new_sums[u];
      assign word_column_sums[j + LANES * u]     = column_sums[u];
    end

    disparity_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk           (lane_clk),
      .history_clk   (history_clk),
      .left_enter    (left_enter_step),
      .left_leave    (left_leave_step),
      .right_enter   (enter_selected[j]),
      .right_leave   (leave_selected[j]),
      .old_sums      (old_sums),
      .new_sums      (new_sums),
      .column_sums   (column_sums)
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulator memory
  // ---------------------------------------------------------------------------
  accumulator_memory #(
    .LANES (LANES)
  ) u_accumulator_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .step_index (step_index),
    .column     (lane_column),
    .read_sums  (lane_read_sums),
    .write_sums (lane_write_sums),
    .new_word   (new_word),
    .old_word   (old_word),
    .acc_men    (acc_men),
    .acc_wen    (acc_wen),
    .acc_ren    (acc_ren),
    .acc_addr   (acc_addr),
    .acc_din    (acc_din),
    .acc_rdata  (acc_rdata)
  );

  // ---------------------------------------------------------------------------
  // Winner
  // ---------------------------------------------------------------------------
  logic        winner_pair_valid;
  logic [15:0] winner_disparity;
  logic [15:0] winner_confidence;

  winner u_winner (
    .clk             (clk),
    .window_clk      (best_clk),
    .rst_n           (rst_n),
    .word_load       (word_load),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .column_sums     (word_column_sums),
    .center_valid    (lane_center_valid),
    .candidate_limit (lane_candidate_limit),
    .offset          (lane_offset),
    .left_write      (lane_left_write),
    .left_address    (lane_left_address),
    .leave_write     (lane_leave_write),
    .leave_address   (lane_leave_address),
    .leave_offset    (lane_leave_offset),
    .check           (lane_check),
    .check_center    (lane_check_center),
    .check_last      (lane_check_last),
    .check_frame_end (lane_check_frame_end),
    .bl_a_men        (bl_a_men),
    .bl_a_wen        (bl_a_wen),
    .bl_a_ren        (bl_a_ren),
    .bl_a_addr       (bl_a_addr),
    .bl_a_din        (bl_a_din),
    .bl_b_men        (bl_b_men),
    .bl_b_wen        (bl_b_wen),
    .bl_b_ren        (bl_b_ren),
    .bl_b_addr       (bl_b_addr),
    .bl_b_din        (bl_b_din),
    .bl_b_rdata      (bl_b_rdata),
    .br_a_men        (br_a_men),
    .br_a_wen        (br_a_wen),
    .br_a_ren        (br_a_ren),
    .br_a_addr       (br_a_addr),
    .br_a_din        (br_a_din),
    .br_b_men        (br_b_men),
    .br_b_wen        (br_b_wen),
    .br_b_ren        (br_b_ren),
    .br_b_addr       (br_b_addr),
    .br_b_din        (br_b_din),
    .br_b_rdata      (br_b_rdata),
    .pair_valid      (winner_pair_valid),
    .pair_disparity  (winner_disparity),
    .pair_confidence (winner_confidence),
    .frame_done      (winner_frame_done)
  );

  // ---------------------------------------------------------------------------
  // Depth pairs: winner output, or zero pairs while a damaged frame is filled
  // ---------------------------------------------------------------------------
  assign pair_valid      = winner_pair_valid || fill_valid;
  assign pair_disparity  = winner_disparity;
  assign pair_confidence = winner_confidence;
  assign frame_done      = winner_frame_done || fill_done;

endmodule
