// =============================================================================
// fti_reset_sync.sv
// Reset synchronizer with test mode bypass
// =============================================================================

module fti_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic stable;

  // Assertion and release both pass two flops
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    stable <= meta;
  end

  // Scan needs the reset under direct control of the pin
  assign rst = test_mode ? ~rst_n : stable;

endmodule
