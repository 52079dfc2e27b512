// -----------------------------------------------------------------------------
// normalizer.sv : zero-mean unit-energy signed-byte pixel vectors
// -----------------------------------------------------------------------------
module normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] in_position,
  input  logic [12:0] in_tag,
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic [12:0] out_tag
);

  // ---------------------------------------------------------------------------
  // Reciprocal square root table
  // ---------------------------------------------------------------------------
  // Largest r with (2r-1)^2 * m <= 2^32, found by bisection at elaboration.
  function automatic logic [15:0] rsqrt_value(input int mantissa);
    longint unsigned low;
    longint unsigned high;
    longint unsigned middle;
    longint unsigned odd;
    if (mantissa == 0) begin
      return 16'd0;
    end
    low  = 1;
    high = 32768;
    for (int step = 0; step < 16; step++) begin
      if (low < high) begin
        middle = (low + high + 1) >> 1;
        odd    = 2 * middle - 1;
        if (odd * odd * longint'(mantissa) <= 64'h1_0000_0000) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
    end
    return low[15:0];
  endfunction

  logic [255:0][15:0] rsqrt_table;

  for (genvar m = 0; m < 256; m++) begin : g_table
    localparam logic [15:0] VALUE = rsqrt_value(m);
    assign rsqrt_table[m] = VALUE;
  end

  // ---------------------------------------------------------------------------
  // Beats: two elements of one camera per cycle, left camera first
  // ---------------------------------------------------------------------------
  // A position arrives at most every five cycles, so four beats per position
  // let one pair of squarers and multipliers serve all eight elements.
  logic [79:0] position;
  logic [3:0]  beat_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active <= '0;
    end else begin
      beat_active <= {beat_active[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      position <= in_position;
    end
  end

  logic        beat_valid;
  logic        beat_camera;
  logic        beat_half;
  logic [39:0] camera_samples;
  logic [11:0] camera_total;
  logic [9:0]  sample_low;
  logic [9:0]  sample_high;

  always_comb begin
    beat_valid     = |beat_active;
    beat_camera    = beat_active[2] || beat_active[3];
    beat_half      = beat_active[1] || beat_active[3];
    camera_samples = beat_camera ? position[79:40] : position[39:0];
    camera_total   = 12'(camera_samples[9:0]) + 12'(camera_samples[19:10]) + 12'(camera_samples[29:20]) + 12'(camera_samples[39:30]);
    sample_low     = beat_half ? camera_samples[29:20] : camera_samples[9:0];
    sample_high    = beat_half ? camera_samples[39:30] : camera_samples[19:10];
  end

  // ---------------------------------------------------------------------------
  // Control flags per stage
  // ---------------------------------------------------------------------------
  logic [2:1] stage_valid;
  logic [2:1] stage_half;
  logic       camera_valid3;
  logic       camera_valid4;
  logic       camera_valid5;
  logic       product_valid;
  logic       product_half;
  logic       rounded_valid;
  logic       rounded_half;
  logic       vector_valid;
  logic       vector_half;
  logic       vector_camera;
  logic       product_camera;
  logic       rounded_camera;
  logic       camera3;
  logic       camera4;
  logic       camera5;
  logic [2:1] stage_camera;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_half     <= '0;
      stage_camera   <= '0;
      camera_valid3  <= 1'b0;
      camera_valid4  <= 1'b0;
      camera_valid5  <= 1'b0;
      camera3        <= 1'b0;
      camera4        <= 1'b0;
      camera5        <= 1'b0;
      product_valid  <= 1'b0;
      product_half   <= 1'b0;
      product_camera <= 1'b0;
      rounded_valid  <= 1'b0;
      rounded_half   <= 1'b0;
      rounded_camera <= 1'b0;
      vector_valid   <= 1'b0;
      vector_half    <= 1'b0;
      vector_camera  <= 1'b0;
    end else begin
      stage_valid    <= {stage_valid[1], beat_valid};
      stage_half     <= {stage_half[1], beat_half};
      stage_camera   <= {stage_camera[1], beat_camera};
      camera_valid3  <= stage_valid[2] && stage_half[2];
      camera3        <= stage_camera[2];
      camera_valid4  <= camera_valid3;
      camera4        <= camera3;
      camera_valid5  <= camera_valid4;
      camera5        <= camera4;
      product_valid  <= camera_valid5 || (product_valid && !product_half);
      product_half   <= !camera_valid5;
      product_camera <= camera_valid5 ? camera5 : product_camera;
      rounded_valid  <= product_valid;
      rounded_half   <= product_half;
      rounded_camera <= product_camera;
      vector_valid   <= rounded_valid;
      vector_half    <= rounded_half;
      vector_camera  <= rounded_camera;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  logic signed [12:0] deviation1  [2];
  logic signed [12:0] deviation2  [2];
  logic        [23:0] square_sum2   [2];
  logic        [23:0] square_carry2 [2];
  logic        [23:0] energy_low;
  logic signed [12:0] deviation_low [2];
  logic        [23:0] energy3;
  logic signed [12:0] deviation3  [4];
  logic        [3:0]  shift4;
  logic        [7:0]  mantissa4;
  logic signed [12:0] deviation4  [4];
  logic        [3:0]  shift5;
  logic        [15:0] scale5;
  logic signed [12:0] operand5    [2];
  logic signed [12:0] waiting5    [2];
  logic        [3:0]  shift6;
  logic signed [21:0] upper6      [2];
  logic signed [21:0] lower6      [2];
  logic        [3:0]  shift7;
  logic signed [29:0] rounded7    [2];
  logic        [7:0]  vector8     [2];

  // deviations
  always_ff @(posedge clk) begin
    deviation1[0] <= $signed({1'b0, sample_low, 2'b00}) - $signed({1'b0, camera_total});
    deviation1[1] <= $signed({1'b0, sample_high, 2'b00}) - $signed({1'b0, camera_total});
  end

  // squares
  // A deviation is taken as low - 4096 * sign, with low its bits 11:0, so its
  // square modulo 2^24 is the unsigned square of low less sign * low * 2^13.
  // Each cross product of two bits of low is formed once at twice its weight,
  // which halves the array and keeps the sign bit out of it. The square is
  // left in carry-save form, and its carry-propagate add joins the energy
  // sum of the next stage, which has the slack for it.
  function automatic logic [47:0] square(input logic signed [12:0] value);
    logic [11:0] low;
    logic [23:0] rows [14];
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] third;
    int          count;
    int          next;
    low = value[11:0];
    for (int r = 0; r < 14; r++) begin
      rows[r] = '0;
    end

    // Partial products
    for (int i = 0; i < 12; i++) begin
      rows[i][2 * i] = low[i];
      for (int j = i + 1; j < 12; j++) begin
        rows[i][i + j + 1] = low[i] & low[j];
      end
    end

    // Sign correction
    // The subtracted term enters as its complement in bits 13 to 23 and a one
    // at bit 13.
    for (int n = 13; n < 24; n++) begin
      rows[12][n] = !(value[12] && low[n - 13]);
    end
    rows[13][13] = 1'b1;

    // Carry-save tree, 14 rows to 2
    count = 14;
    for (int level = 0; level < 6; level++) begin
      next = 0;
      for (int group = 0; group < count / 3; group++) begin
        first          = rows[3 * group];
        second         = rows[3 * group + 1];
        third          = rows[3 * group + 2];
        rows[next]     = first ^ second ^ third;
        rows[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int rest = 3 * (count / 3); rest < count; rest++) begin
        rows[next] = rows[rest];
        next += 1;
      end
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      {square_carry2[k], square_sum2[k]} <= square(deviation1[k]);
      deviation2[k]                      <= deviation1[k];
    end
  end

  // energy over the two beats of a camera
  always_ff @(posedge clk) begin
    if (stage_valid[2] && !stage_half[2]) begin
      energy_low       <= square_sum2[0] + square_carry2[0] + square_sum2[1] + square_carry2[1];
      deviation_low[0] <= deviation2[0];
      deviation_low[1] <= deviation2[1];
    end
    if (stage_valid[2] && stage_half[2]) begin
      energy3       <= energy_low + square_sum2[0] + square_carry2[0] + square_sum2[1] + square_carry2[1];
      deviation3[0] <= deviation_low[0];
      deviation3[1] <= deviation_low[1];
      deviation3[2] <= deviation2[0];
      deviation3[3] <= deviation2[1];
    end
  end

  // range reduction
  logic [3:0] shift_next;

  always_comb begin
    shift_next = 4'd0;
    for (int n = 1; n <= 8; n++) begin
      if (energy3 >= (24'd1 << (6 + 2 * n))) begin
        shift_next = 4'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (camera_valid3) begin
      shift4     <= shift_next;
      mantissa4  <= 8'(energy3 >> (2 * shift_next));
      for (int k = 0; k < 4; k++) begin
        deviation4[k] <= deviation3[k];
      end
    end
  end

  // table look-up, multiplier operands elements 0 and 1 then 2 and 3
  always_ff @(posedge clk) begin
    if (camera_valid4) begin
      scale5 <= rsqrt_table[mantissa4];
      shift5 <= shift4;
    end
    for (int k = 0; k < 2; k++) begin
      if (camera_valid4) begin
        operand5[k] <= deviation4[k];
        waiting5[k] <= deviation4[k + 2];
      end else begin
        operand5[k] <= waiting5[k];
      end
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      upper6[k] <= 22'(operand5[k] * $signed({1'b0, scale5[15:8]}));
      lower6[k] <= 22'(operand5[k] * $signed({1'b0, scale5[7:0]}));
    end
    shift6 <= shift5;
  end

  // product with rounding term
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      rounded7[k] <= (30'(upper6[k]) <<< 8) + 30'(lower6[k]) + (30'd1 << (7 + shift6));
    end
    shift7 <= shift6;
  end

  // scale down and clamp
  logic signed [29:0] scaled [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      scaled[k] = rounded7[k] >>> (8 + shift7);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (scaled[k] > 30'sd127) begin
        vector8[k] <= 8'sd127;
      end else if (scaled[k] < -30'sd127) begin
        vector8[k] <= -8'sd127;
      end else begin
        vector8[k] <= scaled[k][7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line word assembly
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (vector_valid) begin
      for (int part = 0; part < 4; part++) begin
        if ({vector_camera, vector_half} == 2'(part)) begin
          out_word[16*part +: 16] <= {vector8[1], vector8[0]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags, three positions in flight at most
  // ---------------------------------------------------------------------------
  logic [3:0][12:0] tag_store;
  logic [1:0]       tag_write;
  logic [1:0]       tag_read;
  logic             word_done;

  assign word_done = vector_valid && vector_camera && vector_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_store <= '0;
      tag_write <= '0;
      tag_read  <= '0;
      out_valid <= 1'b0;
      out_tag   <= '0;
    end else begin
      if (in_valid) begin
        tag_store[tag_write] <= in_tag;
        tag_write            <= tag_write + 2'd1;
      end
      out_valid <= word_done;
      if (word_done) begin
        out_tag  <= tag_store[tag_read];
        tag_read <= tag_read + 2'd1;
      end
    end
  end

endmodule
