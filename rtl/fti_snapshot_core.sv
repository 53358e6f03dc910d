// =============================================================================
// fti_snapshot_core.sv
// Core counters, error flags and status snapshot
// =============================================================================

module fti_snapshot_core
  import fti_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     segment_done,
  input  logic                     invalid_taken,
  input  logic [2:0]               invalid_errors,
  input  logic                     idle,

  input  logic                     request,
  output logic                     ack,
  output logic [SNAPSHOT_BITS-1:0] snapshot
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  logic request_seen;
  logic capture;

  fti_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen & ~ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (capture) begin
      ack <= 1'b1;
    end else if (~request_seen) begin
      ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and flags
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] segment_count;
  logic [COUNT_BITS-1:0] error_count;
  logic [2:0]            error_flags;
  logic [2:0]            flag_set;

  assign flag_set = invalid_taken ? invalid_errors : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_count <= '0;
      error_count   <= '0;
      error_flags   <= 3'b000;
    end else begin
      if (segment_done) begin
        segment_count <= segment_count + COUNT_BITS'(1);
      end
      if (invalid_taken) begin
        error_count <= error_count + COUNT_BITS'(1);
      end
      error_flags <= (capture ? 3'b000 : error_flags) | flag_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot register
  // ---------------------------------------------------------------------------
  // Loaded only on capture and never reset, because the ring side may still
  // be copying it when a core reset arrives.
  logic snapshot_clk;

  fti_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {idle, error_flags, error_count, segment_count};
  end

endmodule
