// =============================================================================
// fti_coef_core.sv
// Core side of the indirect coefficient access
// =============================================================================

module fti_coef_core
  import fti_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  cx_read,
  output logic                  cx_req,
  input  logic                  cx_done,
  input  logic [COEF_WIDTH-1:0] cx_rdata,

  output logic                  ack,
  output logic [COEF_WIDTH-1:0] hold_word
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  logic request_seen;

  fti_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign cx_req = request_seen & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (cx_done) begin
      ack <= 1'b1;
    end else if (~request_seen) begin
      ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read holding register
  // ---------------------------------------------------------------------------
  // The holding register has no reset and a gate of its own, so that a reset
  // never turns it into zeros that the ring side would take as read data.
  logic hold_load;
  logic hold_clk;

  assign hold_load = cx_done & cx_read;

  fti_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= cx_rdata;
  end

endmodule
