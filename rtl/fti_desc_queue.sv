// =============================================================================
// fti_desc_queue.sv
// Two-entry descriptor queue with field checks
// =============================================================================

module fti_desc_queue
  import fti_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  enable,

  input  logic                  desc_arrive,
  input  logic [31:0]           desc_word,
  output logic                  desc_ready,

  output logic                  head_valid,
  output logic [PTR_BITS-1:0]   head_ptr,
  output logic [PHASE_BITS-1:0] head_phase,
  output logic [LEN_BITS-1:0]   head_len,
  output logic [2:0]            head_errors,
  input  logic                  head_pop
);

  localparam int ENTRY_BITS = PTR_BITS + PHASE_BITS + LEN_BITS + 3;

  // ---------------------------------------------------------------------------
  // Field checks
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0]   field_ptr;
  logic [PHASE_BITS-1:0] field_phase;
  logic [LEN_BITS-1:0]   field_len;
  logic                  length_error;
  logic                  pointer_error;
  logic                  reserved_error;
  logic [ENTRY_BITS-1:0] new_entry;

  assign field_ptr      = desc_word[10:0];
  assign field_phase    = desc_word[18:11];
  assign field_len      = desc_word[28:19];
  assign length_error   = (field_len < LEN_BITS'(MIN_LEN)) | (field_len > LEN_BITS'(MAX_LEN));
  assign pointer_error  = {1'b0, field_ptr} >= {field_len, 2'b00};
  assign reserved_error = |desc_word[31:29];
  assign new_entry      = {reserved_error, pointer_error, length_error, field_len, field_phase, field_ptr};

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  logic       write_index;
  logic       read_index;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      count       <= 2'd0;
    end else begin
      if (desc_arrive) begin
        write_index <= ~write_index;
      end
      if (head_pop) begin
        read_index <= ~read_index;
      end
      count <= count + 2'(desc_arrive) - 2'(head_pop);
    end
  end

  // Ready is registered, so it must leave room for a transfer that may still
  // be in flight in the current cycle.
  logic [2:0] committed;

  assign committed = 3'(count) + 3'(desc_arrive) + 3'(desc_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & (committed <= 3'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] entry [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  entry_load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_load = (desc_arrive & (write_index == 1'(i))) | rst;

    fti_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry  = entry[read_index];
  assign head_valid  = count != 2'd0;
  assign head_ptr    = head_entry[PTR_BITS-1:0];
  assign head_phase  = head_entry[PTR_BITS +: PHASE_BITS];
  assign head_len    = head_entry[PTR_BITS + PHASE_BITS +: LEN_BITS];
  assign head_errors = head_entry[ENTRY_BITS-1 -: 3];

endmodule
