// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  import scan_shift_setup::*;

  localparam int HALF_PS = 5000;
  localparam int TAIL    = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              desc_ready;
  logic              seg_ready;
  logic              out_valid;
  logic              out_start;
  logic              out_end;
  logic [47:0]       out_data;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic              ring_out_ack;
  logic [3:0]        ring_out_hop;
  logic [7:0]        ring_out_addr;
  logic [31:0]       ring_out_data;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  feldspar_fti dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_data      (32'd0),
    .desc_ready     (desc_ready),
    .seg_valid      (1'b0),
    .seg_data       (32'd0),
    .seg_ready      (seg_ready),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_end        (out_end),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_hop    (4'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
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
  // Both domains shift at 100 MHz on the same edges.
  always begin
    #(HALF_PS);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Macro enables
  // ---------------------------------------------------------------------------
  logic [MACROS-1:0] macro_enable;
  int                enable_errors = 0;

  scan_shift_enables u_enables (
    .enable (macro_enable)
  );

  // Judged 1 ps after each change, once the gates in front have settled
  always @(macro_enable or test_mode) begin
    #1;
    if (test_mode === 1'b1 && macro_enable !== '0) begin
      enable_errors++;
      if (enable_errors <= 10) begin
        $display("SCAN macro enable %b while test_mode is high at %0t ps", macro_enable, $time);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every register starts unknown, so a chain's length is the number of
  // edges until its output first becomes known. From then on the output
  // must repeat the input delayed by that length, with a fixed polarity.
  bit [CHAINS-1:0] pattern [MAX_CYCLES + TAIL + 2];
  int              length [CHAINS];
  bit              polarity [CHAINS];
  int              shift_errors = 0;
  int              longest;
  int              cycle;
  bit              done;

  initial begin
    void'($urandom(SEED));
    foreach (length[chain]) begin
      length[chain] = 0;
    end

    cycle = 0;
    done = 1'b0;
    while (!done && cycle <= MAX_CYCLES + TAIL) begin
      cycle++;
      pattern[cycle] = CHAINS'($urandom());
      scan_in = pattern[cycle];
      @(posedge clk);
      @(negedge clk);

      done = 1'b1;
      longest = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle;
            polarity[chain] = scan_out[chain] ^ pattern[1][chain];
          end
        end else if (scan_out[chain] !== (pattern[cycle - length[chain] + 1][chain] ^ polarity[chain])) begin
          shift_errors++;
          if (shift_errors <= 20) begin
            $display("SCAN chain %0d out %b at shift %0d, expected %b", chain, scan_out[chain], cycle,
                     pattern[cycle - length[chain] + 1][chain] ^ polarity[chain]);
          end
        end
        if (length[chain] == 0) begin
          done = 1'b0;
        end else if (length[chain] > longest) begin
          longest = length[chain];
        end
      end
      if (cycle < longest + TAIL) begin
        done = 1'b0;
      end
    end

    // One capture edge with test_mode still high, then shift out again.
    // Only the macro enables are judged here.
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (longest + 2) begin
      scan_in = CHAINS'($urandom());
      @(posedge clk);
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d polarity %0d", chain, length[chain], polarity[chain]);
      if (length[chain] == 0) begin
        shift_errors++;
      end
    end
    $display("SCAN shift errors %0d, macro enable errors %0d", shift_errors, enable_errors);
    if (shift_errors == 0 && enable_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
