// -----------------------------------------------------------------------------
// step_select.sv : one-hot step of one right window copy
// -----------------------------------------------------------------------------
module step_select #(
  parameter int SLOT = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  output logic [SLOT-1:0] select
);

  // The one-hot bit follows match_control's step_index while step_valid is
  // set, and rests on the last step (or at zero after reset) otherwise, so it
  // moves on exactly while a lower bit is set. The enable comes from the copy
  // itself, which also keeps synthesis from merging the copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      if (load) begin
        select <= SLOT'(1);
      end else if (|select[SLOT-2:0]) begin
        select <= select << 1;
      end
    end
  end

endmodule
