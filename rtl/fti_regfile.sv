// =============================================================================
// fti_regfile.sv
// Control and status registers of the ring node
// =============================================================================

module fti_regfile
  import fti_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  scan_en,

  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  output logic                  enable,

  input  logic                  coef_busy,
  input  logic [COEF_WIDTH-1:0] coef_word,
  input  logic [PHASE_BITS-1:0] coef_phase,
  input  logic                  coef_read,
  output logic [DATA_REGS-1:0]  coef_data_write,
  output logic                  coef_cmd_write,

  input  logic [COUNT_BITS-1:0] segment_count,
  input  logic [COUNT_BITS-1:0] error_count,
  input  logic                  idle,
  input  logic [2:0]            flag_set
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_SEG_COUNT = 8'h03;
  localparam logic [7:0] ADDR_ERR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h08;
  localparam logic [7:0] ADDR_COEF_CMD  = 8'h10;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic       ctrl_write;
  logic       status_write;
  logic       coef_data_hit;
  logic       coef_hit;
  logic       refused;
  logic [2:0] data_index;

  assign ctrl_write     = reg_write & (reg_addr == ADDR_CTRL);
  assign status_write   = reg_write & (reg_addr == ADDR_STATUS);
  assign coef_data_hit  = reg_addr[7:3] == ADDR_COEF_DATA[7:3];
  assign coef_hit       = coef_data_hit | (reg_addr == ADDR_COEF_CMD);
  assign refused        = reg_write & coef_hit & coef_busy;
  assign coef_cmd_write = reg_write & (reg_addr == ADDR_COEF_CMD) & ~coef_busy;
  assign data_index     = reg_addr[2:0];

  for (genvar m = 0; m < DATA_REGS; m++) begin : g_data_write
    assign coef_data_write[m] = reg_write & coef_data_hit & (data_index == 3'(m)) & ~coef_busy;
  end

  // ---------------------------------------------------------------------------
  // Control and sticky status
  // ---------------------------------------------------------------------------
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;
  logic       control_load;
  logic       control_clk;

  assign sticky_set   = {refused, flag_set};
  assign sticky_clear = status_write ? reg_wdata[3:0] : 4'b0000;
  assign control_load = ctrl_write | status_write | (|sticky_set) | ring_rst;

  fti_clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (ring_rst) begin
      enable <= 1'b0;
      sticky <= 4'b0000;
    end else begin
      if (ctrl_write) begin
        enable <= reg_wdata[0];
      end
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read view of the staged coefficient word
  // ---------------------------------------------------------------------------
  // Tap k sits in bits 16k+11:16k of the 256-bit word, and every other bit
  // reads as zero.
  logic [255:0] coef_view;

  always_comb begin
    coef_view = '0;
    for (int k = 0; k < TAPS; k++) begin
      coef_view[16 * k +: COEF_BITS] = coef_word[COEF_BITS * k +: COEF_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    reg_rdata = 32'd0;
    if (coef_data_hit) begin
      reg_rdata = coef_view[32 * data_index +: 32];
    end else begin
      case (reg_addr)
        ADDR_ID        : reg_rdata = {ID_CODE, VERSION, 8'(TAPS)};
        ADDR_CTRL      : reg_rdata = {31'd0, enable};
        ADDR_STATUS    : reg_rdata = {22'd0, idle, coef_busy, 4'd0, sticky};
        ADDR_SEG_COUNT : reg_rdata = {16'd0, segment_count};
        ADDR_ERR_COUNT : reg_rdata = {16'd0, error_count};
        ADDR_COEF_CMD  : reg_rdata = {23'd0, coef_read, coef_phase};
        default        : reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
