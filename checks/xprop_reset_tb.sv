// =============================================================================
// xprop_reset_tb.sv
// Control outputs known after reset from an unknown start
// =============================================================================

`timescale 1ps/1ps

module xprop_reset_tb;

  localparam int CLK_HIGH_PS  = 470;
  localparam int CLK_LOW_PS   = 471;
  localparam int RING_HALF_PS = 5000;

  // Both resets are held together for the ring's minimum length, which
  // covers the core's too, and checked well past the pipeline depth.
  localparam int RESET_RING_CYCLES = 4;
  localparam int SYNC_EDGES        = 3;
  localparam int RUN_PS            = 3_000_000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [31:0] desc_data = 'x;
  logic        desc_ready;
  logic        seg_valid = 1'b0;
  logic [31:0] seg_data = 'x;
  logic        seg_ready;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic [47:0] out_data;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 'x;
  logic        ring_in_ack = 'x;
  logic [3:0]  ring_in_hop = 'x;
  logic [7:0]  ring_in_addr = 'x;
  logic [31:0] ring_in_data = 'x;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [3:0]  ring_out_hop;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  feldspar_fti dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_ready      (seg_ready),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_end        (out_end),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always begin
    #(CLK_LOW_PS) clk = 1'b1;
    #(CLK_HIGH_PS) clk = 1'b0;
  end

  always begin
    #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Resets, then one short segment
  // ---------------------------------------------------------------------------
  // The segment moves the gated window and product registers, whose markers
  // must be known once they first carry data. Its samples are known, while
  // the coefficients stay unknown, so only the output data may be unknown.
  localparam logic [7:0] ADDR_CTRL  = 8'h01;
  localparam int         LENGTH     = 16;
  localparam int         WAIT_LIMIT = 2000;

  int starts = 0;
  int ends = 0;
  int errors = 0;

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_HALF_PS / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Enable through the ring
    repeat (4) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_ack = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_addr = ADDR_CTRL;
    ring_in_data = 32'd1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 'x;
    ring_in_ack = 'x;
    ring_in_hop = 'x;
    ring_in_addr = 'x;
    ring_in_data = 'x;

    // Descriptor: pointer 0, phase 0
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = {3'd0, 10'(LENGTH), 8'd0, 11'd0};
    for (int wait_cycles = 0; !(desc_ready === 1'b1); wait_cycles++) begin
      if (wait_cycles > WAIT_LIMIT) begin
        $display("XPROP desc_ready never rose");
        errors++;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;

    // Words
    for (int word = 0; word < LENGTH; word++) begin
      seg_valid = 1'b1;
      seg_data = $urandom();
      for (int wait_cycles = 0; !(seg_ready === 1'b1); wait_cycles++) begin
        if (wait_cycles > WAIT_LIMIT) begin
          $display("XPROP seg_ready never rose");
          errors++;
          break;
        end
        @(negedge clk);
      end
      @(negedge clk);
    end
    seg_valid = 1'b0;
    seg_data = 'x;
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_start === 1'b1) begin
      starts++;
    end
    if (out_valid === 1'b1 && out_end === 1'b1) begin
      ends++;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are sampled on the falling edge, half a cycle after they change.
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;


  always @(negedge clk) begin
    core_edges++;
    if (core_edges > SYNC_EDGES) begin
      core_checked++;
      if ($isunknown({desc_ready, seg_ready, out_valid, out_start, out_end})) begin
        errors++;
        if (errors <= 20) begin
          $display("XPROP unknown core output at %0t ps: desc_ready %b seg_ready %b out_valid %b out_start %b out_end %b",
                   $time, desc_ready, seg_ready, out_valid, out_start, out_end);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_edges > SYNC_EDGES) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_ack, ring_out_write})) begin
        errors++;
        if (errors <= 20) begin
          $display("XPROP unknown ring output at %0t ps: ring_out_valid %b ring_out_ack %b ring_out_write %b",
                   $time, ring_out_valid, ring_out_ack, ring_out_write);
        end
      end
    end
  end

  initial begin
    #(RUN_PS);
    $display("XPROP checked %0d core and %0d ring cycles, %0d unknown, segment starts %0d ends %0d",
             core_checked, ring_checked, errors, starts, ends);
    if (errors == 0 && core_checked > 0 && ring_checked > 0 && starts == 1 && ends == 1) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
