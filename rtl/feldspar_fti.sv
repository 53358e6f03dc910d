// =============================================================================
// feldspar_fti.sv
// Fine-trigger interpolating readout engine, top level
// =============================================================================

module feldspar_fti
  import fti_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,

  input  logic        seg_valid,
  input  logic [31:0] seg_data,
  output logic        seg_ready,

  output logic        out_valid,
  output logic        out_start,
  output logic        out_end,
  output logic [47:0] out_data,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic rst;
  logic ring_rst;

  fti_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  fti_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Chains are stitched in the layout
  assign scan_out = 9'd0;

  // ===========================================================================
  // West port registers
  // ===========================================================================
  // The ready outputs are registers masked by the internal reset, so that no
  // transfer is offered in any cycle of a reset. Each port register also
  // keeps the ready that was shown in its cycle, which marks a transfer.
  logic        desc_ready_reg;
  logic        seg_ready_reg;
  logic        desc_valid_port;
  logic        seg_valid_port;
  logic        desc_ready_shown;
  logic        seg_ready_shown;
  logic [31:0] desc_data_port;
  logic [31:0] seg_data_port;
  logic        desc_arrive;
  logic        word_arrive;

  assign desc_ready = desc_ready_reg & ~rst;
  assign seg_ready  = seg_ready_reg & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_port  <= 1'b0;
      seg_valid_port   <= 1'b0;
      desc_ready_shown <= 1'b0;
      seg_ready_shown  <= 1'b0;
    end else begin
      desc_valid_port  <= desc_valid;
      seg_valid_port   <= seg_valid;
      desc_ready_shown <= desc_ready;
      seg_ready_shown  <= seg_ready;
    end
  end

  always_ff @(posedge clk) begin
    desc_data_port <= desc_data;
    seg_data_port  <= seg_data;
  end

  assign desc_arrive = desc_valid_port & desc_ready_shown;
  assign word_arrive = seg_valid_port & seg_ready_shown;

  // ===========================================================================
  // Enable from the ring
  // ===========================================================================
  logic ring_enable;
  logic enable;

  fti_sync u_enable_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (ring_enable),
    .data_out (enable)
  );

  // ===========================================================================
  // Descriptor queue
  // ===========================================================================
  logic                  head_valid;
  logic [PTR_BITS-1:0]   head_ptr;
  logic [PHASE_BITS-1:0] head_phase;
  logic [LEN_BITS-1:0]   head_len;
  logic [2:0]            head_errors;
  logic                  head_pop;

  fti_desc_queue u_desc_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable      (enable),
    .desc_arrive (desc_arrive),
    .desc_word   (desc_data_port),
    .desc_ready  (desc_ready_reg),
    .head_valid  (head_valid),
    .head_ptr    (head_ptr),
    .head_phase  (head_phase),
    .head_len    (head_len),
    .head_errors (head_errors),
    .head_pop    (head_pop)
  );

  // ===========================================================================
  // Record writer
  // ===========================================================================
  logic [1:0]            bank_free;
  logic                  claim_valid;
  logic                  claim_bank;
  logic [PTR_BITS-1:0]   claim_ptr;
  logic [PHASE_BITS-1:0] claim_phase;
  logic [LEN_BITS-1:0]   claim_len;
  logic                  fill_last;
  logic                  fill_bank;
  logic                  invalid_taken;
  logic [2:0]            invalid_errors;
  logic                  writer_busy;
  logic                  wr_en;
  logic                  wr_bank;
  logic [ADDR_BITS-1:0]  wr_addr;
  logic [WORD_BITS-1:0]  wr_data;

  fti_record_writer u_record_writer (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .word_arrive    (word_arrive),
    .word_data      (seg_data_port),
    .seg_ready      (seg_ready_reg),
    .head_valid     (head_valid),
    .head_ptr       (head_ptr),
    .head_phase     (head_phase),
    .head_len       (head_len),
    .head_errors    (head_errors),
    .head_pop       (head_pop),
    .bank_free      (bank_free),
    .claim_valid    (claim_valid),
    .claim_bank     (claim_bank),
    .claim_ptr      (claim_ptr),
    .claim_phase    (claim_phase),
    .claim_len      (claim_len),
    .fill_last      (fill_last),
    .fill_bank      (fill_bank),
    .invalid_taken  (invalid_taken),
    .invalid_errors (invalid_errors),
    .busy           (writer_busy),
    .wr_en          (wr_en),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  // ===========================================================================
  // Readout sequencer
  // ===========================================================================
  logic                  rd_start;
  logic                  rd_bank;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [LEN_BITS-1:0]   rd_len;
  logic                  pf_start;
  logic [PHASE_BITS-1:0] pf_phase;
  logic                  readout_busy;

  fti_readout_seq u_readout_seq (
    .clk         (clk),
    .rst         (rst),
    .claim_valid (claim_valid),
    .claim_bank  (claim_bank),
    .claim_ptr   (claim_ptr),
    .claim_phase (claim_phase),
    .claim_len   (claim_len),
    .fill_last   (fill_last),
    .fill_bank   (fill_bank),
    .bank_free   (bank_free),
    .rd_start    (rd_start),
    .rd_bank     (rd_bank),
    .rd_ptr      (rd_ptr),
    .rd_len      (rd_len),
    .pf_start    (pf_start),
    .pf_phase    (pf_phase),
    .busy        (readout_busy)
  );

  // ===========================================================================
  // Record store
  // ===========================================================================
  logic                 rd_en;
  logic                 rd_sel_bank;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [WORD_BITS-1:0] rd_data;

  fti_record_store u_record_store (
    .clk         (clk),
    .test_mode   (test_mode),
    .wr_en       (wr_en),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_sel_bank (rd_sel_bank),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  // ===========================================================================
  // Unroller
  // ===========================================================================
  logic              win_valid;
  logic              win_start;
  logic              win_end;
  logic [WIN*12-1:0] win_booth;
  logic              unroller_busy;

  fti_unroller u_unroller (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rd_start    (rd_start),
    .rd_bank     (rd_bank),
    .rd_ptr      (rd_ptr),
    .rd_len      (rd_len),
    .rd_en       (rd_en),
    .rd_sel_bank (rd_sel_bank),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .win_valid   (win_valid),
    .win_start   (win_start),
    .win_end     (win_end),
    .win_booth   (win_booth),
    .busy        (unroller_busy)
  );

  // ===========================================================================
  // Coefficient store
  // ===========================================================================
  logic                        cx_req;
  logic                        cx_read;
  logic [PHASE_BITS-1:0]       cx_phase;
  logic [COEF_WIDTH-1:0]       cx_wdata;
  logic                        cx_done;
  logic [COEF_WIDTH-1:0]       cx_rdata;
  logic [LANES*COEF_WIDTH-1:0] coef_active;

  fti_coef_store u_coef_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pf_start    (pf_start),
    .pf_phase    (pf_phase),
    .cx_req      (cx_req),
    .cx_read     (cx_read),
    .cx_phase    (cx_phase),
    .cx_wdata    (cx_wdata),
    .cx_done     (cx_done),
    .cx_rdata    (cx_rdata),
    .coef_active (coef_active)
  );

  // ===========================================================================
  // Interpolator and output stage
  // ===========================================================================
  logic                      lane_valid;
  logic                      lane_start;
  logic                      lane_end;
  logic [LANES*OUT_BITS-1:0] lane_data;
  logic                      interp_busy;
  logic                      pipe_busy;

  fti_interp u_interp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_start   (win_start),
    .win_end     (win_end),
    .win_booth   (win_booth),
    .coef_active (coef_active),
    .lane_valid  (lane_valid),
    .lane_start  (lane_start),
    .lane_end    (lane_end),
    .lane_data   (lane_data),
    .busy        (interp_busy)
  );

  fti_output_stage u_output_stage (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_start    (lane_start),
    .lane_end      (lane_end),
    .lane_data     (lane_data),
    .unroller_busy (unroller_busy),
    .interp_busy   (interp_busy),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_end       (out_end),
    .out_data      (out_data),
    .pipe_busy     (pipe_busy)
  );

  // ===========================================================================
  // Core status
  // ===========================================================================
  logic                     idle;
  logic                     snapshot_request;
  logic                     snapshot_ack;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  assign idle = ~writer_busy & ~readout_busy & ~pipe_busy;

  fti_snapshot_core u_snapshot_core (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .segment_done   (out_end),
    .invalid_taken  (invalid_taken),
    .invalid_errors (invalid_errors),
    .idle           (idle),
    .request        (snapshot_request),
    .ack            (snapshot_ack),
    .snapshot       (snapshot)
  );

  // ===========================================================================
  // Coefficient access, core side
  // ===========================================================================
  logic                  coef_request;
  logic                  coef_ack;
  logic [COEF_WIDTH-1:0] hold_word;

  fti_coef_core u_coef_core (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (coef_request),
    .cx_read   (cx_read),
    .cx_req    (cx_req),
    .cx_done   (cx_done),
    .cx_rdata  (cx_rdata),
    .ack       (coef_ack),
    .hold_word (hold_word)
  );

  // ===========================================================================
  // Register ring
  // ===========================================================================
  logic        node_valid;
  logic        node_write;
  logic        node_ack;
  logic [3:0]  node_hop;
  logic [7:0]  node_addr;
  logic [31:0] node_data;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  fti_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_write  (ring_in_write),
    .in_ack    (ring_in_ack),
    .in_hop    (ring_in_hop),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (node_valid),
    .out_write (node_write),
    .out_ack   (node_ack),
    .out_hop   (node_hop),
    .out_addr  (node_addr),
    .out_data  (node_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // The frame register clears at the first edge of a ring reset, and the
  // mask covers the cycle before that edge.
  assign ring_out_valid = node_valid & ~ring_rst;
  assign ring_out_write = node_write & ~ring_rst;
  assign ring_out_ack   = node_ack & ~ring_rst;
  assign ring_out_hop   = node_hop & {4{~ring_rst}};
  assign ring_out_addr  = node_addr & {8{~ring_rst}};
  assign ring_out_data  = node_data & {32{~ring_rst}};

  logic                  coef_busy;
  logic [DATA_REGS-1:0]  coef_data_write;
  logic                  coef_cmd_write;
  logic [COUNT_BITS-1:0] shadow_segment_count;
  logic [COUNT_BITS-1:0] shadow_error_count;
  logic                  shadow_idle;
  logic [2:0]            flag_set;

  fti_regfile u_regfile (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .enable          (ring_enable),
    .coef_busy       (coef_busy),
    .coef_word       (cx_wdata),
    .coef_phase      (cx_phase),
    .coef_read       (cx_read),
    .coef_data_write (coef_data_write),
    .coef_cmd_write  (coef_cmd_write),
    .segment_count   (shadow_segment_count),
    .error_count     (shadow_error_count),
    .idle            (shadow_idle),
    .flag_set        (flag_set)
  );

  // ===========================================================================
  // Crossings, ring side
  // ===========================================================================
  fti_coef_ring u_coef_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .scan_en     (scan_en),
    .data_write  (coef_data_write),
    .cmd_write   (coef_cmd_write),
    .wdata       (reg_wdata),
    .core_ack    (coef_ack),
    .hold_word   (hold_word),
    .staged_word (cx_wdata),
    .cmd_phase   (cx_phase),
    .cmd_read    (cx_read),
    .request     (coef_request),
    .busy        (coef_busy)
  );

  fti_snapshot_ring u_snapshot_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .core_ack      (snapshot_ack),
    .snapshot      (snapshot),
    .request       (snapshot_request),
    .segment_count (shadow_segment_count),
    .error_count   (shadow_error_count),
    .idle          (shadow_idle),
    .flag_set      (flag_set)
  );

endmodule
