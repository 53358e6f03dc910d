// =============================================================================
// fti_unroller.sv
// Record readout, window formation and Booth recoding
// =============================================================================

module fti_unroller (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          rd_start,
  input  logic                          rd_bank,
  input  logic [10:0]                   rd_ptr,
  input  logic [9:0]                    rd_len,

  output logic                          rd_en,
  output logic                          rd_sel_bank,
  output logic [8:0]                    rd_addr,
  input  logic [31:0]                   rd_data,

  output logic                          win_valid,
  output logic                          win_start,
  output logic                          win_end,
  output logic [fti_pkg::WIN*12-1:0]    win_booth,
  output logic                          busy
);

  localparam int TAPS   = fti_pkg::TAPS;
  localparam int CENTER = fti_pkg::CENTER;
  localparam int WIN    = fti_pkg::WIN;

  // Words older than the group's own word that the window reaches back to
  localparam int BEHIND = (CENTER + 3) / 4;
  localparam int SLOTS  = BEHIND + 3;

  // ---------------------------------------------------------------------------
  // Read address counter
  // ---------------------------------------------------------------------------
  logic [8:0] last_word;
  logic [8:0] reads_left;
  logic [1:0] read_offset;
  logic       read_first;
  logic       read_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en       <= 1'b0;
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else if (rd_start) begin
      rd_en       <= 1'b1;
      read_first  <= 1'b1;
      read_second <= 1'b0;
    end else begin
      rd_en       <= rd_en & (reads_left != 9'd0);
      read_first  <= 1'b0;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_sel_bank <= rd_bank;
      rd_addr     <= rd_ptr[10:2];
      read_offset <= rd_ptr[1:0];
      last_word   <= 9'(rd_len - 10'd1);
      reads_left  <= 9'(rd_len - 10'd1);
    end else if (rd_en) begin
      rd_addr     <= (rd_addr == last_word) ? 9'd0 : rd_addr + 9'd1;
      reads_left  <= reads_left - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Group position pipeline
  // ---------------------------------------------------------------------------
  // Stage n describes the group whose window is formed n cycles after its read.
  logic [4:1] group_valid;
  logic [4:1] group_first;
  logic [4:1] group_second;
  logic [4:1] group_last;
  logic [4:1] group_next_last;
  logic [1:0] group_offset [4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid     <= '0;
      group_first     <= '0;
      group_second    <= '0;
      group_last      <= '0;
      group_next_last <= '0;
    end else begin
      group_valid     <= {group_valid[3:1], rd_en};
      group_first     <= {group_first[3:1], rd_en & read_first};
      group_second    <= {group_second[3:1], rd_en & read_second};
      group_last      <= {group_last[3:1], rd_en & (reads_left == 9'd0)};
      group_next_last <= {group_next_last[3:1], rd_en & (reads_left == 9'd1)};
    end
  end

  always_ff @(posedge clk) begin
    group_offset[1] <= read_offset;
    group_offset[2] <= group_offset[1];
    group_offset[3] <= group_offset[2];
    group_offset[4] <= group_offset[3];
  end

  assign busy = rd_en | (|group_valid) | win_valid;

  // ---------------------------------------------------------------------------
  // Read register and word history
  // ---------------------------------------------------------------------------
  // The macro output is undefined after a cycle without a read, so the read
  // register takes it only in the cycle after a real read.
  logic        read_clk;
  logic [31:0] read_word;
  logic [31:0] word_history [SLOTS];
  logic [31:0] first_word;

  fti_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (group_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= rd_data;
  end

  // Older words shift on every cycle, so each slot keeps a fixed distance in
  // cycles from the group being formed, whatever segment the word is from.
  logic [31:0] older_word [1:SLOTS-1];

  always_ff @(posedge clk) begin
    older_word[1] <= read_word;
    for (int s = 2; s < SLOTS; s++) begin
      older_word[s] <= older_word[s-1];
    end
  end

  always_comb begin
    word_history[0] = read_word;
    for (int s = 1; s < SLOTS; s++) begin
      word_history[s] = older_word[s];
    end
  end

  // The first word of the record is taken when its window reaches group 0,
  // late enough that the ending segment still finds its own first word.
  logic first_clk;

  fti_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (group_first[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= word_history[2];
  end

  // ---------------------------------------------------------------------------
  // Window formation
  // ---------------------------------------------------------------------------
  // Slot 0 holds the word two after the group's own. For the last two groups
  // the word after the record is the record's first word again, which the
  // next segment's word has replaced in the history.
  logic [31:0] slot_word [SLOTS];
  logic [7:0]  history_sample [4*SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_word[s] = word_history[s];
    end
    if (group_next_last[4]) begin
      slot_word[0] = first_word;
    end
    if (group_last[4]) begin
      slot_word[1] = first_word;
    end
  end

  // Oldest slot first, sample 0 of each word first
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int sample = 0; sample < 4; sample++) begin
        history_sample[4*(SLOTS-1-s)+sample] = slot_word[s][8*sample+:8];
      end
    end
  end

  // Sample m of group g sits at record position j = 4g + m - CENTER. Positions
  // below 0 exist only in groups 0 and 1, positions at 4L and above only in
  // the last two groups.
  logic [7:0]     window_sample [WIN];
  logic [WIN-1:0] window_inside;
  logic [11:0]    window_digits [WIN];

  always_comb begin
    for (int m = 0; m < WIN; m++) begin
      window_sample[m] = history_sample[m - CENTER + 4*BEHIND + int'(group_offset[4])];
      window_inside[m] = 1'b1;
      if (group_first[4] && m < CENTER) begin
        window_inside[m] = 1'b0;
      end
      if (group_second[4] && m < CENTER - 4) begin
        window_inside[m] = 1'b0;
      end
      if (group_last[4] && m >= CENTER + 4) begin
        window_inside[m] = 1'b0;
      end
      if (group_next_last[4] && m >= CENTER + 8) begin
        window_inside[m] = 1'b0;
      end
    end
  end

  // Booth radix-4 digits {two, one, neg}, with neg cleared on a zero digit
  always_comb begin
    for (int m = 0; m < WIN; m++) begin
      for (int i = 0; i < 4; i++) begin
        logic [2:0] triplet;
        triplet = {window_sample[m][2*i+1], window_sample[m][2*i], (i == 0) ? 1'b0 : window_sample[m][2*i-1]};
        if (!window_inside[m]) begin
          triplet = 3'b000;
        end
        window_digits[m][3*i+2] = (triplet == 3'b011) | (triplet == 3'b100);
        window_digits[m][3*i+1] = triplet[1] ^ triplet[0];
        window_digits[m][3*i]   = triplet[2] & ~(triplet[1] & triplet[0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------
  logic window_clk;

  fti_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (group_valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int m = 0; m < WIN; m++) begin
      win_booth[12*m+:12] <= window_digits[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_start <= 1'b0;
      win_end   <= 1'b0;
    end else begin
      win_valid <= group_valid[4];
      win_start <= group_first[4];
      win_end   <= group_last[4];
    end
  end

endmodule
