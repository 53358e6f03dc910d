// =============================================================================
// fakeram7_256x32.sv
// Simulation model of the 256x32 record macro
// =============================================================================

`include "tb/models/fti_macro_probe.svh"

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // Read returns the old word on a write, and an idle edge leaves the output
  // unknown as the macro's timing model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Enable count for the testbench
  int probe_slot;

  initial begin
    probe_slot = fti_macro_probe::place($sformatf("%m"), 1'b0);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      fti_macro_probe::count(probe_slot);
    end
  end

endmodule
