// =============================================================================
// fti_interp_lane.sv
// One output lane of the polyphase interpolator
// =============================================================================

module fti_interp_lane (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [3:0]                    stage_enable,
  input  logic [fti_pkg::TAPS*12-1:0]   booth,
  input  logic [fti_pkg::TAPS*12-1:0]   coef,
  output logic [11:0]                   result
);

  localparam int TAPS = fti_pkg::TAPS;

  // Every row of the product tree is a 24-bit unsigned vector. The sign of
  // each partial product is inverted in place, and the constant that this
  // adds, 2^(12+2i) per digit i and tap, is taken off again before the final
  // adder.
  localparam int          ROWS         = 5 * TAPS;
  localparam int          DIGIT_OFFSET = 348160;
  localparam logic [23:0] SIGN_OFFSET  = 24'(-(TAPS * DIGIT_OFFSET));

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------
  // Each level compresses groups of three rows into two and passes the rest.
  // The masks follow which bits of each row can ever be set, so that the
  // stage registers hold no constant bits.
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level_rows(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic logic [23:0] row_mask(input int level, input int row);
    logic [23:0] mask [ROWS];
    logic [23:0] next [ROWS];
    logic [23:0] selected_mask;
    int          count;
    selected_mask = '0;
    for (int r = 0; r < ROWS; r++) begin
      mask[r] = '0;
    end
    // Four Booth rows per tap, then one +1 bit per tap for its top digit
    for (int k = 0; k < TAPS; k++) begin
      mask[4*k]      = 24'h001FFF;
      mask[4*k+1]    = 24'h007FFD;
      mask[4*k+2]    = 24'h01FFF4;
      mask[4*k+3]    = 24'h07FFD0;
      mask[4*TAPS+k] = 24'h000040;
    end
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        next[r] = '0;
      end
      for (int t = 0; t < count / 3; t++) begin
        next[2*t]   = mask[3*t] | mask[3*t+1] | mask[3*t+2];
        next[2*t+1] = ((mask[3*t] & mask[3*t+1]) | (mask[3*t] & mask[3*t+2]) | (mask[3*t+1] & mask[3*t+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) begin
        next[2*(count/3)+r] = mask[3*(count/3)+r];
      end
      count = 2 * (count / 3) + count % 3;
      for (int r = 0; r < ROWS; r++) begin
        mask[r] = next[r];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (r == row) begin
        selected_mask = mask[r];
      end
    end
    return selected_mask;
  endfunction

  function automatic int mask_width(input logic [23:0] mask);
    int width;
    width = 0;
    for (int b = 0; b < 24; b++) begin
      width += int'(mask[b]);
    end
    return width;
  endfunction

  function automatic logic [23:0] pack_bits(input logic [23:0] value, input logic [23:0] mask);
    logic [23:0] packed_value;
    int          position;
    packed_value = '0;
    position     = 0;
    for (int b = 0; b < 24; b++) begin
      if (mask[b]) begin
        packed_value[position] = value[b];
        position++;
      end
    end
    return packed_value;
  endfunction

  function automatic logic [23:0] unpack_bits(input logic [23:0] packed_value, input logic [23:0] mask);
    logic [23:0] value;
    int          position;
    value    = '0;
    position = 0;
    for (int b = 0; b < 24; b++) begin
      if (mask[b]) begin
        value[b] = packed_value[position];
        position++;
      end
    end
    return value;
  endfunction

  // Levels that end in a stage register: the window register is followed by
  // Booth selection and two levels, then four more levels, then the rest.
  localparam int LEVELS       = level_count();
  localparam int FIRST_BREAK  = 2;
  localparam int SECOND_BREAK = 6;

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------
  logic [3:0] stage_clk;

  for (genvar s = 0; s < 4; s++) begin : g_gate
    fti_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Booth partial products
  // ---------------------------------------------------------------------------
  // Digit {two, one, neg} picks h or 2h straight from the coefficient
  // register. A negative digit inverts the row, and its +1 goes into the hole
  // that the next row leaves two bits lower.
  logic [23:0] product_rows [ROWS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [11:0] coefficient;
    logic [3:0]  negative;

    assign coefficient = coef[12*k+:12];

    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic [2:0]  digit;
      logic [12:0] multiple;
      logic [12:0] selected;

      assign digit       = booth[12*k+3*i+:3];
      assign negative[i] = digit[0];
      assign multiple    = ({13{digit[1]}} & {coefficient[11], coefficient}) | ({13{digit[2]}} & {coefficient, 1'b0});
      assign selected    = multiple ^ {13{digit[0]}};

      if (i == 0) begin : g_first
        assign product_rows[4*k] = 24'({~selected[12], selected[11:0]});
      end else begin : g_next
        assign product_rows[4*k+i] = (24'({~selected[12], selected[11:0]}) << (2 * i)) | (24'(negative[i-1]) << (2 * i - 2));
      end
    end

    assign product_rows[4*TAPS+k] = 24'(negative[3]) << 6;
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = level_rows(l);
    localparam int GROUPS = COUNT / 3;
    localparam int RESULT = level_rows(l + 1);

    logic [23:0] rows [COUNT];
    logic [23:0] compressed [RESULT];
    logic [23:0] reduced [RESULT];

    for (genvar r = 0; r < COUNT; r++) begin : g_input
      if (l == 0) begin : g_products
        assign rows[r] = product_rows[r];
      end else begin : g_previous
        assign rows[r] = g_level[l-1].reduced[r];
      end
    end

    for (genvar t = 0; t < GROUPS; t++) begin : g_group
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] c;
      logic [22:0] majority;

      assign a                 = rows[3*t];
      assign b                 = rows[3*t+1];
      assign c                 = rows[3*t+2];
      assign majority          = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
      assign compressed[2*t]   = a ^ b ^ c;
      assign compressed[2*t+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign compressed[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    // Stage registers hold only the bits that can be set
    for (genvar r = 0; r < RESULT; r++) begin : g_row
      localparam logic [23:0] MASK  = row_mask(l + 1, r);
      localparam int          WIDTH = mask_width(MASK);

      if (l + 1 == FIRST_BREAK || l + 1 == SECOND_BREAK || l + 1 == LEVELS) begin : g_stage
        localparam int STAGE = (l + 1 == FIRST_BREAK) ? 0 : (l + 1 == SECOND_BREAK) ? 1 : 2;

        logic [WIDTH-1:0] stored;

        always_ff @(posedge stage_clk[STAGE]) begin
          stored <= WIDTH'(pack_bits(compressed[r], MASK));
        end

        assign reduced[r] = unpack_bits(24'(stored), MASK);
      end else begin : g_wire
        assign reduced[r] = compressed[r] & MASK;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final adder
  // ---------------------------------------------------------------------------
  // The sign offset joins the last two rows in one more carry-save step.
  logic [23:0] last_sum;
  logic [23:0] last_carry;
  logic [22:0] offset_majority;
  logic [23:0] offset_sum;
  logic [23:0] offset_carry;
  logic [23:0] total;

  assign last_sum        = g_level[LEVELS-1].reduced[0];
  assign last_carry      = g_level[LEVELS-1].reduced[1];
  assign offset_majority = (last_sum[22:0] & last_carry[22:0]) | (last_sum[22:0] & SIGN_OFFSET[22:0]) | (last_carry[22:0] & SIGN_OFFSET[22:0]);
  assign offset_sum      = last_sum ^ last_carry ^ SIGN_OFFSET;
  assign offset_carry    = {offset_majority, 1'b0};

  always_ff @(posedge stage_clk[3]) begin
    total <= offset_sum + offset_carry;
  end

  // ---------------------------------------------------------------------------
  // Round half to even and saturate
  // ---------------------------------------------------------------------------
  // The sum carries 10 fraction bits and the output 4, so 6 bits are dropped.
  logic [17:0] truncated;
  logic        round_up;
  logic [18:0] rounded;

  assign truncated = total[23:6];
  assign round_up  = total[5] & ((|total[4:0]) | total[6]);
  assign rounded   = {truncated[17], truncated} + 19'(round_up);

  logic positive_overflow;
  logic negative_overflow;

  assign positive_overflow = ~rounded[18] & (|rounded[17:11]);
  assign negative_overflow = rounded[18] & ~(&rounded[17:11]);

  always_comb begin
    if (positive_overflow) begin
      result = 12'h7FF;
    end else if (negative_overflow) begin
      result = 12'h800;
    end else begin
      result = rounded[11:0];
    end
  end

endmodule
