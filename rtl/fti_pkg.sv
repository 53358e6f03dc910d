// =============================================================================
// fti_pkg.sv
// Shared parameters and widths of Feldspar-FTI
// =============================================================================

package fti_pkg;

  // ---------------------------------------------------------------------------
  // Filter size
  // ---------------------------------------------------------------------------
  localparam int TAPS    = 12;
  localparam int CENTER  = ((TAPS - 1) / 2 > TAPS - 6) ? (TAPS - 1) / 2 : TAPS - 6;
  localparam int WIN     = TAPS + 3;
  localparam int LATENCY = 10;

  // ---------------------------------------------------------------------------
  // Data widths
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_BITS = 8;
  localparam int COEF_BITS   = 12;
  localparam int OUT_BITS    = 12;
  localparam int LANES       = 4;
  localparam int WORD_BITS   = 32;
  localparam int COEF_WIDTH  = TAPS * COEF_BITS;
  localparam int DATA_REGS   = (TAPS + 1) / 2;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  localparam int PTR_BITS   = 11;
  localparam int PHASE_BITS = 8;
  localparam int LEN_BITS   = 10;
  localparam int ADDR_BITS  = 9;
  localparam int MIN_LEN    = 16;
  localparam int MAX_LEN    = 512;

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  localparam int COUNT_BITS    = 16;
  localparam int SNAPSHOT_BITS = 2 * COUNT_BITS + 4;

  // ---------------------------------------------------------------------------
  // Identification
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ID_CODE = 16'h4654;
  localparam logic [7:0]  VERSION = 8'h01;

endpackage
