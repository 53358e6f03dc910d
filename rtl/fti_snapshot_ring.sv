// =============================================================================
// fti_snapshot_ring.sv
// Ring side of the status snapshot
// =============================================================================

module fti_snapshot_ring
  import fti_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_rst,
  input  logic                     scan_en,

  input  logic                     core_ack,
  input  logic [SNAPSHOT_BITS-1:0] snapshot,
  output logic                     request,

  output logic [COUNT_BITS-1:0]    segment_count,
  output logic [COUNT_BITS-1:0]    error_count,
  output logic                     idle,
  output logic [2:0]               flag_set
);

  // ---------------------------------------------------------------------------
  // Free-running handshake
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic copy;

  fti_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  assign copy = request & ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (copy) begin
      request <= 1'b0;
    end else if (~ack_seen) begin
      request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow
  // ---------------------------------------------------------------------------
  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = copy | ring_rst;

  fti_clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      segment_count <= '0;
      error_count   <= '0;
      idle          <= 1'b0;
    end else begin
      segment_count <= snapshot[COUNT_BITS-1:0];
      error_count   <= snapshot[COUNT_BITS +: COUNT_BITS];
      idle          <= snapshot[SNAPSHOT_BITS-1];
    end
  end

  assign flag_set = copy ? snapshot[2 * COUNT_BITS +: 3] : 3'b000;

endmodule
