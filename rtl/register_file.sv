// -----------------------------------------------------------------------------
// register_file.sv : configuration, control and status registers
// -----------------------------------------------------------------------------
module register_file #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,
  output logic [8:0]  cfg_width,
  output logic [11:0] cfg_height,
  output logic [7:0]  cfg_offset,
  output logic [15:0] cfg_conf_min,
  output logic        start,
  input  logic        frame_running,
  input  logic        frame_armed,
  input  logic        row_dropped,
  input  logic        frame_done,
  output logic        soft_reset,
  input  logic        soft_reset_busy,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h02;
  localparam logic [6:0] ADDRESS_WIDTH       = 7'h03;
  localparam logic [6:0] ADDRESS_HEIGHT      = 7'h04;
  localparam logic [6:0] ADDRESS_OFFSET      = 7'h05;
  localparam logic [6:0] ADDRESS_BIST_FAIL   = 7'h06;
  localparam logic [6:0] ADDRESS_FRAME_COUNT = 7'h07;
  localparam logic [6:0] ADDRESS_CONF_MIN    = 7'h08;

  localparam logic [15:0] IDENTIFICATION = {8'hB5, 4'd2, 4'(LANES)};

  logic        control_write;
  logic        status_write;
  logic        config_legal;
  logic        start_accepted;
  logic        bist_accepted;
  logic        start_refused;
  logic        overflow;
  logic        start_ignored;
  logic [15:0] frame_count;
  logic [15:0] conf_min;
  logic [15:0] status;

  // ---------------------------------------------------------------------------
  // Command qualification
  // ---------------------------------------------------------------------------

  assign control_write = write_valid && write_address == ADDRESS_CONTROL;
  assign status_write  = write_valid && write_address == ADDRESS_STATUS;

  assign config_legal = cfg_width >= 9'd64 && cfg_width <= 9'd384
                     && cfg_height >= 12'd3
                     && cfg_offset <= 8'd224;

  // SOFT_RESET takes priority over START, and START over BIST_START
  assign start_accepted = control_write && write_data[0] && !write_data[1]
                       && !soft_reset_busy && !frame_armed && !bist_busy && config_legal;

  assign bist_accepted = control_write && write_data[2] && !start_accepted
                      && !frame_running && !frame_armed && !bist_busy;

  assign start_refused = control_write
                      && ((write_data[0] && !start_accepted) || (write_data[2] && !bist_accepted));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_width  <= 9'd384;
      cfg_height <= 12'd480;
      cfg_offset <= 8'd0;
    end else if (write_valid) begin
      case (write_address)
        ADDRESS_WIDTH:  cfg_width  <= write_data[8:0];
        ADDRESS_HEIGHT: cfg_height <= write_data[11:0];
        ADDRESS_OFFSET: cfg_offset <= write_data[7:0];
        default:        ;
      endcase
    end
  end

  // Confidence threshold
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      conf_min <= '0;
    end else if (write_valid && write_address == ADDRESS_CONF_MIN) begin
      conf_min <= write_data;
    end
  end

  assign cfg_conf_min = conf_min;

  // Command pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start      <= 1'b0;
      soft_reset <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start      <= start_accepted;
      soft_reset <= control_write && write_data[1];
      bist_start <= bist_accepted;
    end
  end

  // Sticky flags, set wins over write-one-to-clear
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow      <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      overflow      <= row_dropped || (overflow && !(status_write && write_data[2]));
      start_ignored <= start_refused || (start_ignored && !(status_write && write_data[3]));
    end
  end

  // Frame counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (soft_reset_busy) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  assign status = {8'd0, soft_reset_busy, |bist_fail, bist_done, bist_busy,
                   start_ignored, overflow, frame_armed, frame_running};

  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_data = IDENTIFICATION;
      ADDRESS_STATUS:      read_data = status;
      ADDRESS_WIDTH:       read_data = {7'd0, cfg_width};
      ADDRESS_HEIGHT:      read_data = {4'd0, cfg_height};
      ADDRESS_OFFSET:      read_data = {8'd0, cfg_offset};
      ADDRESS_BIST_FAIL:   read_data = {4'd0, bist_fail};
      ADDRESS_FRAME_COUNT: read_data = frame_count;
      ADDRESS_CONF_MIN:    read_data = conf_min;
      default:             read_data = '0;
    endcase
  end

endmodule
