// =============================================================================
// fti_sync.sv
// Two-flop synchronizer
// =============================================================================

module fti_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // First stage takes the foreign signal alone, so only the second stage
  // carries the reset.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stable <= '0;
    end else begin
      stable <= meta;
    end
  end

  assign data_out = stable;

endmodule
