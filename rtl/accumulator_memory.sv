// -----------------------------------------------------------------------------
// accumulator_memory.sv : three-row sums in three SRAM bank pairs
// -----------------------------------------------------------------------------
module accumulator_memory #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         step_valid,
  input  logic [$clog2(32/LANES)-1:0]  step_index,
  input  logic [8:0]                   column,
  input  logic                         read_sums,
  input  logic                         write_sums,
  input  logic [63:0]                  new_word,
  output logic [63:0]                  old_word,

  output logic [5:0]                   acc_men,
  output logic [5:0]                   acc_wen,
  output logic [5:0]                   acc_ren,
  output logic [5:0][8:0]              acc_addr,
  output logic [5:0][63:0]             acc_din,
  input  logic [5:0][63:0]             acc_rdata
);

  localparam int SLOT           = 32 / LANES;
  localparam int STEP_BITS      = $clog2(SLOT);
  localparam int STEPS_PER_WORD = 4 / LANES;

  // ---------------------------------------------------------------------------
  // Word address
  // ---------------------------------------------------------------------------
  // Pair column / 128, bank word[0], address 4 * (column mod 128) + word[2:1].
  logic       word_step;
  logic [2:0] word;
  logic [2:0] macro;
  logic [8:0] address;

  assign word_step = step_valid && (step_index % STEP_BITS'(STEPS_PER_WORD)) == STEP_BITS'(STEPS_PER_WORD - 1);
  assign word      = 3'(step_index / STEP_BITS'(STEPS_PER_WORD));
  assign macro     = {column[8:7], word[0]};
  assign address   = {column[6:0], word[2:1]};

  // ---------------------------------------------------------------------------
  // Write-back three cycles after the read, in the other bank of the pair
  // ---------------------------------------------------------------------------
  logic [3:1]      write_pending;
  logic [3:1][2:0] write_macro;
  logic [3:1][8:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
      write_macro   <= '0;
      write_address <= '0;
    end else begin
      write_pending <= {write_pending[2:1], word_step && write_sums};
      write_macro   <= {write_macro[2:1], macro};
      write_address <= {write_address[2:1], address};
    end
  end

  // ---------------------------------------------------------------------------
  // Macro commands
  // ---------------------------------------------------------------------------
  logic read_now;

  assign read_now = word_step && read_sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_men  <= '0;
      acc_wen  <= '0;
      acc_ren  <= '0;
      acc_addr <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        acc_men[m] <= 1'b0;
        acc_wen[m] <= 1'b0;
        acc_ren[m] <= 1'b0;
        if (write_pending[3] && write_macro[3] == 3'(m)) begin
          acc_men[m]  <= 1'b1;
          acc_wen[m]  <= 1'b1;
          acc_addr[m] <= write_address[3];
        end else if (read_now && macro == 3'(m)) begin
          acc_men[m]  <= 1'b1;
          acc_ren[m]  <= 1'b1;
          acc_addr[m] <= address;
        end
      end
    end
  end

  assign acc_din = {6{new_word}};

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The banks' read registers hold zero after a cycle without a read, and one
  // bank at most is read at a time.
  // Each SRAM column ORs its own banks (u_acc0 and u_acc1 stand in the west
  // column, u_acc2 to u_acc5 in the east), so one word per column crosses to
  // the lanes. The column words are kept nets to hold that split through
  // synthesis.
  (* keep *) logic [63:0] west_word;
  (* keep *) logic [63:0] east_word;

  assign west_word = acc_rdata[0] | acc_rdata[1];
  assign east_word = acc_rdata[2] | acc_rdata[3] | acc_rdata[4] | acc_rdata[5];
  assign old_word  = west_word | east_word;

endmodule
