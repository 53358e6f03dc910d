// =============================================================================
// fti_readout_seq.sv
// Bank hand-over and readout start sequencer
// =============================================================================

module fti_readout_seq
  import fti_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  claim_valid,
  input  logic                  claim_bank,
  input  logic [PTR_BITS-1:0]   claim_ptr,
  input  logic [PHASE_BITS-1:0] claim_phase,
  input  logic [LEN_BITS-1:0]   claim_len,
  input  logic                  fill_last,
  input  logic                  fill_bank,
  output logic [1:0]            bank_free,

  output logic                  rd_start,
  output logic                  rd_bank,
  output logic [PTR_BITS-1:0]   rd_ptr,
  output logic [LEN_BITS-1:0]   rd_len,
  output logic                  pf_start,
  output logic [PHASE_BITS-1:0] pf_phase,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Bank records
  // ---------------------------------------------------------------------------
  logic [1:0]            claimed;
  logic [1:0]            full;
  logic [PTR_BITS-1:0]   bank_ptr   [2];
  logic [PHASE_BITS-1:0] bank_phase [2];
  logic [LEN_BITS-1:0]   bank_len   [2];

  // ---------------------------------------------------------------------------
  // Reader state
  // ---------------------------------------------------------------------------
  // read_left counts the reads still to be issued from the current cycle on.
  // It is loaded with the length in cycle 0 of a readout.
  logic                read_bank;
  logic                active_bank;
  logic [LEN_BITS-1:0] read_left;

  // ---------------------------------------------------------------------------
  // Start decision
  // ---------------------------------------------------------------------------
  // The decision is registered into the pulse of cycle -1. A bank may
  // therefore start while its last word is still arriving, because that word
  // is written at the macro in cycle -1, one cycle before the first read.
  logic bank_ready;
  logic reader_free;
  logic start;

  assign bank_ready  = full[read_bank] | (fill_last & (fill_bank == read_bank));
  assign reader_free = ~rd_start & (read_left <= LEN_BITS'(2));
  assign start       = bank_ready & reader_free;

  // ---------------------------------------------------------------------------
  // Bank flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= 2'b00;
      full    <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim_valid & (claim_bank == 1'(b))) begin
          claimed[b] <= 1'b1;
        end else if (fill_last & (fill_bank == 1'(b))) begin
          claimed[b] <= 1'b0;
        end

        if (start & (read_bank == 1'(b))) begin
          full[b] <= 1'b0;
        end else if (fill_last & (fill_bank == 1'(b))) begin
          full[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (claim_valid & (claim_bank == 1'(b))) begin
        bank_ptr[b]   <= claim_ptr;
        bank_phase[b] <= claim_phase;
        bank_len[b]   <= claim_len;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout start pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_start  <= 1'b0;
      pf_start  <= 1'b0;
      rd_bank   <= 1'b0;
      rd_ptr    <= '0;
      rd_len    <= '0;
      pf_phase  <= '0;
      read_bank <= 1'b0;
    end else begin
      rd_start <= start;
      pf_start <= start;
      if (start) begin
        rd_bank   <= read_bank;
        rd_ptr    <= bank_ptr[read_bank];
        rd_len    <= bank_len[read_bank];
        pf_phase  <= bank_phase[read_bank];
        read_bank <= ~read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left   <= '0;
      active_bank <= 1'b0;
    end else if (rd_start) begin
      read_left   <= rd_len;
      active_bank <= rd_bank;
    end else if (read_left != '0) begin
      read_left <= read_left - LEN_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank release
  // ---------------------------------------------------------------------------
  // A bank is released to the writer once three reads or fewer remain. A
  // word accepted after the release reaches the macro three cycles later at
  // the earliest, after the last read, so a read and a write never meet in
  // one bank.
  logic [1:0] draining;

  for (genvar b = 0; b < 2; b++) begin : g_release
    assign draining[b]  = ((active_bank == 1'(b)) & (read_left > LEN_BITS'(3))) | (rd_start & (rd_bank == 1'(b)));
    assign bank_free[b] = ~claimed[b] & ~full[b] & ~draining[b];
  end

  assign busy = (|claimed) | (|full) | rd_start | (read_left != '0);

endmodule
