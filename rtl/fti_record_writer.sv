// =============================================================================
// fti_record_writer.sv
// Segment word writer into the ping-pong record banks
// =============================================================================

module fti_record_writer
  import fti_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,

  input  logic                  word_arrive,
  input  logic [WORD_BITS-1:0]  word_data,
  output logic                  seg_ready,

  input  logic                  head_valid,
  input  logic [PTR_BITS-1:0]   head_ptr,
  input  logic [PHASE_BITS-1:0] head_phase,
  input  logic [LEN_BITS-1:0]   head_len,
  input  logic [2:0]            head_errors,
  output logic                  head_pop,

  input  logic [1:0]            bank_free,
  output logic                  claim_valid,
  output logic                  claim_bank,
  output logic [PTR_BITS-1:0]   claim_ptr,
  output logic [PHASE_BITS-1:0] claim_phase,
  output logic [LEN_BITS-1:0]   claim_len,
  output logic                  fill_last,
  output logic                  fill_bank,

  output logic                  invalid_taken,
  output logic [2:0]            invalid_errors,
  output logic                  busy,

  output logic                  wr_en,
  output logic                  wr_bank,
  output logic [ADDR_BITS-1:0]  wr_addr,
  output logic [WORD_BITS-1:0]  wr_data
);

  // ---------------------------------------------------------------------------
  // Segment slots
  // ---------------------------------------------------------------------------
  // The current slot receives the arriving words. The next slot holds a
  // descriptor taken early, so that the first word of the following segment
  // can be accepted right after the last word of this one.
  logic                 current_valid;
  logic [LEN_BITS-1:0]  current_left;
  logic                 current_good;
  logic                 current_bank;
  logic [ADDR_BITS-1:0] current_addr;
  logic                 next_valid;
  logic [LEN_BITS-1:0]  next_left;
  logic                 next_good;
  logic                 next_bank;
  logic [LEN_BITS:0]    pending;
  logic                 write_bank;

  // ---------------------------------------------------------------------------
  // Descriptor take
  // ---------------------------------------------------------------------------
  logic              head_good;
  logic              head_empty;
  logic              last_word;
  logic [LEN_BITS:0] uncommitted;
  logic              slots_drained;
  logic              target_ready;
  logic              take;
  logic              claim_slot;
  logic              current_after;

  assign head_good     = head_errors == 3'b000;
  assign head_empty    = head_len == '0;
  assign last_word     = word_arrive & (current_left == LEN_BITS'(1));

  // Words still owed by the source beyond the transfer that the registered
  // ready may be granting in this cycle.
  assign uncommitted   = pending - (LEN_BITS + 1)'(word_arrive) - (LEN_BITS + 1)'(seg_ready);
  assign slots_drained = uncommitted == '0;
  assign target_ready  = ~head_good | bank_free[write_bank];
  assign take          = head_valid & enable & (head_empty | (slots_drained & target_ready));
  assign claim_slot    = take & ~head_empty;
  assign current_after = (current_valid & ~last_word) | next_valid;

  assign head_pop       = take;
  assign claim_valid    = take & head_good;
  assign claim_bank     = write_bank;
  assign claim_ptr      = head_ptr;
  assign claim_phase    = head_phase;
  assign claim_len      = head_len;
  assign invalid_taken  = take & ~head_good;
  assign invalid_errors = head_errors;

  // ---------------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_left  <= '0;
      current_good  <= 1'b0;
      current_bank  <= 1'b0;
      current_addr  <= '0;
      next_valid    <= 1'b0;
      next_left     <= '0;
      next_good     <= 1'b0;
      next_bank     <= 1'b0;
    end else begin
      if (last_word) begin
        current_valid <= next_valid;
        current_left  <= next_left;
        current_good  <= next_good;
        current_bank  <= next_bank;
        current_addr  <= '0;
        next_valid    <= 1'b0;
      end else if (word_arrive) begin
        current_left <= current_left - LEN_BITS'(1);
        current_addr <= current_addr + ADDR_BITS'(1);
      end

      if (claim_slot & ~current_after) begin
        current_valid <= 1'b1;
        current_left  <= head_len;
        current_good  <= head_good;
        current_bank  <= write_bank;
        current_addr  <= '0;
      end else if (claim_slot) begin
        next_valid <= 1'b1;
        next_left  <= head_len;
        next_good  <= head_good;
        next_bank  <= write_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word accounting and ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= '0;
      write_bank <= 1'b0;
      seg_ready  <= 1'b0;
    end else begin
      pending   <= pending - (LEN_BITS + 1)'(word_arrive) + (claim_slot ? (LEN_BITS + 1)'(head_len) : '0);
      seg_ready <= ~slots_drained | claim_slot;
      if (claim_valid) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write register
  // ---------------------------------------------------------------------------
  // These registers are placed beside the record macros. The last word of a
  // segment reaches the macro pins in the second cycle after its transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= word_arrive & current_good;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= current_bank;
    wr_addr <= current_addr;
    wr_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Hand-over and status
  // ---------------------------------------------------------------------------
  assign fill_last = last_word & current_good;
  assign fill_bank = current_bank;
  assign busy      = current_valid;

endmodule
