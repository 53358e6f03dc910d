// =============================================================================
// fti_ring_node.sv
// Register ring frame execution and forwarding
// =============================================================================

module fti_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_ack,
  input  logic [3:0]  in_hop,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic        out_write,
  output logic        out_ack,
  output logic [3:0]  out_hop,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data,

  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  // The frame is taken from the ports straight into the node register, so a
  // frame spends exactly one ring cycle in the node. The 4 ns port budget
  // leaves more than 5 ns for this decode and the register read.
  logic execute;

  assign execute   = in_valid & ~in_ack & (in_hop == 4'd0) & ~ring_rst;
  assign reg_write = execute & in_write;
  assign reg_addr  = in_addr;
  assign reg_wdata = in_data;

  // ---------------------------------------------------------------------------
  // Frame register
  // ---------------------------------------------------------------------------
  logic frame_load;
  logic frame_clk;

  assign frame_load = in_valid | out_valid | ring_rst;

  fti_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst | ~in_valid) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_ack   <= 1'b0;
      out_hop   <= 4'd0;
      out_addr  <= 8'd0;
      out_data  <= 32'd0;
    end else if (execute) begin
      out_valid <= 1'b1;
      out_write <= in_write;
      out_ack   <= 1'b1;
      out_hop   <= 4'd0;
      out_addr  <= in_addr;
      out_data  <= in_write ? in_data : reg_rdata;
    end else begin
      out_valid <= 1'b1;
      out_write <= in_write;
      out_ack   <= in_ack;
      out_hop   <= in_ack ? in_hop : in_hop - 4'd1;
      out_addr  <= in_addr;
      out_data  <= in_data;
    end
  end

endmodule
