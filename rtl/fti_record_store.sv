// =============================================================================
// fti_record_store.sv
// Two record banks of two 256x32 macros each
// =============================================================================

module fti_record_store
  import fti_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 wr_en,
  input  logic                 wr_bank,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,

  input  logic                 rd_en,
  input  logic                 rd_sel_bank,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WORD_BITS-1:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Macro selects
  // ---------------------------------------------------------------------------
  // Index m is 2 * bank + half, where half is bit 8 of the word address. The
  // writer and the reader never address one bank in the same cycle, so the
  // write side simply takes the address when it hits.
  logic [3:0]           write_hit;
  logic [3:0]           read_hit;
  logic [3:0]           macro_ce;
  logic [7:0]           macro_addr  [4];
  logic [WORD_BITS-1:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_select
    assign write_hit[m]  = wr_en & ({wr_bank, wr_addr[8]} == 2'(m));
    assign read_hit[m]   = rd_en & ({rd_sel_bank, rd_addr[8]} == 2'(m));
    assign macro_ce[m]   = write_hit[m] | read_hit[m];
    assign macro_addr[m] = write_hit[m] ? wr_addr[7:0] : rd_addr[7:0];
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  fti_sram_256x32 u_bank0_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[0]),
    .we        (write_hit[0]),
    .addr      (macro_addr[0]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[0])
  );

  fti_sram_256x32 u_bank0_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[1]),
    .we        (write_hit[1]),
    .addr      (macro_addr[1]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[1])
  );

  fti_sram_256x32 u_bank1_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[2]),
    .we        (write_hit[2]),
    .addr      (macro_addr[2]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[2])
  );

  fti_sram_256x32 u_bank1_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (macro_ce[3]),
    .we        (write_hit[3]),
    .addr      (macro_addr[3]),
    .wdata     (wr_data),
    .rdata     (macro_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Read data select
  // ---------------------------------------------------------------------------
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    read_macro <= {rd_sel_bank, rd_addr[8]};
  end

  assign rd_data = macro_rdata[read_macro];

endmodule
