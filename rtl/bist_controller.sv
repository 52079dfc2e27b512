// -----------------------------------------------------------------------------
// bist_controller.sv : March C- sequencer for all SRAM collars
// -----------------------------------------------------------------------------
module bist_controller (
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic enable,
  output logic access,
  output logic write,
  output logic data,
  output logic first,
  output logic advance,
  output logic descending,
  output logic port_b
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] SETTLE       = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    EXIT
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic [8:0] address_count;
  logic       operation;
  logic       second_port;
  logic       paired;
  logic       element_down;
  logic       last_operation;
  logic       last_address;

  // ---------------------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------------------

  assign paired         = element != 3'd0 && element != LAST_ELEMENT;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign last_operation = !paired || operation;
  assign last_address   = address_count == 9'd511;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The BIST enable of every macro changes only with three idle cycles on
  // either side, because the macros take no access in the cycle before or
  // after it changes. The collars add one register stage to all of this.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      wait_count    <= '0;
      element       <= '0;
      address_count <= '0;
      operation     <= 1'b0;
      second_port   <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            busy  <= 1'b1;
            done  <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == SETTLE) begin
            state   <= RUN;
            element     <= '0;
            second_port <= 1'b0;
          end
        end
        RUN: begin
          operation <= paired && !operation;
          if (last_operation) begin
            address_count <= address_count + 9'd1;
            if (last_address) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
              end else if (!second_port) begin
                element     <= '0;
                second_port <= 1'b1;
              end else begin
                state <= LEAVE;
              end
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == SETTLE) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == SETTLE) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Collar commands
  // ---------------------------------------------------------------------------

  // Registered, because the collars sit next to macros across the core. All
  // commands move by the same cycle, so the sequence is unchanged.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable     <= 1'b0;
      access     <= 1'b0;
      write      <= 1'b0;
      data       <= 1'b0;
      first      <= 1'b0;
      advance    <= 1'b0;
      descending <= 1'b0;
      port_b     <= 1'b0;
    end else begin
      enable     <= state == RUN || state == ENTER || state == LEAVE;
      access     <= state == RUN;
      write      <= element == 3'd0 || operation;
      data       <= paired && (operation ^ element[0] ^ 1'b1);
      first      <= state == RUN && address_count == '0 && !operation;
      advance    <= state == RUN && address_count != '0 && !operation;
      descending <= element_down;
      port_b     <= second_port;
    end
  end

endmodule
