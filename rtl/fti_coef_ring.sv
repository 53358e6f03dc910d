// =============================================================================
// fti_coef_ring.sv
// Ring side of the indirect coefficient access
// =============================================================================

module fti_coef_ring
  import fti_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  scan_en,

  input  logic [DATA_REGS-1:0]  data_write,
  input  logic                  cmd_write,
  input  logic [31:0]           wdata,

  input  logic                  core_ack,
  input  logic [COEF_WIDTH-1:0] hold_word,

  output logic [COEF_WIDTH-1:0] staged_word,
  output logic [PHASE_BITS-1:0] cmd_phase,
  output logic                  cmd_read,
  output logic                  request,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic done;

  fti_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  assign done = request & ack_seen;
  assign busy = request | ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (cmd_write) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Staged word
  // ---------------------------------------------------------------------------
  // The staged registers and the command have no reset and a gate of their
  // own, because a reset here could hand a cleared word to a core access
  // that is already under way.
  logic read_done;

  assign read_done = done & cmd_read;

  for (genvar m = 0; m < DATA_REGS; m++) begin : g_data
    localparam int FIRST = 2 * m;
    localparam int COUNT = (2 * m + 1 < TAPS) ? 2 : 1;

    logic                       data_load;
    logic                       data_clk;
    logic [COUNT*COEF_BITS-1:0] stored;

    assign data_load = data_write[m] | read_done;

    fti_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    for (genvar t = 0; t < COUNT; t++) begin : g_tap
      always_ff @(posedge data_clk) begin
        if (read_done) begin
          stored[t * COEF_BITS +: COEF_BITS] <= hold_word[(FIRST + t) * COEF_BITS +: COEF_BITS];
        end else begin
          stored[t * COEF_BITS +: COEF_BITS] <= wdata[16 * t +: COEF_BITS];
        end
      end
    end

    assign staged_word[FIRST * COEF_BITS +: COUNT * COEF_BITS] = stored;
  end

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------
  logic cmd_clk;

  fti_clock_gate u_cmd_gate (
    .clk         (ring_clk),
    .enable      (cmd_write),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_phase <= wdata[7:0];
    cmd_read  <= wdata[8];
  end

endmodule
