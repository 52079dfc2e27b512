// -----------------------------------------------------------------------------
// slot_tags.sv : per-slot tags from the row contexts
// -----------------------------------------------------------------------------
module slot_tags (
  input  logic        flush,
  input  logic [8:0]  x,
  input  logic [8:0]  width,
  input  logic [11:0] height,
  input  logic [7:0]  offset,
  input  logic [11:0] row,
  input  logic        keep_exists,
  input  logic        keep_check,
  input  logic [8:0]  keep_width,
  input  logic [11:0] keep_height,
  input  logic [7:0]  keep_offset,
  input  logic [11:0] keep_row,
  input  logic [8:0]  keep_x,
  output logic [8:0]  right_column,
  output logic        right_read,
  output logic        center_valid,
  output logic [4:0]  candidate_limit,
  output logic        left_write,
  output logic [8:0]  left_address,
  output logic        leave_write,
  output logic [8:0]  leave_address,
  output logic [7:0]  leave_offset,
  output logic        check,
  output logic [8:0]  check_center,
  output logic        check_last,
  output logic        check_frame_end,
  output logic        keep_done
);

  logic signed [10:0] right_position;
  logic signed [10:0] limit;
  logic signed [10:0] leave_position;

  always_comb begin
    right_position = $signed({2'b00, x}) - $signed({3'b000, offset});
    right_column   = right_position[8:0];
    right_read     = !flush && right_position >= 11'sd0;

    // candidates need the right column c - d - 1 inside the row
    limit           = $signed({2'b00, x}) - 11'sd2 - $signed({3'b000, offset});
    center_valid    = !flush && x >= 9'd2 && x <= width - 9'd1 && limit >= 11'sd0;
    candidate_limit = (limit > 11'sd31) ? 5'd31 : limit[4:0];

    left_write   = !flush && x >= 9'd1 && x <= width - 9'd1;
    left_address = x - 9'd1;

    // right-best entry leaving the window, entered 31 slots ago
    if (x >= 9'd31) begin
      leave_position = $signed({2'b00, x}) - 11'sd32 - $signed({3'b000, offset});
      leave_offset   = offset;
      leave_write    = leave_position >= 11'sd0;
    end else begin
      leave_position = $signed({2'b00, keep_x}) - 11'sd32 - $signed({3'b000, keep_offset});
      leave_offset   = keep_offset;
      leave_write    = keep_exists && leave_position >= 11'sd0;
    end
    leave_address = leave_position[8:0];

    // left-right check of the center computed 34 slots ago
    keep_done       = 1'b0;
    check           = 1'b0;
    check_center    = x - 9'd35;
    check_last      = 1'b0;
    check_frame_end = 1'b0;
    if (x >= 9'd35) begin
      check           = row >= 12'd2;
      check_last      = check_center == width - 9'd2;
      check_frame_end = check_last && row == height - 12'd1;
    end else if (keep_check) begin
      check_center    = keep_x - 9'd35;
      check           = keep_row >= 12'd2;
      check_last      = check_center == keep_width - 9'd2;
      check_frame_end = check_last && keep_row == keep_height - 12'd1;
      keep_done       = check_last;
    end
  end

endmodule
