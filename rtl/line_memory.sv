// -----------------------------------------------------------------------------
// line_memory.sv : five row slots in four line SRAMs
// -----------------------------------------------------------------------------
module line_memory (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             store_valid,
  input  logic [63:0]      store_word,
  input  logic [2:0]       store_slot,
  input  logic [8:0]       store_column,
  input  logic             store_last,
  output logic             written,
  output logic [2:0]       written_slot,
  output logic [8:0]       written_column,
  output logic             written_last,

  input  logic             slot_issue,
  input  logic [2:0]       enter_slot,
  input  logic [2:0]       leave_slot,
  input  logic [8:0]       column,
  input  logic [8:0]       right_column,
  input  logic             enter_read,
  input  logic             right_read,
  input  logic             leave_read,
  input  logic             leave_right_read,
  output logic [31:0]      enter_left,
  output logic [31:0]      enter_right,
  output logic [31:0]      leave_left,
  output logic [31:0]      leave_right,

  output logic [3:0]       line_men,
  output logic [3:0]       line_wen,
  output logic [3:0]       line_ren,
  output logic [3:0][8:0]  line_addr,
  output logic [3:0][63:0] line_din,
  input  logic [3:0][63:0] line_rdata
);

  // Word address is slot * 384 + column, interleaved on column[1:0] over the
  // four macros, so a macro address is slot * 96 + column[8:2].
  function automatic logic [8:0] macro_address(input logic [2:0] slot, input logic [8:0] position);
    return 9'(slot * 7'd96) + 9'(position[8:2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------
  logic        buffer_valid;
  logic [63:0] buffer_word;
  logic [2:0]  buffer_slot;
  logic [8:0]  buffer_column;
  logic        buffer_last;
  logic        buffer_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (store_valid) begin
      buffer_valid <= 1'b1;
    end else if (buffer_issue) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      buffer_word   <= store_word;
      buffer_slot   <= store_slot;
      buffer_column <= store_column;
      buffer_last   <= store_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Read schedule: four reads in the four cycles from the slot issue
  // ---------------------------------------------------------------------------
  logic [3:0] read_phase;
  logic [2:0] issue_delay;

  // Kept, as is the same delay in match_control, so that synthesis does not
  // merge the two and this copy is placed beside the line SRAMs. Yosys merges
  // identical flops unless both carry the keep attribute.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[1:0], slot_issue};
    end
  end

  assign read_phase = {issue_delay, slot_issue};

  logic       read_active;
  logic       read_request;
  logic [2:0] read_slot;
  logic [8:0] read_column;
  logic [1:0] read_target;

  always_comb begin
    read_active  = |read_phase;
    read_request = 1'b0;
    read_slot    = enter_slot;
    read_column  = column;
    read_target  = 2'd0;
    if (read_phase[0]) begin
      read_request = enter_read;
    end
    if (read_phase[1]) begin
      read_request = right_read;
      read_column  = right_column;
      read_target  = 2'd1;
    end
    if (read_phase[2]) begin
      read_request = leave_read;
      read_slot    = leave_slot;
      read_target  = 2'd2;
    end
    if (read_phase[3]) begin
      read_request = leave_right_read;
      read_slot    = leave_slot;
      read_column  = right_column;
      read_target  = 2'd3;
    end
  end

  assign buffer_issue = buffer_valid && !read_request;

  // ---------------------------------------------------------------------------
  // Macro commands
  // ---------------------------------------------------------------------------
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_men       <= '0;
      line_wen       <= '0;
      line_ren       <= '0;
      line_addr      <= '0;
      written        <= 1'b0;
      written_slot   <= '0;
      written_column <= '0;
      written_last   <= 1'b0;
    end else begin
      line_men <= '0;
      line_wen <= '0;
      line_ren <= '0;
      written  <= 1'b0;
      if (read_request) begin
        line_men[read_column[1:0]]  <= 1'b1;
        line_ren[read_column[1:0]]  <= 1'b1;
        line_addr[read_column[1:0]] <= macro_address(read_slot, read_column);
      end else if (buffer_valid) begin
        line_men[buffer_column[1:0]]  <= 1'b1;
        line_wen[buffer_column[1:0]]  <= 1'b1;
        line_addr[buffer_column[1:0]] <= macro_address(buffer_slot, buffer_column);
        written                       <= 1'b1;
        written_slot                  <= buffer_slot;
        written_column                <= buffer_column;
        written_last                  <= buffer_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_issue) begin
      write_data <= buffer_word;
    end
  end

  assign line_din = {4{write_data}};

  // ---------------------------------------------------------------------------
  // Read data to staging registers
  // ---------------------------------------------------------------------------
  // The read register in the wrapper holds the data two edges after the
  // command, so the target travels three stages to meet it.
  logic [3:1]       pending_active;
  logic [3:1][3:0]  pending_macro;
  logic [3:1][1:0]  pending_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_active <= '0;
      pending_macro  <= '0;
      pending_target <= '0;
    end else begin
      pending_active[1] <= read_active;
      pending_macro[1]  <= read_request ? (4'b0001 << read_column[1:0]) : 4'b0000;
      pending_target[1] <= read_target;
      pending_active[3:2] <= pending_active[2:1];
      pending_macro[3:2]  <= pending_macro[2:1];
      pending_target[3:2] <= pending_target[2:1];
    end
  end

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int m = 0; m < 4; m++) begin
      read_word = read_word | (line_rdata[m] & {64{pending_macro[3][m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pending_active[3]) begin
      case (pending_target[3])
        2'd0:    enter_left  <= read_word[31:0];
        2'd1:    enter_right <= read_word[63:32];
        2'd2:    leave_left  <= read_word[31:0];
        default: leave_right <= read_word[63:32];
      endcase
    end
  end

endmodule
