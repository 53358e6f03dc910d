// =============================================================================
// fti_coef_store.sv
// Coefficient macros, prefetch and indirect access
// =============================================================================

module fti_coef_store (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        test_mode,

  input  logic                                        pf_start,
  input  logic [7:0]                                  pf_phase,

  input  logic                                        cx_req,
  input  logic                                        cx_read,
  input  logic [7:0]                                  cx_phase,
  input  logic [fti_pkg::TAPS*12-1:0]                 cx_wdata,
  output logic                                        cx_done,
  output logic [fti_pkg::TAPS*12-1:0]                 cx_rdata,

  output logic [fti_pkg::LANES*fti_pkg::TAPS*12-1:0]  coef_active
);

  localparam int TAPS  = fti_pkg::TAPS;
  localparam int LANES = fti_pkg::LANES;

  // ---------------------------------------------------------------------------
  // Macro access arbitration
  // ---------------------------------------------------------------------------
  // A prefetch takes the macros in the cycle after its pulse. An indirect
  // access goes in the first cycle without a prefetch and runs once per
  // request level.
  logic       access_taken;
  logic       access_issue;
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;
  logic       indirect_access;

  assign access_issue = cx_req & ~access_taken & ~pf_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_taken    <= 1'b0;
      memory_enable   <= 1'b0;
      memory_write    <= 1'b0;
      indirect_access <= 1'b0;
      cx_done         <= 1'b0;
    end else begin
      access_taken    <= cx_req & (access_taken | access_issue);
      memory_enable   <= pf_start | access_issue;
      memory_write    <= access_issue & ~cx_read;
      indirect_access <= access_issue;
      cx_done         <= indirect_access;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_start) begin
      memory_address <= pf_phase;
    end else if (access_issue) begin
      memory_address <= cx_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  // Bits above each 12-bit tap and taps beyond TAPS are written as zero.
  logic                 write_data_clk;
  logic [TAPS*12-1:0]   write_data;
  logic [255:0]         memory_wdata;
  logic [255:0]         memory_rdata;

  fti_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (access_issue | rst),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= cx_wdata;
  end

  always_comb begin
    memory_wdata = '0;
    for (int k = 0; k < TAPS; k++) begin
      memory_wdata[16*k+:12] = write_data[12*k+:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  fti_sram_256x128 u_coef_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_enable),
    .we        (memory_write),
    .addr      (memory_address),
    .wdata     (memory_wdata[127:0]),
    .rdata     (memory_rdata[127:0])
  );

  fti_sram_256x128 u_coef_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_enable),
    .we        (memory_write),
    .addr      (memory_address),
    .wdata     (memory_wdata[255:128]),
    .rdata     (memory_rdata[255:128])
  );

  // Read data for the crossing, valid only in the cx_done cycle of a read
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      cx_rdata[12*k+:12] = memory_rdata[16*k+:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch timing
  // ---------------------------------------------------------------------------
  // Stage n is high in cycle n of the segment. The macro output is taken into
  // the next register at the end of cycle 1, and the active copies move at
  // the end of cycle 4, the edge that brings group 0 into the window
  // register.
  logic [4:0] prefetch_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_stage <= '0;
    end else begin
      prefetch_stage <= {prefetch_stage[3:0], pf_start};
    end
  end

  // ---------------------------------------------------------------------------
  // Next register
  // ---------------------------------------------------------------------------
  logic               next_clk;
  logic [TAPS*12-1:0] coef_next;

  fti_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (prefetch_stage[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      coef_next[12*k+:12] <= memory_rdata[16*k+:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Active registers, one copy per lane
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_active
    logic               active_clk;
    logic [TAPS*12-1:0] coef_copy;

    fti_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (prefetch_stage[4] | rst),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      coef_copy <= coef_next;
    end

    assign coef_active[lane*TAPS*12+:TAPS*12] = coef_copy;
  end

endmodule
