// =============================================================================
// feldspar_fti_tb.sv
// Self-checking top-level testbench of Feldspar-FTI
// =============================================================================

module feldspar_fti_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fti_pkg::TAPS;
  import fti_pkg::LATENCY;
  import fti_model_pkg::*;
  import fti_tb_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam int      MAX_ERRORS  = 30;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic [31:0] desc_data  = '0;
  logic        desc_ready;
  logic        seg_valid  = 1'b0;
  logic [31:0] seg_data   = '0;
  logic        seg_ready;

  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic [47:0] out_data;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack   = 1'b0;
  logic [3:0]  ring_in_hop   = '0;
  logic [7:0]  ring_in_addr  = '0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [3:0]  ring_out_hop;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [8:0]  scan_in   = '0;
  logic [8:0]  scan_out;

  feldspar_fti dut (.*);

  // ===========================================================================
  // Run control and reporting
  // ===========================================================================
  string       test_name   = "directed";
  int          seed        = 1;
  realtime     period_ns   = 0.941;
  realtime     watchdog_ns = 100000.0;
  int          errors      = 0;
  string       first_error = "";
  bit          finished    = 1'b0;
  bit          verbose     = 1'b0;

  // Port outputs are not judged in test mode, where scan_en opens every
  // clock gate and frames and groups may carry anything.
  bit          judging     = 1'b1;

  bit          workload_figures = 1'b0;
  int          segment_cycles   = 0;
  int          latency_cycles   = 0;
  int          groups_checked   = 0;
  int          segments_checked = 0;
  int          frames_checked   = 0;
  int          releases_checked = 0;
  int          bubble_cycles    = 0;

  // Arithmetic corners met by the checked outputs
  int          ties_down        = 0;
  int          ties_up          = 0;
  int          saturated_high   = 0;
  int          saturated_low    = 0;

  function automatic void finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("checked %0d groups in %0d segments and %0d ring frames; %0d ties down, %0d up, %0d high and %0d low saturations",
             groups_checked, segments_checked, frames_checked, ties_down, ties_up, saturated_high,
             saturated_low);
    $display("checked desc_ready after %0d core resets with enable set, and seg_ready in %0d back-to-back cycles",
             releases_checked, bubble_cycles);
    if (workload_figures) begin
      $display("FIGURE segment_cycles %0d", segment_cycles);
      $display("FIGURE latency_cycles %0d", latency_cycles);
    end
    if (reason != "") begin
      $display("BENCH FAIL %s", reason);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors >= MAX_ERRORS) begin
      finish_run("");
    end
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // Each process draws from its own stream, so that the order of processes in
  // one time step never changes what a run does.
  int unsigned random_test = 32'h2545_f491;
  int unsigned random_core = 32'h9e37_79b9;
  int unsigned random_ring = 32'h7f4a_7c15;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random(random_test) % (high - low + 1));
  endfunction

  function automatic bit chance(inout int unsigned state, int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The high phase is rounded down to 1 ps and the low phase takes the rest,
  // so the period stays exact.
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #1;
    #(watchdog_ns);
    finish_run($sformatf("watchdog at %0.1f ns", $realtime));
  end

  // ===========================================================================
  // Core side state
  // ===========================================================================
  int          cycle = 0;

  // Reset pin and the cycles in which the internal reset is asserted
  bit          core_pin_low       = 1'b1;
  int          core_low_count     = 0;
  int          core_low_length    = CORE_RESET_MIN;
  int          core_reset_request = 0;
  int          core_reset_cycle   = 2;
  int          core_release_cycle = NEVER;
  int          core_released_at   = NEVER;
  int          core_judge_from    = 2;
  int          core_unjudged      = NEVER;

  // Reset placed a given number of core edges after a ring edge
  bit          anchor_armed       = 1'b0;
  int          anchor_ring        = 0;
  int          anchor_delay       = 0;
  int          anchor_length      = 0;

  // Test mode pin, applied at the next edge
  bit          test_mode_next     = 1'b0;

  // First core cycle in which the core's copy of CTRL.enable is surely set
  int          enable_from        = NEVER;

  // Source
  segment      source[$];
  int          source_stall    = 0;
  int          desc_next       = 0;
  int          word_segment    = 0;
  int          word_next       = 0;
  bit          desc_offering   = 1'b0;
  bit          word_offering   = 1'b0;
  int          hold_index      = -1;
  int          hold_word       = 0;

  // Expected output
  segment      expected[$];
  int          readout_free    = 0;
  int          segments_output = 0;
  int          cycle0_log[$];
  int          start_log[$];

  // Counts the status snapshot may show, in the order the core had them.
  // Entry e may be read from its begin cycle on, and stays readable until 13
  // ring cycles after the stale cycle of entry e+1.
  int          epoch_begin[$];
  int          epoch_stale[$];
  int          epoch_segments[$];
  int          epoch_errors[$];
  int          epoch_floor     = 0;
  int          errors_taken    = 0;
  int          shadow_cleared_from  = 0;
  int          shadow_cleared_until = NEVER;

  // Descriptor acceptance must be off inside this window
  int          disabled_from   = NEVER;
  int          disabled_until  = NEVER;
  int          disabled_last   = NEVER;

  // Workload burst
  bit          burst_check     = 1'b0;
  int          burst_segments  = 0;
  bit          burst_open      = 1'b0;
  bit          bubble_check    = 1'b0;

  phase_history history[256];

  initial begin
    foreach (history[p]) begin
      history[p] = new();
    end
  end

  // The segment whose words are flowing when the window opens may finish.
  function automatic void start_disabled(int from);
    disabled_from  = from;
    disabled_until = NEVER;
    disabled_last  = NEVER;
  endfunction

  function automatic int ring_in_core();
    return int'($ceil(RING_PERIOD / period_ns));
  endfunction

  // A snapshot value is at most 12 ring cycles old, and the read adds one
  function automatic int snapshot_age();
    return int'($ceil(13.0 * RING_PERIOD / period_ns));
  endfunction

  function automatic bit core_in_reset(int at_cycle);
    return at_cycle >= core_reset_cycle && at_cycle < core_release_cycle;
  endfunction

  function automatic void log_epoch(int stale);
    epoch_begin.push_back(cycle);
    epoch_stale.push_back(stale);
    epoch_segments.push_back(segments_output);
    epoch_errors.push_back(errors_taken);
  endfunction

  initial begin
    log_epoch(0);
  end

  // ===========================================================================
  // Core driver
  // ===========================================================================
  always @(posedge clk) begin
    cycle++;
    test_mode <= test_mode_next;

    if (anchor_armed && ring_cycle >= anchor_ring) begin
      if (anchor_delay == 0) begin
        core_reset_request = anchor_length;
        anchor_armed       = 1'b0;
      end else begin
        anchor_delay--;
      end
    end

    // Reset pin
    if (core_pin_low) begin
      core_low_count++;
      if (core_low_count >= core_low_length) begin
        rst_n              <= 1'b1;
        core_pin_low       = 1'b0;
        core_release_cycle = cycle + 2;
        core_released_at   = cycle + 2;
      end
    end else if (core_reset_request > 0) begin
      if (probe_armed) begin
        resets_seen++;
      end
      rst_n              <= 1'b0;
      core_pin_low       = 1'b1;
      core_low_count     = 0;
      core_low_length    = core_reset_request;
      core_reset_request = 0;
      core_reset_cycle   = cycle + 2;
      // In test mode the pin reaches the core without the synchronizer. The
      // pin falls just after this edge, so this cycle is left unjudged.
      if (test_mode) begin
        core_reset_cycle = cycle + 1;
        core_unjudged    = cycle;
      end
      core_release_cycle = NEVER;
      if (core_judge_from == NEVER) begin
        core_judge_from = cycle + 2;
      end
      source.delete();
      desc_next     = 0;
      word_segment  = 0;
      word_next     = 0;
      desc_offering = 1'b0;
      word_offering = 1'b0;
    end

    // Source
    if (core_pin_low || core_in_reset(cycle)) begin
      desc_valid <= 1'b1;
      desc_data  <= next_random(random_core);
      seg_valid  <= 1'b1;
      seg_data   <= next_random(random_core);
    end else if (cycle < core_release_cycle) begin
      desc_valid <= 1'b0;
      seg_valid  <= 1'b0;
    end else begin
      // No stall in the first cycle after a reset, which must take an offer
      if (!desc_offering) begin
        if (desc_next < source.size() &&
            (cycle == core_release_cycle || !chance(random_core, source_stall))) begin
          desc_offering = 1'b1;
          desc_valid    <= 1'b1;
          desc_data     <= source[desc_next].descriptor;
        end else begin
          desc_valid <= 1'b0;
          desc_data  <= next_random(random_core);
        end
      end
      if (!word_offering) begin
        while (word_segment < source.size() && source[word_segment].fields.length == 0) begin
          word_segment++;
        end
        if (word_segment < source.size() &&
            !(source[word_segment].index == hold_index && word_next == hold_word) &&
            (cycle == core_release_cycle || !chance(random_core, source_stall))) begin
          word_offering = 1'b1;
          seg_valid     <= 1'b1;
          seg_data      <= source[word_segment].words[word_next];
        end else begin
          seg_valid <= 1'b0;
          seg_data  <= next_random(random_core);
        end
      end
    end
  end

  // ===========================================================================
  // Core monitor
  // ===========================================================================
  function automatic void expect_bit(string port, logic seen, logic value);
    if (seen !== value) begin
      fail($sformatf("cycle %0d %s expected %0b seen %0b", cycle, port, value, seen));
    end
  endfunction

  function automatic void schedule(segment item);
    int start;
    start = item.last_word_cycle + 3;
    if (readout_free > start) begin
      start = readout_free;
    end
    if (verbose) begin
      $display("cycle %0d segment %0d expected from cycle %0d", cycle, item.index, start + LATENCY);
    end
    item.cycle0      = start;
    item.start_cycle = start + LATENCY;
    readout_free     = start + item.fields.length;
    count_record_enables(item.fields.length);
    cycle0_log.push_back(start);
    expected.push_back(item);
  endfunction

  // Expected groups for every coefficient word the prefetch may have read
  function automatic void prepare(segment item);
    taps_t words[4];
    int    sums[];
    int    quotient;

    item.candidate_count = history[item.fields.phase].candidates(item.cycle0, words);
    if (item.candidate_count == 0) begin
      fail($sformatf("cycle %0d phase %0d used before the bench loaded it", cycle,
                     item.fields.phase));
      return;
    end
    for (int c = 0; c < item.candidate_count; c++) begin
      item.candidates[c] = segment_groups(item.words, item.fields.pointer, words[c]);
      item.alive[c]      = 1'b1;
    end

    exact_sums(item.words, item.fields.pointer, words[0], sums);
    foreach (sums[i]) begin
      quotient = sums[i] >>> 6;
      if ((sums[i] & 63) == 32) begin
        if (quotient[0]) begin
          ties_up++;
        end else begin
          ties_down++;
        end
      end
      if (quotient > 2047) begin
        saturated_high++;
      end
      if (quotient < -2048) begin
        saturated_low++;
      end
    end
  endfunction

  function automatic void check_group(segment item, int group);
    bit matched;
    int first;

    if (group == 0) begin
      prepare(item);
    end
    expect_bit("out_valid", out_valid, 1'b1);
    expect_bit("out_start", out_start, group == 0);
    expect_bit("out_end", out_end, group == item.fields.length - 1);

    matched = 1'b0;
    first   = -1;
    for (int c = 0; c < item.candidate_count; c++) begin
      if (item.alive[c]) begin
        if (first < 0) begin
          first = c;
        end
        if (out_data === item.candidates[c][group]) begin
          matched = 1'b1;
        end else begin
          item.alive[c] = 1'b0;
        end
      end
    end
    if (!matched && first >= 0) begin
      fail($sformatf("cycle %0d out_data expected %012h seen %012h (segment %0d group %0d, P %0d, phase %0d, L %0d)",
                     cycle, item.candidates[first][group], out_data, item.index, group,
                     item.fields.pointer, item.fields.phase, item.fields.length));
      item.alive[first] = 1'b1;
    end
  endfunction

  function automatic void check_core_outputs();
    segment item;
    int     group;

    if (cycle == core_reset_cycle) begin
      expected.delete();
      readout_free    = 0;
      segments_output = 0;
      errors_taken    = 0;
      log_epoch(NEVER);
    end
    // The snapshot loop may wait for the core through its reset.
    if (cycle == core_release_cycle && epoch_stale[epoch_stale.size() - 1] == NEVER) begin
      epoch_stale[epoch_stale.size() - 1] = cycle;
    end
    if (!judging) begin
      return;
    end

    if (core_in_reset(cycle)) begin
      expect_bit("seg_ready", seg_ready, 1'b0);
      expect_bit("desc_ready", desc_ready, 1'b0);
    end
    if (cycle >= disabled_from && cycle < disabled_until) begin
      expect_bit("desc_ready", desc_ready, 1'b0);
    end

    // Ready outputs after the release (cycle R)
    if (core_released_at != NEVER && cycle >= core_released_at) begin
      if (cycle <= core_released_at + 1) begin
        expect_bit("desc_ready in cycle R or R+1 of a core reset", desc_ready, 1'b0);
      end
      if (cycle <= core_released_at + 3) begin
        expect_bit("seg_ready before a descriptor can reach the writer", seg_ready, 1'b0);
      end
      if (cycle == core_released_at + 2 && enable_from <= core_released_at &&
          !core_in_reset(cycle) && !(cycle >= disabled_from && cycle < disabled_until)) begin
        expect_bit("desc_ready in cycle R+2 of a core reset with enable set", desc_ready, 1'b1);
        releases_checked++;
      end
    end

    // No input bubble while the next descriptor waits in the queue
    if (bubble_check && word_segment >= 1 && word_segment < source.size() &&
        source[word_segment].descriptor_cycle <= cycle - 2) begin
      bubble_cycles++;
      if (seg_ready !== 1'b1) begin
        fail($sformatf("cycle %0d seg_ready low at word %0d of segment %0d in back-to-back traffic",
                       cycle, word_next, source[word_segment].index));
      end
    end

    if (expected.size() > 0 && cycle >= expected[0].start_cycle) begin
      item  = expected[0];
      group = cycle - item.start_cycle;
      check_group(item, group);
      groups_checked++;
      if (group == item.fields.length - 1) begin
        void'(expected.pop_front());
        segments_output++;
        segments_checked++;
        log_epoch(cycle);
      end
    end else begin
      expect_bit("out_valid", out_valid, 1'b0);
      expect_bit("out_start", out_start, 1'b0);
      expect_bit("out_end", out_end, 1'b0);
      if (out_data !== '0) begin
        fail($sformatf("cycle %0d out_data expected 0 while out_valid is low, seen %012h", cycle,
                       out_data));
      end
    end

    if (out_valid === 1'b1 && out_start === 1'b1) begin
      start_log.push_back(cycle);
      burst_open = burst_check;
    end
    if (burst_open) begin
      if (out_valid !== 1'b1) begin
        fail($sformatf("cycle %0d out_valid low inside the workload burst", cycle));
      end
      if (out_valid === 1'b1 && out_end === 1'b1 && segments_output >= burst_segments) begin
        burst_open = 1'b0;
      end
    end
  endfunction

  function automatic void track_transfers();
    segment item;

    if (cycle == disabled_from) begin
      disabled_last = word_segment;
    end
    if (core_in_reset(cycle) || core_pin_low) begin
      return;
    end

    if (desc_offering && desc_valid && desc_ready === 1'b1) begin
      source[desc_next].descriptor_cycle = cycle;
      // Counted from the transfer on, the earliest that the writer can take it
      if (!source[desc_next].valid) begin
        errors_taken++;
        log_epoch(cycle);
      end
      if (verbose) begin
        $display("cycle %0d descriptor %0d taken: %08h", cycle, source[desc_next].index,
                 source[desc_next].descriptor);
      end
      desc_next++;
      desc_offering = 1'b0;
    end

    if (word_offering && seg_valid && seg_ready === 1'b1) begin
      item = source[word_segment];
      if (judging && item.descriptor_cycle > cycle - 2) begin
        fail($sformatf("cycle %0d seg_ready accepted word %0d of segment %0d less than two cycles after its descriptor",
                       cycle, word_next, item.index));
      end
      if (judging && word_segment > disabled_last && cycle >= disabled_from &&
          cycle < disabled_until) begin
        fail($sformatf("cycle %0d segment %0d started while enable was clear", cycle, item.index));
      end
      if (word_next == 0) begin
        item.first_word_cycle = cycle;
      end
      word_next++;
      word_offering = 1'b0;
      if (word_next == item.fields.length) begin
        item.last_word_cycle = cycle;
        if (verbose) begin
          $display("cycle %0d last word of segment %0d taken", cycle, item.index);
        end
        if (item.valid) begin
          schedule(item);
        end
        word_segment++;
        word_next = 0;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      check_macro_edge();
    end
    if (cycle >= core_judge_from && cycle != core_unjudged && !finished) begin
      check_core_outputs();
    end
    track_transfers();
  end

  // ===========================================================================
  // Macro enables
  // ===========================================================================
  localparam int SLOTS = fti_macro_probe::SLOTS;

  bit              probe_armed      = 1'b0;
  int              resets_seen      = 0;
  longint unsigned enables_before[SLOTS];
  logic            test_mode_before = 1'b0;

  // Expected counts from the arming on, for a run without resets. Valid
  // segments alternate between the banks and are summed by parity.
  longint          record_enables[2][2] = '{'{0, 0}, '{0, 0}};
  int              prefetches           = 0;
  int              accesses_issued      = 0;

  // Each word is written once and read once, two enables of its macro
  function automatic void count_record_enables(int length);
    int low_words;
    low_words = length < 256 ? length : 256;
    record_enables[prefetches % 2][0] += 2 * low_words;
    record_enables[prefetches % 2][1] += 2 * (length - low_words);
    prefetches++;
  endfunction

  // The counts start at the first release of the core reset, before which
  // the enable registers may hold anything.
  function automatic void arm_probe();
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fti_macro_probe::instances[slot] != 1) begin
        fail($sformatf("macro probe found %0d instances of %s", fti_macro_probe::instances[slot],
                       fti_macro_probe::NAMES[slot]));
      end
    end
    if (fti_macro_probe::unknown != 0) begin
      fail($sformatf("macro probe could not place %0d macros", fti_macro_probe::unknown));
    end
    fti_macro_probe::clear();
    enables_before   = fti_macro_probe::enables;
    test_mode_before = test_mode;
    probe_armed      = 1'b1;
  endfunction

  // Called at each falling edge, one rising edge after the last call
  function automatic void check_macro_edge();
    longint unsigned step[SLOTS];

    if (!probe_armed) begin
      if (cycle == core_release_cycle) begin
        arm_probe();
      end
      return;
    end

    foreach (step[slot]) begin
      step[slot] = fti_macro_probe::enables[slot] - enables_before[slot];
    end
    if (step[fti_macro_probe::COEF_LO] != step[fti_macro_probe::COEF_HI]) begin
      fail($sformatf("cycle %0d coefficient macros enabled apart: u_coef_lo %0d, u_coef_hi %0d",
                     cycle, step[fti_macro_probe::COEF_LO], step[fti_macro_probe::COEF_HI]));
    end
    if (test_mode_before !== 1'b0) begin
      foreach (step[slot]) begin
        if (step[slot] != 0) begin
          fail($sformatf("cycle %0d u_%s enabled at an edge in test mode", cycle,
                         fti_macro_probe::NAMES[slot]));
        end
      end
    end
    enables_before   = fti_macro_probe::enables;
    test_mode_before = test_mode;
  endfunction

  // Totals of a run without resets: a record macro is enabled only to write
  // or read a word, and both coefficient macros once per prefetch and once
  // per issued indirect access.
  function automatic void check_macro_totals();
    longint unsigned seen[SLOTS];
    longint          coefficient;
    bit              straight;
    bit              crossed;

    if (!probe_armed) begin
      fail("macro probe never armed");
      return;
    end
    if (resets_seen != 0) begin
      return;
    end
    seen        = fti_macro_probe::enables;
    coefficient = longint'(prefetches) + longint'(accesses_issued);
    $display("macro enables: banks %0d %0d %0d %0d, coefficients %0d %0d for %0d prefetches and %0d accesses",
             seen[0], seen[1], seen[2], seen[3], seen[fti_macro_probe::COEF_LO],
             seen[fti_macro_probe::COEF_HI], prefetches, accesses_issued);

    straight = seen[0] == record_enables[0][0] && seen[1] == record_enables[0][1] &&
               seen[2] == record_enables[1][0] && seen[3] == record_enables[1][1];
    crossed  = seen[0] == record_enables[1][0] && seen[1] == record_enables[1][1] &&
               seen[2] == record_enables[0][0] && seen[3] == record_enables[0][1];
    if (!straight && !crossed) begin
      fail($sformatf("record macro enables %0d %0d %0d %0d, expected %0d %0d %0d %0d with the banks in either order",
                     seen[0], seen[1], seen[2], seen[3], record_enables[0][0],
                     record_enables[0][1], record_enables[1][0], record_enables[1][1]));
    end
    for (int slot = fti_macro_probe::COEF_LO; slot <= fti_macro_probe::COEF_HI; slot++) begin
      if (seen[slot] != coefficient) begin
        fail($sformatf("u_%s enabled %0d times, expected %0d", fti_macro_probe::NAMES[slot],
                       seen[slot], coefficient));
      end
    end
  endfunction

  // ===========================================================================
  // Ring side state, driver and monitor
  // ===========================================================================
  int          ring_cycle         = 0;
  bit          ring_pin_low       = 1'b1;
  int          ring_low_count     = 0;
  int          ring_low_length    = 4;
  int          ring_reset_request = 0;
  int          ring_reset_cycle   = 2;
  int          ring_release_cycle = NEVER;
  int          ring_judge_from    = 2;
  int          ring_cleared_cycle = NEVER;

  frame_t      ring_queue[$];
  int          ring_queue_id[$];
  int          next_frame_id      = 0;
  frame_t      current_frame      = '0;
  int          current_id         = -1;
  frame_t      previous_frame     = '0;
  int          previous_id        = -1;
  bit          ring_garbage       = 1'b1;

  frame_t      responses[int];
  bit          dropped[int];
  int          frame_cycle[int];
  int          frame_ring_cycle[int];

  function automatic bit ring_in_reset(int at_cycle);
    return at_cycle >= ring_reset_cycle && at_cycle < ring_release_cycle;
  endfunction

  function automatic frame_t random_frame(inout int unsigned state);
    frame_t frame;
    frame.valid = 1'b0;
    frame.write = next_random(state) % 2 == 1;
    frame.ack   = next_random(state) % 2 == 1;
    frame.hop   = 4'(next_random(state));
    frame.addr  = 8'(next_random(state));
    frame.data  = next_random(state);
    return frame;
  endfunction

  // Frame that is harmless if the node executes it
  function automatic frame_t probe_frame();
    frame_t frame;
    frame = random_frame(random_ring);
    frame.valid = 1'b1;
    if (!frame.ack && frame.hop == 0) begin
      frame.write = 1'b0;
      frame.addr  = ADDR_ID;
    end
    return frame;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (ring_pin_low) begin
      ring_low_count++;
      if (ring_low_count >= ring_low_length) begin
        ring_rst_n           <= 1'b1;
        ring_pin_low         = 1'b0;
        ring_release_cycle   = ring_cycle + 2;
        shadow_cleared_until = cycle + 2 * ring_in_core() + snapshot_age();
      end
    end else if (ring_reset_request > 0) begin
      if (probe_armed) begin
        resets_seen++;
      end
      ring_rst_n         <= 1'b0;
      ring_pin_low       = 1'b1;
      ring_low_count     = 0;
      ring_low_length    = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_cycle   = ring_cycle + 2;
      enable_from        = NEVER;
      ring_release_cycle = NEVER;
      ring_cleared_cycle = NEVER;
      shadow_cleared_from  = cycle;
      shadow_cleared_until = NEVER;
      if (ring_judge_from == NEVER) begin
        ring_judge_from = ring_cycle + 2;
      end
    end
    // A ring reset clears CTRL, so descriptor acceptance stops until it is set again.
    if (ring_cycle == ring_reset_cycle + 1) begin
      ring_cleared_cycle = cycle;
      start_disabled(cycle + 6);
    end

    previous_frame = current_frame;
    previous_id    = current_id;
    current_id     = -1;
    if (ring_pin_low || ring_in_reset(ring_cycle)) begin
      current_frame = probe_frame();
    end else if (ring_cycle < ring_release_cycle) begin
      current_frame = '0;
    end else if (ring_queue.size() > 0) begin
      current_frame = ring_queue.pop_front();
      current_id    = ring_queue_id.pop_front();
      frame_cycle[current_id]      = cycle;
      frame_ring_cycle[current_id] = ring_cycle;
    end else if (ring_garbage) begin
      current_frame = random_frame(random_ring);
    end else begin
      current_frame = '0;
    end
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_hop, ring_in_addr, ring_in_data} <= current_frame;
  end

  always @(negedge ring_clk) begin
    frame_t seen;
    frame_t wanted;
    bit     lost;

    if (ring_cycle >= ring_judge_from && !finished) begin
      seen   = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_hop, ring_out_addr, ring_out_data};
      lost   = ring_in_reset(ring_cycle) || ring_in_reset(ring_cycle - 1);
      wanted = lost ? '0 : forward(previous_frame);

      // Read data of an executed frame is checked by the caller, except ID
      if (wanted.valid && !previous_frame.ack && previous_frame.hop == 0 && !previous_frame.write) begin
        if (previous_frame.addr != ADDR_ID) begin
          wanted.data = seen.data;
        end else begin
          wanted.data = ID_VALUE;
        end
      end
      if (judging && seen !== wanted) begin
        fail($sformatf("ring cycle %0d ring_out expected {%s} seen {%s}", ring_cycle,
                       frame_text(wanted), frame_text(seen)));
      end
      if (judging) begin
        frames_checked++;
      end
      if (previous_id >= 0) begin
        responses[previous_id] = seen;
        dropped[previous_id]   = lost;
      end
    end
  end

  // ===========================================================================
  // Ring access
  // ===========================================================================
  function automatic int ring_send(bit write, logic [7:0] addr, logic [31:0] data);
    frame_t frame;
    frame.valid = 1'b1;
    frame.write = write;
    frame.ack   = 1'b0;
    frame.hop   = 4'd0;
    frame.addr  = addr;
    frame.data  = data;
    ring_queue.push_back(frame);
    ring_queue_id.push_back(next_frame_id);
    next_frame_id++;
    return next_frame_id - 1;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!responses.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        finish_run($sformatf("no ring response to frame %0d", id));
      end
    end
    if (judging && dropped[id]) begin
      fail($sformatf("ring frame %0d dropped outside a ring reset", id));
    end
    data = responses[id].data;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] echo;
    ring_wait(ring_send(1'b1, addr, data), echo);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    ring_wait(ring_send(1'b0, addr, '0), data);
  endtask

  task automatic expect_register(string name, logic [7:0] addr, logic [31:0] value,
                                 logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s (ring address %02h) expected %08h seen %08h under mask %08h", name, addr,
                     value, data, mask));
    end
  endtask

  // Polls STATUS until busy is clear and gives the core cycle of the last read.
  task automatic wait_coef_idle(output int clear_cycle);
    logic [31:0] status;
    for (int polls = 0; polls < 300; polls++) begin
      reg_read(ADDR_STATUS, status);
      if (status[8] === 1'b0) begin
        clear_cycle = cycle;
        return;
      end
    end
    finish_run("STATUS.busy never cleared");
  endtask

  task automatic stage_word(taps_t taps);
    logic [31:0] data;
    int          id;
    for (int m = 0; m < 8; m++) begin
      // Unimplemented bits carry noise that the registers must drop
      data = data_register(taps, m) | (next_random(random_test) & ~implemented_bits(m));
      id   = ring_send(1'b1, ADDR_COEF_DATA + 8'(m), data);
    end
    ring_wait(id, data);
  endtask

  task automatic load_phase(int phase, taps_t taps);
    int          id;
    int          clear_cycle;
    logic [31:0] echo;
    wait_coef_idle(clear_cycle);
    stage_word(taps);
    id = ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b0, 8'(phase)});
    ring_wait(id, echo);
    accesses_issued++;
    history[phase].start_change(taps, frame_cycle[id]);
    wait_coef_idle(clear_cycle);
    history[phase].finish_change(clear_cycle);
  endtask

  task automatic read_staged(output taps_t taps);
    logic [31:0] data;
    int          first;
    first = next_frame_id;
    for (int m = 0; m < 8; m++) begin
      void'(ring_send(1'b0, ADDR_COEF_DATA + 8'(m), '0));
    end
    taps = '0;
    for (int m = 0; m < 8; m++) begin
      ring_wait(first + m, data);
      if ((data & ~implemented_bits(m)) !== '0) begin
        fail($sformatf("COEF_DATA%0d unimplemented bits read %08h", m, data));
      end
      for (int half = 0; half < 2; half++) begin
        if (2 * m + half < TAPS) begin
          taps[12*(2*m + half) +: 12] = data[16*half +: 12];
        end
      end
    end
  endtask

  task automatic read_phase(int phase, output taps_t taps);
    int          clear_cycle;
    logic [31:0] echo;
    wait_coef_idle(clear_cycle);
    ring_wait(ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b1, 8'(phase)}), echo);
    accesses_issued++;
    wait_coef_idle(clear_cycle);
    read_staged(taps);
  endtask

  task automatic check_phase(int phase);
    taps_t taps;
    read_phase(phase, taps);
    if (taps !== history[phase].current()) begin
      fail($sformatf("coefficient phase %0d expected %h read %h", phase, history[phase].current(),
                     taps));
    end
  endtask

  // ===========================================================================
  // Resets and enable
  // ===========================================================================
  task automatic core_reset(int length);
    @(negedge clk);
    core_reset_request = length;
    @(negedge clk);
    while (core_pin_low || cycle < core_release_cycle) begin
      @(negedge clk);
    end
  endtask

  // The pin falls after the delay-th core edge that follows ring edge anchor,
  // so that a sweep of the delay meets every core cycle of a ring cycle.
  task automatic core_reset_at(int anchor, int delay, int length);
    @(negedge clk);
    if (ring_cycle >= anchor) begin
      finish_run($sformatf("core reset set up after its ring edge %0d", anchor));
    end
    anchor_ring   = anchor;
    anchor_delay  = delay;
    anchor_length = length;
    anchor_armed  = 1'b1;
    while (anchor_armed || core_reset_request > 0 || core_pin_low || cycle < core_release_cycle) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_reset_request = length;
    @(negedge ring_clk);
    while (ring_pin_low || ring_cycle < ring_release_cycle) begin
      @(negedge ring_clk);
    end
  endtask

  // Enable takes a synchronizer and the registered ready to reach the port.
  task automatic set_enable(bit enable);
    int id;
    logic [31:0] echo;
    if (!enable) begin
      enable_from = NEVER;
    end
    id = ring_send(1'b1, ADDR_CTRL, {31'd0, enable});
    if (enable) begin
      while (!frame_cycle.exists(id)) begin
        @(negedge clk);
      end
      // One ring cycle to execute, two core cycles to cross, and a margin
      enable_from = frame_cycle[id] + int'($ceil(RING_PERIOD / period_ns)) + 8;
      if (disabled_from != NEVER && disabled_until == NEVER) begin
        disabled_until = frame_cycle[id];
      end
      ring_wait(id, echo);
    end else begin
      ring_wait(id, echo);
      @(negedge clk);
      start_disabled(cycle + 6);
    end
  endtask


  // ===========================================================================
  // Traffic
  // ===========================================================================
  int segment_index = 0;

  // Sample styles: 0 full range, 1 small, 2 small with a large x[P]
  function automatic segment make_segment(int pointer, int phase, int length, int style = 0,
                                          logic [31:0] extra = '0);
    words_t      words;
    segment      item;
    int          position;
    logic [31:0] descriptor;
    words = new[length];
    foreach (words[n]) begin
      words[n] = next_random(random_test);
      if (style != 0) begin
        for (int m = 0; m < 4; m++) begin
          words[n][8*m +: 8] = 8'(pick(-8, 8));
        end
      end
    end
    if (style == 2 && length > 0) begin
      position = pointer % (4 * length);
      words[position / 4][8*(position % 4) +: 8] = pick(0, 1) ? 8'sd127 : -8'sd128;
    end
    // A variable carries the descriptor, because Verilator 5.046 passed zero
    // when this expression was a constructor argument.
    descriptor = encode(pointer, phase, length) | extra;
    item = new(segment_index, descriptor, words);
    segment_index++;
    return item;
  endfunction

  function automatic segment descriptor_segment(logic [31:0] descriptor);
    words_t      words;
    segment      item;
    descriptor_t fields;
    fields = decode(descriptor);
    words  = new[fields.length];
    foreach (words[n]) begin
      words[n] = next_random(random_test);
    end
    item = new(segment_index, descriptor, words);
    segment_index++;
    return item;
  endfunction

  // One of the three error kinds, kept short
  function automatic segment invalid_segment();
    int          length;
    int          pointer;
    logic [31:0] reserved;
    reserved = '0;
    case (pick(0, 2))
      0: begin
        length  = (pick(0, 1) == 0) ? pick(0, 15) : pick(513, 600);
        pointer = pick(0, 63);
      end
      1: begin
        length  = pick(16, 300);
        pointer = pick(4 * length, 2047);
      end
      default: begin
        length   = pick(16, 100);
        pointer  = pick(0, 4 * length - 1);
        reserved = 32'(pick(1, 7)) << 29;
      end
    endcase
    return descriptor_segment(encode(pointer, pick(0, 255), length) | reserved);
  endfunction

  function automatic void send(segment item);
    source.push_back(item);
  endfunction

  function automatic segment random_segment(int phases[$]);
    int length;
    length = pick(0, 3) == 0 ? pick(16, 40) : pick(16, 512);
    return make_segment(pick(0, 4 * length - 1), phases[pick(0, phases.size() - 1)], length);
  endfunction

  function automatic bit source_done();
    return desc_next >= source.size() && word_segment >= source.size();
  endfunction

  task automatic wait_drain(int limit = 200000);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!source_done() || expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        finish_run($sformatf("traffic did not drain: %0d of %0d descriptors and %0d of %0d segments' words taken, %0d segments awaiting output",
                             desc_next, source.size(), word_segment, source.size(),
                             expected.size()));
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_words(int count);
    int target;
    target = word_segment;
    while (word_segment < source.size() && word_segment < target + count) begin
      @(negedge clk);
    end
  endtask

  // ===========================================================================
  // Coefficients
  // ===========================================================================
  // Styles: 0 full range, 1 small, 2 multiples of 32 (many ties), 3 all 2047,
  // 4 medium (saturating now and then)
  function automatic taps_t random_taps(int style);
    taps_t taps;
    int    value;
    for (int k = 0; k < TAPS; k++) begin
      case (style)
        0:       value = pick(-2048, 2047);
        1:       value = pick(-160, 160);
        2:       value = 32 * pick(-64, 63);
        3:       value = 2047;
        default: value = pick(-450, 450);
      endcase
      taps[12*k +: 12] = 12'(value);
    end
    return taps;
  endfunction

  task automatic load_random_phases(int phases[$], int style);
    foreach (phases[i]) begin
      load_phase(phases[i], random_taps(style));
    end
  endtask

  // ===========================================================================
  // Status
  // ===========================================================================
  // Fields of STATUS that every checked read must show
  logic [31:0] status_mask  = '0;
  logic [31:0] status_value = '0;

  // A count read in the ring cycle that starts at core cycle at must come
  // from a snapshot of the last 12 ring cycles, and no read may show an
  // older snapshot than an earlier read did. After a ring reset the shadow
  // reads zero until the first snapshot.
  function automatic void check_snapshot_read(logic [7:0] addr, logic [31:0] data, int at);
    logic [31:0] mask;
    bit          cleared;
    bit          earlier;
    int          found;
    int          count;

    cleared = at + ring_in_core() >= shadow_cleared_from && at < shadow_cleared_until;
    if (addr == ADDR_STATUS) begin
      mask = status_mask | 32'hffff_fcf0;
      if (cleared) begin
        mask[9] = 1'b0;
      end
      if ((data & mask) !== (status_value & mask)) begin
        fail($sformatf("cycle %0d STATUS read %08h, expected %08h under mask %08h", at, data,
                       status_value, mask));
      end
      return;
    end

    if (data[31:16] !== '0) begin
      fail($sformatf("cycle %0d register %02h read %08h, upper half set", at, addr, data));
    end
    if (cleared && data[15:0] === '0) begin
      return;
    end
    found   = -1;
    earlier = 1'b0;
    for (int e = 0; e < epoch_begin.size() && epoch_begin[e] <= at + ring_in_core() + 1; e++) begin
      if (e + 1 < epoch_begin.size() && epoch_stale[e + 1] <= at - snapshot_age()) begin
        continue;
      end
      count = addr == ADDR_SEG_COUNT ? epoch_segments[e] : epoch_errors[e];
      if (data[15:0] === 16'(count)) begin
        if (e >= epoch_floor) begin
          found = e;
          break;
        end
        earlier = 1'b1;
      end
    end
    if (found >= 0) begin
      epoch_floor = found;
    end else if (earlier) begin
      fail($sformatf("cycle %0d register %02h read %08h, from a snapshot older than an earlier read",
                     at, addr, data));
    end else begin
      fail($sformatf("cycle %0d register %02h read %08h, not a count of the last 12 ring cycles (now %0d segments, %0d errors)",
                     at, addr, data, segments_output, errors_taken));
    end
  endfunction

  task automatic check_counting();
    logic [31:0] data;
    int          id;
    id = ring_send(1'b0, ADDR_SEG_COUNT, '0);
    ring_wait(id, data);
    check_snapshot_read(ADDR_SEG_COUNT, data, frame_cycle[id]);
  endtask

  // STATUS, SEG_COUNT and ERR_COUNT in consecutive ring cycles, each checked.
  // status_cycle is the core cycle in which the STATUS value was seen.
  task automatic read_status_set(output logic [31:0] status, output int status_cycle);
    logic [7:0]  addresses[3];
    logic [31:0] data;
    int          first;
    addresses = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT};
    first     = next_frame_id;
    foreach (addresses[k]) begin
      void'(ring_send(1'b0, addresses[k], '0));
    end
    foreach (addresses[k]) begin
      ring_wait(first + k, data);
      check_snapshot_read(addresses[k], data, frame_cycle[first + k]);
      if (k == 0) begin
        status       = data;
        status_cycle = cycle;
      end
    end
  endtask

  // Polls the status set until busy is clear
  task automatic watch_until_idle(output int clear_cycle);
    logic [31:0] status;
    int          seen;
    for (int polls = 0; polls < 200; polls++) begin
      read_status_set(status, seen);
      if (status[8] === 1'b0) begin
        clear_cycle = seen;
        return;
      end
    end
    finish_run("STATUS.busy never cleared");
  endtask

  // Once quiet: counters exact, no errors but the given ones, idle and not busy
  task automatic check_quiet_status(int errors_seen, logic [2:0] flags, bit refused = 1'b0);
    repeat (14) @(posedge ring_clk);
    expect_register("SEG_COUNT", ADDR_SEG_COUNT, 32'(segments_output & 32'h0000_ffff));
    expect_register("ERR_COUNT", ADDR_ERR_COUNT, 32'(errors_seen & 32'h0000_ffff));
    expect_register("STATUS", ADDR_STATUS, {22'd0, 1'b1, 1'b0, 4'd0, refused, flags});
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic start_up(bit load_check = 1'b1);
    while (core_pin_low || cycle < core_release_cycle || ring_pin_low ||
           ring_cycle < ring_release_cycle) begin
      @(negedge clk);
    end
    expect_register("ID", ADDR_ID, ID_VALUE);
    expect_register("CTRL after reset", ADDR_CTRL, 32'd0);
    set_enable(1'b1);
    expect_register("CTRL", ADDR_CTRL, 32'd1);
  endtask

  task automatic run_directed();
    int phases_random[$] = '{0, 255};
    int length;
    int pointers[$];

    load_random_phases(phases_random, 4);
    load_phase(1, random_taps(0));
    load_phase(64, random_taps(2));
    load_phase(128, random_taps(1));
    load_phase(200, random_taps(3));
    source_stall = 25;

    // Every P mod 4, both ends of the pointer range, both ends of the phase
    foreach (phases_random[i]) begin
      for (int size = 0; size < 2; size++) begin
        length   = size == 0 ? 16 : 512;
        pointers = '{0, 1, 2, 3, 4 * length - 1, 4 * length - 2, 4 * length - 3};
        foreach (pointers[j]) begin
          send(make_segment(pointers[j], phases_random[i], length));
        end
      end
    end

    // Ties and mid-range arithmetic
    send(make_segment(pick(0, 63), 64, 16));
    send(make_segment(pick(0, 2047), 64, 512));
    send(make_segment(pick(0, 2047), 128, 512));

    // Saturation at both ends
    send(make_segment(5, 200, 16));
    send(make_segment(6, 200, 512));

    // Large x[P] with small neighbours, P mod 4 of 1, 2 and 3
    for (int size = 0; size < 2; size++) begin
      length = size == 0 ? 16 : 512;
      for (int residue = 1; residue < 4; residue++) begin
        send(make_segment(4 * pick(0, length - 1) + residue, 1, length, 2));
        send(make_segment(4 * length - 4 + residue, 128, length, 2));
      end
    end
    wait_drain();

    if (ties_down == 0 || ties_up == 0 || saturated_high == 0 || saturated_low == 0) begin
      fail($sformatf("corners not met: %0d ties down, %0d ties up, %0d high and %0d low saturations",
                     ties_down, ties_up, saturated_high, saturated_low));
    end
    check_quiet_status(0, 3'b000);
  endtask

  // Valid segments use the two banks in turn. The writer may take the first
  // word for a bank from three reads before the reader's last read of it.
  // Words taken before the last read prove that the writer owned the bank
  // while the reader still read it.
  function automatic void check_bank_reuse();
    segment valid[$];
    segment previous;
    int     release_cycle;
    int     overlaps[2];

    foreach (source[i]) begin
      if (source[i].valid) begin
        valid.push_back(source[i]);
      end
    end
    overlaps = '{0, 0};
    for (int n = 2; n < valid.size(); n++) begin
      previous      = valid[n - 2];
      release_cycle = previous.cycle0 + previous.fields.length - 3;
      if (valid[n].first_word_cycle <= release_cycle) begin
        fail($sformatf("segment %0d took its first word in cycle %0d, before its bank was released in cycle %0d",
                       valid[n].index, valid[n].first_word_cycle, release_cycle));
      end
      if (valid[n].first_word_cycle < previous.cycle0 + previous.fields.length &&
          (previous.fields.pointer / 4 == 1 || previous.fields.pointer / 4 == 2)) begin
        overlaps[previous.fields.length == 16 ? 0 : 1]++;
      end
    end
    $display("checked %0d bank hand-overs; the wrap in the last three reads met the writer %0d times at L = 16 and %0d at L = 512",
             valid.size() - 2, overlaps[0], overlaps[1]);
    if (overlaps[0] == 0 || overlaps[1] == 0) begin
      fail("the wrap in the last three reads never met the writer at one of the lengths");
    end
  endfunction

  task automatic run_backtoback();
    int phases[$];
    int lengths[$] = '{512, 512, 512, 16, 16, 16, 16, 512, 16, 512, 16, 16, 512, 512};
    int wrap_lengths[$] = '{16, 16, 16, 16, 16, 16, 16, 16, 512, 512, 512, 512, 16, 16, 512, 16, 16,
                            512, 512, 16, 16, 16};

    for (int p = 0; p < 14; p++) begin
      phases.push_back(16 * p + pick(0, 15));
    end
    load_random_phases(phases, 4);

    // No gaps: the next descriptor waits in the queue
    source_stall = 0;
    foreach (lengths[i]) begin
      send(make_segment(pick(0, 4 * lengths[i] - 1), phases[i], lengths[i]));
    end
    wait_drain();

    source_stall = 20;
    for (int i = 13; i > 5; i--) begin
      send(make_segment(pick(0, 4 * lengths[i] - 1), phases[i], lengths[i]));
    end
    wait_drain();

    // Reads start at word 1 or 2, so the wrap to word 0 falls in the last
    // three reads, after the writer has the bank back
    source_stall = 0;
    foreach (wrap_lengths[i]) begin
      send(make_segment(4 + (3 * i) % 8, phases[i % 14], wrap_lengths[i]));
    end
    wait_drain();
    check_bank_reuse();
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_workload();
    taps_t sinc[256];
    int    count;
    int    phases[$];

    $readmemh($sformatf("tests/cases/sinc_taps%0d.hex", TAPS), sinc);
    count = 16;
    for (int i = 0; i < count; i++) begin
      phases.push_back((97 * i + 13) % 256);
      load_phase(phases[i], sinc[phases[i]]);
    end

    source_stall   = 0;
    burst_check    = 1'b1;
    bubble_check   = 1'b1;
    burst_segments = count;
    foreach (phases[i]) begin
      send(make_segment(pick(0, 2047), phases[i], 512));
    end
    wait_drain();
    bubble_check = 1'b0;

    workload_figures = 1'b1;
    segment_cycles   = 0;
    for (int i = 1; i < start_log.size(); i++) begin
      if (start_log[i] - start_log[i - 1] > segment_cycles) begin
        segment_cycles = start_log[i] - start_log[i - 1];
      end
    end
    latency_cycles = start_log.size() > 0 ? start_log[0] - cycle0_log[0] : 0;
    foreach (start_log[i]) begin
      if (i >= cycle0_log.size() || start_log[i] - cycle0_log[i] != latency_cycles) begin
        fail($sformatf("latency of segment %0d differs from %0d cycles", i, latency_cycles));
      end
    end
    if (start_log.size() != count) begin
      fail($sformatf("%0d segment starts seen, %0d sent", start_log.size(), count));
    end
    if (segment_cycles > 512) begin
      fail($sformatf("segment interval of %0d cycles is over 512", segment_cycles));
    end
    if (latency_cycles > 11) begin
      fail($sformatf("latency of %0d cycles is over 11", latency_cycles));
    end
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_ring();
    int          phases[$] = '{3, 77, 150, 211};
    int          other     = 42;
    logic [31:0] staged[8];
    logic [31:0] data;
    int          id;
    int          clear_cycle;
    frame_t      frame;
    int          first;
    int          item;
    taps_t       taps;

    // Plain registers and unmapped addresses
    expect_register("CTRL", ADDR_CTRL, 32'd1);
    foreach (phases[i]) begin
      load_phase(phases[i], random_taps(i % 2 == 0 ? 4 : 1));
    end
    load_phase(other, random_taps(0));
    foreach (staged[m]) begin
      staged[m] = next_random(random_test);
      reg_write(ADDR_COEF_DATA + 8'(m), staged[m]);
    end
    foreach (staged[m]) begin
      expect_register("COEF_DATA", ADDR_COEF_DATA + 8'(m), staged[m] & implemented_bits(m));
    end
    for (int a = 0; a < 8; a++) begin
      logic [7:0] addr;
      addr = a < 3 ? 8'h05 + 8'(a) : (a < 6 ? 8'h11 + 8'(8 * a) : 8'hff - 8'(a));
      reg_write(addr, next_random(random_test));
      expect_register("unmapped", addr, 32'd0);
    end

    // Frames for other nodes, interleaved with reads
    for (int i = 0; i < 60; i++) begin
      frame = random_frame(random_test);
      frame.valid = 1'b1;
      if (!frame.ack && frame.hop == 0) begin
        frame.hop = 4'(pick(1, 15));
      end
      ring_queue.push_back(frame);
      ring_queue_id.push_back(next_frame_id);
      next_frame_id++;
      if (i % 7 == 0) begin
        void'(ring_send(1'b0, ADDR_ID, '0));
      end
    end
    expect_register("ID", ADDR_ID, ID_VALUE);

    // Busy and refused: a data write and a command right behind a command
    wait_coef_idle(clear_cycle);
    taps = random_taps(0);
    stage_word(taps);
    id    = ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b0, 8'(other)});
    first = ring_send(1'b0, ADDR_STATUS, '0);
    void'(ring_send(1'b1, ADDR_COEF_DATA + 8'd3, ~data_register(taps, 3)));
    void'(ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b1, 8'(phases[0])}));
    ring_wait(first + 2, data);
    accesses_issued++;
    history[other].start_change(taps, frame_cycle[id]);
    ring_wait(first, data);
    if (data[8] !== 1'b1) begin
      fail($sformatf("STATUS right after COEF_CMD read %08h, busy clear", data));
    end
    wait_coef_idle(clear_cycle);
    history[other].finish_change(clear_cycle);
    expect_register("STATUS refused", ADDR_STATUS, 32'h0000_0008, 32'h0000_010f);
    expect_register("COEF_CMD", ADDR_COEF_CMD, {23'd0, 1'b0, 8'(other)}, 32'h0000_01ff);
    expect_register("COEF_DATA3 after a refused write", ADDR_COEF_DATA + 8'd3,
                    data_register(taps, 3));
    check_phase(other);
    reg_write(ADDR_STATUS, 32'h0000_0008);
    expect_register("STATUS after clear", ADDR_STATUS, 32'h0000_0000, 32'h0000_010f);

    // Indirect writes and reads while segments use the phases
    source_stall = 10;
    for (int i = 0; i < 14; i++) begin
      send(make_segment(pick(0, 2047), phases[i % 4], 512));
    end
    item = 0;
    while (!source_done() || expected.size() > 0) begin
      case (item % 4)
        0: load_phase(phases[pick(0, 3)], random_taps(pick(0, 1) == 0 ? 4 : 1));
        1: check_phase(other);
        2: begin
          check_counting();
          check_counting();
        end
        default: begin
          // Idle must read low while a long segment has been in flight
          if (expected.size() > 0 && cycle > expected[0].start_cycle + 150 &&
              cycle + 40 < expected[0].start_cycle + expected[0].fields.length) begin
            expect_register("STATUS.idle in traffic", ADDR_STATUS, 32'h0, 32'h0000_0200);
          end
        end
      endcase
      item++;
    end
    wait_drain();
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_invalid();
    int          phases[$] = '{9, 180};
    logic [31:0] cases[$];
    logic [2:0]  flags[$];
    int          invalid_count;

    load_random_phases(phases, 4);
    source_stall = 15;

    // Each bad descriptor is followed by a valid segment that must come out exact.
    cases = '{encode(0, 9, 0), encode(3, 9, 15), encode(5, 9, 513), encode(100, 9, 1023),
              encode(64, 9, 16), encode(2048 - 1, 9, 300), encode(7, 9, 16) | 32'h2000_0000,
              encode(7, 9, 64) | 32'hc000_0000};
    flags = '{3'b011, 3'b001, 3'b001, 3'b001, 3'b010, 3'b010, 3'b100, 3'b100};
    invalid_count = 0;
    foreach (cases[i]) begin
      send(descriptor_segment(cases[i]));
      send(make_segment(pick(0, 63), phases[i % 2], 16));
      wait_drain();
      invalid_count++;
      check_quiet_status(invalid_count, flags[i]);
      reg_write(ADDR_STATUS, 32'h0000_0007);
      expect_register("STATUS after clear", ADDR_STATUS, 32'h0, 32'h0000_0007);
    end

    // Enable cleared and set again while segments stream
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        send(random_segment(phases));
      end
      wait_words(pick(1, 3));
      repeat (pick(0, 300)) @(negedge clk);
      set_enable(1'b0);
      expect_register("CTRL", ADDR_CTRL, 32'd0);
      repeat (pick(1500, 2500)) @(negedge clk);
      set_enable(1'b1);
      wait_drain();
    end
    check_quiet_status(invalid_count, 3'b000);
  endtask

  // Pulls rst_n low while test_mode is high, with words, groups and a free
  // queue entry in flight, then drops test_mode while the pin is still low.
  task automatic test_mode_reset(int phases[$]);
    int waited;
    int first;

    source_stall = 0;
    first        = source.size();
    for (int i = 0; i < 3; i++) begin
      send(make_segment(pick(0, 2047), phases[i], 512));
    end
    waited = 0;
    while (!(word_segment == first + 1 && desc_next == first + 3 && expected.size() > 0 &&
             cycle >= expected[0].start_cycle + 20)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        finish_run("no second segment in flight for the test mode reset");
      end
    end

    // The pin falls right after a cycle in which all three outputs are high.
    // The wait is kept to a few cycles because the macros are disabled in
    // test mode, and data read then must not reach the output.
    test_mode_next = 1'b1;
    @(negedge clk);
    waited = 0;
    while (desc_ready !== 1'b1 || seg_ready !== 1'b1 || out_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 3) begin
        finish_run($sformatf("cycle %0d in test mode: desc_ready %b seg_ready %b out_valid %b, not all high before the reset",
                             cycle, desc_ready, seg_ready, out_valid));
      end
    end

    // The first cycle whose edge samples the pin low is judged as in reset
    core_reset_request = CORE_RESET_MIN;
    repeat (3) @(negedge clk);
    test_mode_next = 1'b0;
    while (core_pin_low || cycle < core_release_cycle) begin
      @(negedge clk);
    end

    // The macros' contents are undefined after test mode
    foreach (phases[i]) begin
      load_phase(phases[i], random_taps(4));
    end
    for (int i = 0; i < 4; i++) begin
      send(random_segment(phases));
    end
    wait_drain();
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_reset_core();
    int         phases[$] = '{20, 40, 60, 80};
    int         target;
    segment     invalid;

    load_random_phases(phases, 4);
    source_stall = 20;

    // Resets in mid-traffic, each followed at once by a new segment: while
    // words flow, inside a burst, around its first and last group, and idle
    // after an invalid descriptor, whose count the reset must clear
    for (int round = 0; round < 5; round++) begin
      if (round == 4) begin
        invalid = invalid_segment();
        send(invalid);
      end
      for (int i = 0; i < 5; i++) begin
        send(random_segment(phases));
      end
      if (round == 0) begin
        wait_words(1);
      end else if (round < 4) begin
        while (expected.size() == 0) begin
          @(negedge clk);
        end
        case (round)
          1:       target = expected[0].start_cycle + pick(1, expected[0].fields.length - 2);
          2:       target = expected[0].start_cycle + pick(-1, 1);
          default: target = expected[0].start_cycle + expected[0].fields.length + pick(-2, 0);
        endcase
        while (cycle < target - 4) begin
          @(negedge clk);
        end
      end else begin
        while (!source_done() || expected.size() > 0) begin
          @(negedge clk);
        end
        check_quiet_status(1, {invalid.fields.reserved_error, invalid.fields.pointer_error,
                               invalid.fields.length_error});
        reg_write(ADDR_STATUS, 32'h0000_0007);
        repeat (pick(1, 30)) @(negedge clk);
      end
      fork
        core_reset(pick(CORE_RESET_MIN, 2 * CORE_RESET_MIN));
        begin
          repeat (2) @(negedge clk);
          send(random_segment(phases));
          send(random_segment(phases));
        end
      join
      check_counting();
      wait_drain();
      check_quiet_status(0, 3'b000);
    end

    test_mode_reset(phases);
    source_stall = 20;

    // Resets hitting each cycle around the first handshake after a reset
    for (int offset = 0; offset < 7; offset++) begin
      fork
        core_reset(CORE_RESET_MIN);
        begin
          repeat (2) @(negedge clk);
          send(make_segment(pick(0, 63), phases[offset % 4], 16));
          if (offset == 6) begin
            send(make_segment(pick(0, 2047), phases[0], 512));
          end
        end
      join
      if (offset < 6) begin
        repeat (offset) @(negedge clk);
      end
    end
    wait_drain();
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_reset_ring();
    int          phases[$] = '{5, 6, 7};
    int          target    = 99;
    taps_t       old_word;
    taps_t       new_word;
    taps_t       taps;
    logic [31:0] staged;
    logic [31:0] data;
    int          id;
    int          clear_cycle;
    segment      invalid;
    logic [2:0]  flags;
    int          invalid_count;

    load_random_phases(phases, 4);
    load_phase(0, random_taps(0));
    load_phase(target, random_taps(0));
    source_stall  = 15;
    invalid_count = 0;

    for (int round = 0; round < 3; round++) begin
      // The writer has taken the invalid descriptor once the next segment's
      // words have gone in.
      invalid = invalid_segment();
      flags   = {invalid.fields.reserved_error, invalid.fields.pointer_error,
                 invalid.fields.length_error};
      invalid_count++;
      send(invalid);
      for (int i = 0; i < 6; i++) begin
        send(random_segment(phases));
      end
      wait_words(pick(2, 3));

      // Sticky bits to be cleared by the reset, while the core keeps its count
      reg_write(ADDR_COEF_CMD, {23'd0, 1'b1, 8'(target)});
      reg_write(ADDR_COEF_DATA, 32'd0);
      wait_coef_idle(clear_cycle);
      repeat (14) @(posedge ring_clk);
      expect_register("STATUS before ring reset", ADDR_STATUS, {28'd0, 1'b1, flags}, 32'h0000_000f);

      // Indirect write cut by the reset (round 2 resets while idle)
      old_word = history[target].current();
      new_word = random_taps(0);
      stage_word(new_word);
      staged = data_register(new_word, 0);
      if (round < 2) begin
        id = ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b0, 8'(target)});
        ring_wait(id, data);
        repeat (pick(0, 3)) @(posedge ring_clk);
      end
      fork
        ring_reset(pick(RING_RESET_MIN, RING_RESET_MIN + 2));
        begin
          // First frame goes out in the first cycle after the reset ends
          @(negedge ring_clk);
          @(negedge ring_clk);
          id = ring_send(1'b0, ADDR_CTRL, '0);
        end
      join
      ring_wait(id, data);
      if (data !== 32'd0) begin
        fail($sformatf("CTRL read %08h in the first cycle after a ring reset", data));
      end
      expect_register("STATUS after ring reset", ADDR_STATUS, 32'h0, 32'h0000_000f);
      expect_register("COEF_DATA0 after ring reset", ADDR_COEF_DATA, staged);
      repeat (30) @(negedge clk);
      set_enable(1'b1);

      read_phase(target, taps);
      if (taps !== old_word && taps !== new_word) begin
        fail($sformatf("phase %0d holds %h after a ring reset, neither old %h nor new %h", target,
                       taps, old_word, new_word));
      end else if (taps !== old_word) begin
        history[target].start_change(taps, cycle);
        history[target].finish_change(cycle);
      end
      check_phase(0);
      repeat (14) @(posedge ring_clk);
      check_counting();
      wait_drain();
      check_quiet_status(invalid_count, 3'b000);
    end
  endtask

  task automatic run_reset_both();
    int phases[$] = '{11, 22, 33};

    start_up();
    load_random_phases(phases, 4);
    source_stall = 15;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 5; i++) begin
        send(random_segment(phases));
      end
      wait_words(pick(1, 3));
      repeat (pick(0, 200)) @(negedge clk);
      fork
        begin
          repeat (pick(0, 50)) @(negedge clk);
          fork
            core_reset(round == 3 ? 3 * CORE_RESET_MIN : CORE_RESET_MIN);
            begin
              repeat (2) @(negedge clk);
              send(random_segment(phases));
            end
          join
        end
        begin
          repeat (pick(0, 5)) @(negedge ring_clk);
          ring_reset(round == 3 ? 3 * RING_RESET_MIN : RING_RESET_MIN);
        end
      join
      set_enable(1'b1);
      wait_drain();
      check_quiet_status(0, 3'b000);
    end
    held_core_trial(phases);
    foreach (phases[i]) begin
      check_phase(phases[i]);
    end
  endtask

  // The ring leaves its reset while the core is still held in reset. The core
  // captures no snapshot in reset, and every count and status read until the
  // core's release must show the reset values, never the old counts.
  task automatic held_core_trial(int phases[$]);
    logic [7:0]  addresses[3];
    logic [31:0] data;
    int          first;
    int          held_reads;
    int          errors;
    int          segments;

    errors   = pick(1, 3);
    segments = pick(2, 4);
    for (int e = 0; e < errors; e++) begin
      send(descriptor_segment(encode(0, 0, 0)));
    end
    for (int n = 0; n < segments; n++) begin
      send(make_segment(pick(0, 63), phases[n % 3], 16, 1));
    end
    wait_drain();
    repeat (14) @(posedge ring_clk);
    expect_register("SEG_COUNT before the held core reset", ADDR_SEG_COUNT, 32'(segments_output));
    expect_register("ERR_COUNT before the held core reset", ADDR_ERR_COUNT, 32'(errors_taken));
    status_mask  = 32'h0000_000f;
    status_value = 32'h0000_0000;

    addresses  = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT};
    held_reads = 0;
    fork
      core_reset(600);
      begin
        while (!core_in_reset(cycle)) begin
          @(negedge clk);
        end
        repeat (pick(0, 20)) @(negedge clk);
        ring_reset(RING_RESET_MIN);

        // A copy needs a capture after the release and two ring cycles to
        // return, so reads sent before the release must read zero.
        while (core_pin_low) begin
          first = next_frame_id;
          foreach (addresses[k]) begin
            void'(ring_send(1'b0, addresses[k], '0));
          end
          foreach (addresses[k]) begin
            ring_wait(first + k, data);
            if (frame_cycle[first + k] < core_release_cycle) begin
              held_reads++;
              if (data !== 32'd0) begin
                fail($sformatf("cycle %0d register %02h read %08h with the core in reset after a ring reset",
                               frame_cycle[first + k], addresses[k], data));
              end
            end else begin
              check_snapshot_read(addresses[k], data, frame_cycle[first + k]);
            end
          end
        end
      end
    join
    if (held_reads < 9) begin
      fail($sformatf("only %0d reads with the core held in reset", held_reads));
    end

    set_enable(1'b1);
    for (int n = 0; n < 2; n++) begin
      send(make_segment(pick(0, 63), phases[n], 16));
    end
    wait_drain();
    check_quiet_status(0, 3'b000);
  endtask

  // A core reset at a given place in the free-running snapshot loop, with
  // counts that differ before and after it. The ring reset first restarts the
  // loop, which then keeps step with the ring edges, so the place is fixed by
  // a ring edge and a number of core edges after it.
  task automatic snapshot_trial(int ring_offset, int core_offset, int segments, int errors);
    int          anchor;
    int          seen;
    logic [31:0] status;

    ring_reset(RING_RESET_MIN);
    anchor = ring_release_cycle + 50 + ring_offset;
    set_enable(1'b1);

    // Old counts, and error flags cleared once captured
    for (int e = 0; e < errors; e++) begin
      send(descriptor_segment(encode(0, 0, 0)));
    end
    for (int n = 0; n < segments; n++) begin
      send(make_segment(pick(0, 63), 0, 16, 1));
    end
    wait_drain();
    repeat (14) @(posedge ring_clk);
    reg_write(ADDR_STATUS, 32'h0000_0007);
    expect_register("SEG_COUNT before the core reset", ADDR_SEG_COUNT, 32'(segments));
    expect_register("ERR_COUNT before the core reset", ADDR_ERR_COUNT, 32'(errors));
    status_mask  = 32'h0000_030f;
    status_value = 32'h0000_0200;

    // Every read from just before the reset until the new counts are certain
    fork
      core_reset_at(anchor, core_offset, CORE_RESET_MIN);
      begin
        while (ring_cycle < anchor - 2) begin
          @(posedge ring_clk);
        end
        read_status_set(status, seen);
        while (anchor_armed || core_pin_low || cycle < core_release_cycle + snapshot_age()) begin
          read_status_set(status, seen);
        end
      end
    join
    expect_register("SEG_COUNT after the core reset", ADDR_SEG_COUNT, 32'd0);
    expect_register("ERR_COUNT after the core reset", ADDR_ERR_COUNT, 32'd0);
  endtask

  // One indirect access with a reset placed by a ring edge counted from the
  // command frame and a number of core edges after it. Kind 0 resets the
  // core, 1 the ring, 2 both.
  task automatic transfer_trial(bit read, int kind, int ring_offset, int core_offset, int target);
    taps_t       old_word;
    taps_t       new_word;
    taps_t       taps;
    int          id;
    int          anchor;
    int          clear_cycle;
    int          seen;
    logic [31:0] echo;
    logic [31:0] status;
    segment      probe;

    if (!read && kind == 0 && enable_from == NEVER) begin
      set_enable(1'b1);
    end
    wait_coef_idle(clear_cycle);
    old_word = history[target].current();
    new_word = random_taps(0);
    stage_word(new_word);

    // The ring is idle, so the command goes out at the next ring edge.
    @(negedge ring_clk);
    id     = ring_send(1'b1, ADDR_COEF_CMD, {23'd0, read, 8'(target)});
    anchor = ring_cycle + 1 + ring_offset;
    fork
      if (kind != 1) begin
        core_reset_at(anchor, core_offset, CORE_RESET_MIN);
      end
      if (kind != 0) begin
        while (ring_cycle < anchor) begin
          @(negedge ring_clk);
        end
        ring_reset(RING_RESET_MIN);
      end
    join
    if (frame_ring_cycle[id] != anchor - ring_offset) begin
      finish_run($sformatf("command frame sent in ring cycle %0d, not %0d", frame_ring_cycle[id],
                           anchor - ring_offset));
    end

    // A core reset alone never loses a write
    if (!read && kind == 0) begin
      history[target].start_change(new_word, frame_cycle[id]);
    end

    // A segment of the written phase whose last word waits for busy to clear
    // must use the new word, so busy cannot clear before the macro write.
    if (!read && kind == 0) begin
      probe      = make_segment(pick(0, 63), target, 16, 1);
      hold_index = probe.index;
      hold_word  = 15;
      send(probe);
    end
    ring_wait(id, echo);
    status_mask  = 32'h0000_000f;
    status_value = 32'h0000_0000;
    watch_until_idle(clear_cycle);
    hold_index = -1;

    if (read) begin
      read_staged(taps);
      if (kind == 0 && taps !== old_word) begin
        fail($sformatf("read of phase %0d with a core reset at ring offset %0d, core offset %0d returned %h, not the stored %h",
                       target, ring_offset, core_offset, taps, old_word));
      end else if (taps !== new_word && taps !== old_word) begin
        fail($sformatf("read of phase %0d with reset kind %0d at ring offset %0d, core offset %0d returned %h, neither staged %h nor stored %h",
                       target, kind, ring_offset, core_offset, taps, new_word, old_word));
      end
    end else begin
      if (kind == 0) begin
        history[target].finish_change(clear_cycle);
        wait_drain();
      end
      read_phase(target, taps);
      if (kind == 0 && taps !== new_word) begin
        fail($sformatf("write of phase %0d with a core reset at ring offset %0d, core offset %0d left %h, not the new %h",
                       target, ring_offset, core_offset, taps, new_word));
      end else if (taps !== new_word && taps !== old_word) begin
        fail($sformatf("write of phase %0d with reset kind %0d at ring offset %0d, core offset %0d left %h, neither old %h nor new %h",
                       target, kind, ring_offset, core_offset, taps, old_word, new_word));
      end
      if (taps !== history[target].current()) begin
        history[target].start_change(taps, cycle);
        history[target].finish_change(cycle);
      end
    end
    check_phase(0);
    read_status_set(status, seen);
  endtask

  task automatic run_reset_xfer();
    int          targets[2] = '{37, 150};
    int          span;
    int          ring_span;
    int          clear_cycle;
    int          id;
    int          trial;
    logic [31:0] echo;

    load_phase(0, random_taps(0));
    foreach (targets[i]) begin
      load_phase(targets[i], random_taps(0));
    end

    // Snapshot loop, over 13 ring cycles, which hold more than one round of it
    trial = 0;
    for (int ring_offset = 0; ring_offset < 13; ring_offset++) begin
      for (int core_offset = 0; core_offset < ring_in_core(); core_offset++) begin
        snapshot_trial(ring_offset, core_offset, 1 + trial % 2, 1 + (trial / 2) % 2);
        trial++;
      end
    end

    // Length of one undisturbed access
    wait_coef_idle(clear_cycle);
    stage_word(random_taps(0));
    id = ring_send(1'b1, ADDR_COEF_CMD, {23'd0, 1'b1, 8'(targets[0])});
    ring_wait(id, echo);
    wait_coef_idle(clear_cycle);
    span      = clear_cycle - frame_cycle[id];
    ring_span = (span + 4) / ring_in_core() + 1;

    // Every core cycle from the command to past the completion. The ring reset
    // alone is placed by whole ring cycles.
    for (int read = 0; read < 2; read++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int ring_offset = 0; ring_offset <= ring_span; ring_offset++) begin
          for (int core_offset = 0; core_offset < (kind == 1 ? 1 : ring_in_core()); core_offset++) begin
            transfer_trial(read[0], kind, ring_offset, core_offset,
                           targets[(ring_offset + core_offset + kind) % 2]);
          end
        end
      end
    end
  endtask

  // Register traffic and short segments while test mode is high. Values are
  // not checked and nothing waits on busy, because scan_en may be high.
  task automatic test_mode_traffic(int phases[$]);
    logic [31:0] data;
    int          first;

    first = source.size();
    set_enable(1'b1);
    foreach (phases[i]) begin
      send(make_segment(pick(0, 63), phases[i], 16));
    end
    foreach (phases[i]) begin
      stage_word(random_taps(0));
      reg_write(ADDR_COEF_CMD, {23'd0, 1'b0, 8'(phases[i])});
      repeat (12) @(posedge ring_clk);
      reg_write(ADDR_COEF_CMD, {23'd0, 1'b1, 8'(phases[i])});
      repeat (12) @(posedge ring_clk);
      reg_read(ADDR_COEF_DATA, data);
      reg_read(ADDR_STATUS, data);
      reg_read(ADDR_SEG_COUNT, data);
    end
    repeat (200) @(negedge clk);
    if (scan_en == 1'b0 && word_segment <= first) begin
      fail("no segment was written in test mode with scan_en low");
    end
  endtask

  task automatic run_testmode();
    int phases[$] = '{70, 140, 210};

    load_random_phases(phases, 4);
    source_stall = 10;
    for (int i = 0; i < 4; i++) begin
      send(random_segment(phases));
    end
    wait_drain();
    check_quiet_status(0, 3'b000);

    // Both resets, released in test mode
    judging = 1'b0;
    fork
      ring_reset(RING_RESET_MIN);
      core_reset(CORE_RESET_MIN);
      begin
        @(negedge clk);
        while (!(core_pin_low && ring_pin_low)) begin
          @(negedge clk);
        end
        test_mode_next = 1'b1;
      end
    join

    source_stall = 0;
    scan_en      = 1'b0;
    test_mode_traffic(phases);
    scan_en      = 1'b1;
    test_mode_traffic(phases);

    // Both resets again. Test mode falls only after both synchronizers have
    // taken the low pins, because the internal resets must not drop when the
    // reset path changes.
    scan_en = 1'b0;
    repeat (4) @(negedge clk);
    fork
      ring_reset(RING_RESET_MIN + 4);
      core_reset(CORE_RESET_MIN + 4 * ring_in_core());
      begin
        @(negedge clk);
        while (!(core_pin_low && ring_pin_low)) begin
          @(negedge clk);
        end
        repeat (3) @(posedge ring_clk);
        @(negedge clk);
        test_mode_next = 1'b0;
        repeat (2) @(negedge clk);
        judging = 1'b1;
      end
    join

    // The arrays are undefined after test mode
    start_up();
    foreach (phases[i]) begin
      load_phase(phases[i], random_taps(4));
    end
    for (int i = 0; i < 4; i++) begin
      send(random_segment(phases));
    end
    wait_drain();
    foreach (phases[i]) begin
      check_phase(phases[i]);
    end
    check_quiet_status(0, 3'b000);
  endtask

  task automatic run_random();
    int         phases[$];
    int         invalid_count;
    logic [2:0] flags;
    segment     item;

    for (int p = 0; p < 10; p++) begin
      phases.push_back(pick(0, 255));
    end
    foreach (phases[i]) begin
      load_phase(phases[i], random_taps(i < 5 ? 4 : pick(0, 2)));
    end
    invalid_count = 0;
    flags         = '0;
    for (int i = 0; i < 60; i++) begin
      source_stall = pick(0, 40);
      item = (pick(0, 11) == 0) ? invalid_segment() : random_segment(phases);
      if (!item.valid) begin
        invalid_count++;
        flags |= {item.fields.reserved_error, item.fields.pointer_error, item.fields.length_error};
      end
      send(item);
      if (pick(0, 4) == 0) begin
        wait_words(1);
      end
    end
    wait_drain();
    check_quiet_status(invalid_count, flags);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_test ^= 32'(seed) * 32'h0001_0003;
    random_core ^= 32'(seed) * 32'h0005_0009;
    random_ring ^= 32'(seed) * 32'h0011_0021;

    case (test_name)
      "workload":   watchdog_ns = 60000.0;
      "reset_xfer": watchdog_ns = 1500000.0;
      default:      watchdog_ns = 100000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    // Both resets start asserted, except where the run picks their order
    if (test_name == "reset_both") begin
      rst_n              = 1'b1;
      ring_rst_n         = 1'b1;
      core_pin_low       = 1'b0;
      ring_pin_low       = 1'b0;
      core_judge_from    = NEVER;
      ring_judge_from    = NEVER;
      core_reset_cycle   = NEVER;
      ring_reset_cycle   = NEVER;
      fork
        begin
          repeat (pick(1, 40)) @(negedge clk);
          core_reset(CORE_RESET_MIN);
        end
        begin
          repeat (pick(1, 4)) @(negedge ring_clk);
          ring_reset(RING_RESET_MIN);
        end
      join
    end
    if (test_name != "reset_both") begin
      start_up();
    end

    case (test_name)
      "directed":   run_directed();
      "backtoback": run_backtoback();
      "workload":   run_workload();
      "ring":       run_ring();
      "invalid":    run_invalid();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "reset_xfer": run_reset_xfer();
      "random":     run_random();
      "testmode":   run_testmode();
      default:      finish_run($sformatf("unknown test %s", test_name));
    endcase
    check_macro_totals();
    finish_run("");
  end

endmodule
