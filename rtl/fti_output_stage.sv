// =============================================================================
// fti_output_stage.sv
// Output port registers and pipeline activity
// =============================================================================

module fti_output_stage (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          lane_valid,
  input  logic                          lane_start,
  input  logic                          lane_end,
  input  logic [fti_pkg::LANES*12-1:0]  lane_data,
  input  logic                          unroller_busy,
  input  logic                          interp_busy,

  output logic                          out_valid,
  output logic                          out_start,
  output logic                          out_end,
  output logic [fti_pkg::LANES*12-1:0]  out_data,
  output logic                          pipe_busy
);

  localparam int LANES = fti_pkg::LANES;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic                  valid_q;
  logic                  start_q;
  logic                  end_q;
  logic [LANES*12-1:0]   data_q;
  logic                  data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      end_q   <= 1'b0;
    end else begin
      valid_q <= lane_valid;
      start_q <= lane_start;
      end_q   <= lane_end;
    end
  end

  fti_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (lane_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= lane_data;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // The registers still hold a group in the first cycle of a reset, so the
  // reset itself clears the ports, and the data follows valid.
  assign out_valid = valid_q & ~rst;
  assign out_start = start_q & ~rst;
  assign out_end   = end_q & ~rst;
  assign out_data  = data_q & {(LANES*12){out_valid}};

  assign pipe_busy = unroller_busy | interp_busy | valid_q;

endmodule
