// =============================================================================
// fti_interp.sv
// Four-lane polyphase interpolator
// =============================================================================

module fti_interp (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic                                        win_valid,
  input  logic                                        win_start,
  input  logic                                        win_end,
  input  logic [fti_pkg::WIN*12-1:0]                  win_booth,
  input  logic [fti_pkg::LANES*fti_pkg::TAPS*12-1:0]  coef_active,

  output logic                                        lane_valid,
  output logic                                        lane_start,
  output logic                                        lane_end,
  output logic [fti_pkg::LANES*12-1:0]                lane_data,
  output logic                                        busy
);

  localparam int TAPS  = fti_pkg::TAPS;
  localparam int LANES = fti_pkg::LANES;

  // ---------------------------------------------------------------------------
  // Group markers
  // ---------------------------------------------------------------------------
  // Bit n describes the group that has passed n stage registers after the
  // window register.
  logic [4:1] stage_valid;
  logic [4:1] stage_start;
  logic [4:1] stage_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], win_valid};
      stage_start <= {stage_start[3:1], win_start};
      stage_end   <= {stage_end[3:1], win_end};
    end
  end

  assign lane_valid = stage_valid[4];
  assign lane_start = stage_start[4];
  assign lane_end   = stage_end[4];
  assign busy       = |stage_valid;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // Lane l computes sample 4g+l from window samples l to l+TAPS-1.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fti_interp_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .stage_enable ({stage_valid[3:1], win_valid}),
      .booth        (win_booth[12*lane+:12*TAPS]),
      .coef         (coef_active[lane*TAPS*12+:TAPS*12]),
      .result       (lane_data[12*lane+:12])
    );
  end

endmodule
