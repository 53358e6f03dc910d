// =============================================================================
// fti_tb_pkg.sv
// Segment, ring frame and coefficient history types
// =============================================================================

package fti_tb_pkg;

  import fti_pkg::TAPS;
  import fti_model_pkg::*;

  localparam int NEVER = 32'h7fff_ffff;

  // Minimum low time of each reset pin, in cycles of its own clock
  localparam int CORE_RESET_MIN = 40;
  localparam int RING_RESET_MIN = 4;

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

  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h01, 8'(TAPS)};

  // ---------------------------------------------------------------------------
  // Ring frame
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
  } frame_t;

  // What the node must send on for a frame it received
  function automatic frame_t forward(frame_t frame);
    frame_t result;
    result = frame;
    if (!frame.valid) begin
      result = '0;
    end else if (!frame.ack && frame.hop != 0) begin
      result.hop = frame.hop - 1;
    end else if (!frame.ack) begin
      result.ack = 1'b1;
    end
    return result;
  endfunction

  function automatic string frame_text(frame_t frame);
    return $sformatf("valid %0b write %0b ack %0b hop %0d addr %02h data %08h", frame.valid,
                     frame.write, frame.ack, frame.hop, frame.addr, frame.data);
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient word in the COEF_DATA registers
  // ---------------------------------------------------------------------------
  // Register m holds taps 2m (bits 11:0) and 2m+1 (bits 27:16).
  function automatic logic [31:0] data_register(taps_t taps, int m);
    logic [31:0] value;
    value = '0;
    for (int half = 0; half < 2; half++) begin
      if (2 * m + half < TAPS) begin
        value[16*half +: 12] = taps[12*(2*m + half) +: 12];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] implemented_bits(int m);
    logic [31:0] mask;
    mask = '0;
    for (int half = 0; half < 2; half++) begin
      if (2 * m + half < TAPS) begin
        mask[16*half +: 12] = 12'hfff;
      end
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Segment as the source sends it
  // ---------------------------------------------------------------------------
  class segment;
    int          index;
    logic [31:0] descriptor;
    descriptor_t fields;
    bit          valid;
    words_t      words;
    int          descriptor_cycle;
    int          first_word_cycle;
    int          last_word_cycle;
    int          cycle0;
    int          start_cycle;

    // Expected groups for every coefficient word that the prefetch may have read
    groups_t     candidates[4];
    bit          alive[4];
    int          candidate_count;

    function new(int index, logic [31:0] descriptor, words_t words);
      this.index            = index;
      this.descriptor       = descriptor;
      this.fields           = decode(descriptor);
      this.valid            = is_valid(this.fields);
      this.words            = words;
      this.descriptor_cycle = NEVER;
      this.first_word_cycle = NEVER;
      this.last_word_cycle  = NEVER;
      this.cycle0           = NEVER;
      this.start_cycle      = NEVER;
      this.candidate_count  = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Coefficient history of one phase
  // ---------------------------------------------------------------------------
  // Version v took effect at the macro somewhere after cycle begin[v] and
  // before cycle end[v]. A prefetch between them may read either word.
  class phase_history;
    taps_t versions[$];
    int    begin_cycle[$];
    int    end_cycle[$];

    function void start_change(taps_t taps, int cycle);
      versions.push_back(taps);
      begin_cycle.push_back(cycle);
      end_cycle.push_back(NEVER);
    endfunction

    function void finish_change(int cycle);
      end_cycle[end_cycle.size() - 1] = cycle;
    endfunction

    function bit loaded();
      return versions.size() > 0;
    endfunction

    function taps_t current();
      return versions[versions.size() - 1];
    endfunction

    // Words that a prefetch at the macro in this cycle may have read
    function int candidates(int cycle, output taps_t words[4]);
      int count;
      count = 0;
      for (int v = 0; v < versions.size(); v++) begin
        if (begin_cycle[v] < cycle && (v == versions.size() - 1 || end_cycle[v + 1] > cycle)) begin
          if (count < 4) begin
            words[count] = versions[v];
          end
          count++;
        end
      end
      return count > 4 ? 4 : count;
    endfunction
  endclass

endpackage
