diff -ru a/model/fti_model_check.sv b/model/fti_model_check.sv
--- a/model/fti_model_check.sv
+++ b/model/fti_model_check.sv
@@ -56,6 +56,7 @@
     words_t      words;
     taps_t       taps;
     groups_t     groups;
+    lanes_t      lanes;
 
     // -------------------------------------------------------------------------
     // Descriptor decode
@@ -106,6 +107,20 @@
     check("saturate low", as_int(round_saturate(-131136)), -2048);
 
     // -------------------------------------------------------------------------
+    // Saturation decision of one sum
+    // -------------------------------------------------------------------------
+    // 131008/64 = 2047 and 131039/64 rounds down to 2047: within range
+    check("in range high", int'(saturates(131008)), 0);
+    check("rounds to 2047", int'(saturates(131039)), 0);
+    // 131040/64 = 2047.5 rounds to 2048, which the clamp changes
+    check("tie to 2048", int'(saturates(131040)), 1);
+    // -131072/64 = -2048 and the tie -2048.5 rounds to -2048: within range
+    check("in range low", int'(saturates(-131072)), 0);
+    check("tie to -2048", int'(saturates(-131104)), 0);
+    // -131105/64 rounds to -2049
+    check("rounds to -2049", int'(saturates(-131105)), 1);
+
+    // -------------------------------------------------------------------------
     // Unit coefficient at tap CENTER: y[i] = 16 r[i]
     // -------------------------------------------------------------------------
     // L = 16 and x[m] = m - 32, so with P = 5 the record is r[j] = x[(5 + j) mod 64]
@@ -149,6 +164,31 @@
     check("saturate filter low", lane(groups, 32), -2048);
 
     // -------------------------------------------------------------------------
+    // Saturation count of a segment
+    // -------------------------------------------------------------------------
+    // Every sample 127 through the unit tap: y = 2032, no sample saturates
+    lanes = segment_saturations(constant_words(16, 127), 0, single_tap(CENTER, 1024));
+    check("full scale unit count", segment_saturation_count(lanes), 0);
+    // h[CENTER] = 1024 and h[CENTER+1] = 64: y[i] = 16 r[i] + r[i+1]
+    taps  = single_tap(CENTER, 1024) | single_tap(CENTER + 1, 64);
+    words = constant_words(16, 0);
+    words[0][15:0] = {8'd15, 8'd127};
+    // y[0] = 2032 + 15 = 2047 is in range
+    lanes = segment_saturations(words, 0, taps);
+    check("2047 count", segment_saturation_count(lanes), 0);
+    // y[0] = 2032 + 16 = 2048 saturates in lane 0 of group 0 alone
+    words[0][15:8] = 8'd16;
+    lanes = segment_saturations(words, 0, taps);
+    check("2048 lanes of group 0", int'(lanes[0]), 'b0001);
+    check("2048 count", segment_saturation_count(lanes), 1);
+    // r[62] = -128 and r[63] = -1 add y[62] = -2049 in lane 2 of group 15,
+    // and the segment still counts once
+    words[15][31:16] = {8'hff, 8'h80};
+    lanes = segment_saturations(words, 0, taps);
+    check("lanes of group 15", int'(lanes[15]), 'b0100);
+    check("count of two groups", segment_saturation_count(lanes), 1);
+
+    // -------------------------------------------------------------------------
     // Zero-padded ends
     // -------------------------------------------------------------------------
     // h[CENTER-1] = h[CENTER+1] = 1024, every sample 10: interior 2 10240 / 64
diff -ru a/model/fti_model_pkg.sv b/model/fti_model_pkg.sv
--- a/model/fti_model_pkg.sv
+++ b/model/fti_model_pkg.sv
@@ -16,6 +16,7 @@
   typedef logic [47:0]        group_t;
   typedef group_t             groups_t[];
   typedef logic [31:0]        words_t[];
+  typedef logic [3:0]         lanes_t[];
 
   typedef struct {
     int pointer;
@@ -62,8 +63,8 @@
     return int'(value);
   endfunction
 
-  // Drop six bits with round half to even, then clamp to 12 bits.
-  function automatic logic [11:0] round_saturate(int sum);
+  // Drop six bits with round half to even.
+  function automatic int round_even(int sum);
     int quotient;
     int remainder;
     quotient  = sum >>> 6;
@@ -71,6 +72,13 @@
     if (remainder > 32 || (remainder == 32 && quotient[0])) begin
       quotient++;
     end
+    return quotient;
+  endfunction
+
+  // Drop six bits with round half to even, then clamp to 12 bits.
+  function automatic logic [11:0] round_saturate(int sum);
+    int quotient;
+    quotient = round_even(sum);
     if (quotient > 2047) begin
       quotient = 2047;
     end
@@ -80,6 +88,14 @@
     return 12'(quotient);
   endfunction
 
+  // A sample saturates when its rounded value lies outside 12 bits, so that
+  // the clamp changes it.
+  function automatic bit saturates(int sum);
+    int quotient;
+    quotient = round_even(sum);
+    return quotient > 2047 || quotient < -2048;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Segment
   // ---------------------------------------------------------------------------
@@ -124,4 +140,30 @@
     return groups;
   endfunction
 
+  // Saturated lanes of every group: bit l of group g is set when y[4g + l]
+  // saturates.
+  function automatic lanes_t segment_saturations(words_t words, int pointer, taps_t taps);
+    int     sums[];
+    lanes_t lanes;
+
+    exact_sums(words, pointer, taps, sums);
+    lanes = new[words.size()];
+    for (int g = 0; g < words.size(); g++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        lanes[g][lane] = saturates(sums[4*g + lane]);
+      end
+    end
+    return lanes;
+  endfunction
+
+  // SAT_COUNT counts a segment once when any sample of it saturates.
+  function automatic int segment_saturation_count(lanes_t lanes);
+    foreach (lanes[g]) begin
+      if (lanes[g] != 4'b0000) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
 endpackage
diff -ru a/tb/feldspar_fti_tb.sv b/tb/feldspar_fti_tb.sv
--- a/tb/feldspar_fti_tb.sv
+++ b/tb/feldspar_fti_tb.sv
@@ -87,6 +87,13 @@
   int          saturated_high   = 0;
   int          saturated_low    = 0;
 
+  // Saturation count and STATUS.saturated
+  int          segments_clipped = 0;
+  int          pairs_checked    = 0;
+  int          saturated_judged = 0;
+  int          saturated_set    = 0;
+  int          saturated_open   = 0;
+
   function automatic void finish_run(string reason);
     if (finished) begin
       return;
@@ -97,6 +104,8 @@
              saturated_low);
     $display("checked desc_ready after %0d core resets with enable set, and seg_ready in %0d back-to-back cycles",
              releases_checked, bubble_cycles);
+    $display("checked %0d clipped segments, %0d SAT_COUNT reads and STATUS.saturated in %0d reads (%0d set), left open in %0d",
+             segments_clipped, pairs_checked, saturated_judged, saturated_set, saturated_open);
     if (workload_figures) begin
       $display("FIGURE segment_cycles %0d", segment_cycles);
       $display("FIGURE latency_cycles %0d", latency_cycles);
@@ -229,7 +238,11 @@
   int          epoch_stale[$];
   int          epoch_segments[$];
   int          epoch_errors[$];
+  int          epoch_clipped[$];
   int          epoch_floor     = 0;
+  int          epoch_base      = 0;
+  int          clipped_output  = 0;
+  bit          count_wrapped   = 1'b0;
   int          errors_taken    = 0;
   int          shadow_cleared_from  = 0;
   int          shadow_cleared_until = NEVER;
@@ -278,6 +291,7 @@
     epoch_stale.push_back(stale);
     epoch_segments.push_back(segments_output);
     epoch_errors.push_back(errors_taken);
+    epoch_clipped.push_back(clipped_output);
   endfunction
 
   initial begin
@@ -285,6 +299,147 @@
   end
 
   // ===========================================================================
+  // STATUS.saturated
+  // ===========================================================================
+  // Each entry is a run of clipped segment ends, in core cycles, with no
+  // clear or reset noted between them. An entry that is not sure covers
+  // out_end in cycles whose output was not judged.
+  int          clip_first[$];
+  int          clip_last[$];
+  bit          clip_sure[$];
+  int          clip_events[$];
+  int          events_noted      = 0;
+
+  // Sticky bit clears (STATUS writes of bit 4, in the core cycle of their
+  // edge), ring resets as the core cycles of their first and last reset
+  // cycle, and the first cycle of each core reset
+  int          status_clears[$];
+  int          ring_reset_first[$];
+  int          ring_reset_last[$];
+  int          ring_reset_from   = NEVER;
+  int          core_reset_starts[$];
+
+  function automatic void note_clip(int at, bit sure);
+    int last;
+    last = clip_first.size() - 1;
+    if (last >= 0 && clip_sure[last] == sure && clip_events[last] == events_noted) begin
+      clip_last[last] = at;
+    end else begin
+      clip_first.push_back(at);
+      clip_last.push_back(at);
+      clip_sure.push_back(sure);
+      clip_events.push_back(events_noted);
+    end
+  endfunction
+
+  // What STATUS bit 4 reads in the ring cycle that starts at core cycle at:
+  // 1 or 0, or -1 where a clip meets a clear or a reset and the order is free.
+  // A flag set at out_end reaches the sticky bit within one snapshot age. A
+  // core reset clears it in the core, after which only a capture already
+  // acknowledged can still be copied, within three ring cycles. A ring reset
+  // may drop a capture, and one that starts before the flag can be captured
+  // holds the flag in the core until a copy after the release.
+  function automatic int saturated_expected(int at);
+    int margin;
+    int hold;
+    int copy_delay;
+    int low;
+    int high;
+    bit lost;
+    bit cleared;
+    bit set;
+    bit possible;
+
+    margin     = ring_in_core() + 2;
+    hold       = 2 * ring_in_core();
+    copy_delay = 3 * ring_in_core() + 2;
+    possible   = 1'b0;
+    foreach (clip_first[k]) begin
+      if (clip_first[k] > at + margin) begin
+        continue;
+      end
+      low  = clip_first[k];
+      high = clip_last[k] + snapshot_age();
+      lost = !clip_sure[k];
+      foreach (ring_reset_first[r]) begin
+        if (ring_reset_first[r] + hold <= clip_first[k] && clip_last[k] <= ring_reset_last[r]) begin
+          low  = ring_reset_last[r] + margin + 1;
+          high = ring_reset_last[r] + snapshot_age();
+        end else if (ring_reset_first[r] <= high && ring_reset_last[r] >= clip_first[k]) begin
+          lost = 1'b1;
+          if (ring_reset_last[r] + snapshot_age() > high) begin
+            high = ring_reset_last[r] + snapshot_age();
+          end
+        end
+      end
+      foreach (core_reset_starts[r]) begin
+        if (core_reset_starts[r] >= clip_first[k] && core_reset_starts[r] <= high) begin
+          lost = 1'b1;
+          if (core_reset_starts[r] + copy_delay < high) begin
+            high = core_reset_starts[r] + copy_delay;
+          end
+        end
+      end
+      if (high < low) begin
+        continue;
+      end
+
+      // Cleared by a clear that acts after the last possible copy
+      cleared = 1'b0;
+      foreach (status_clears[c]) begin
+        if (status_clears[c] > high + margin && status_clears[c] < at - margin) begin
+          cleared = 1'b1;
+        end
+      end
+      foreach (ring_reset_first[r]) begin
+        if (ring_reset_last[r] > high + margin && ring_reset_first[r] < at - margin) begin
+          cleared = 1'b1;
+        end
+      end
+      if (cleared) begin
+        continue;
+      end
+
+      // Set by a copy that no clear can follow
+      if (!lost && high + margin <= at) begin
+        set = 1'b1;
+        foreach (status_clears[c]) begin
+          if (status_clears[c] >= low - margin && status_clears[c] <= at + margin) begin
+            set = 1'b0;
+          end
+        end
+        foreach (ring_reset_first[r]) begin
+          if (ring_reset_last[r] >= low - margin && ring_reset_first[r] <= at + margin) begin
+            set = 1'b0;
+          end
+        end
+        if (set) begin
+          return 1;
+        end
+      end
+      possible = 1'b1;
+    end
+    return possible ? -1 : 0;
+  endfunction
+
+  // Checks bit 4 of a STATUS value read at core cycle at against the events
+  function automatic void check_saturated_bit(logic [31:0] data, int at);
+    int wanted;
+    wanted = saturated_expected(at);
+    if (wanted < 0) begin
+      saturated_open++;
+      return;
+    end
+    saturated_judged++;
+    if (wanted == 1) begin
+      saturated_set++;
+    end
+    if (data[4] !== 1'(wanted)) begin
+      fail($sformatf("cycle %0d STATUS read %08h, saturated bit expected %0d", at, data, wanted));
+    end
+  endfunction
+
+  // ===========================================================================
   // Core driver
   // ===========================================================================
   always @(posedge clk) begin
@@ -405,9 +560,10 @@
 
   // Expected groups for every coefficient word the prefetch may have read
   function automatic void prepare(segment item);
-    taps_t words[4];
-    int    sums[];
-    int    quotient;
+    taps_t  words[4];
+    int     sums[];
+    int     quotient;
+    lanes_t lanes;
 
     item.candidate_count = history[item.fields.phase].candidates(item.cycle0, words);
     if (item.candidate_count == 0) begin
@@ -418,6 +574,12 @@
     for (int c = 0; c < item.candidate_count; c++) begin
       item.candidates[c] = segment_groups(item.words, item.fields.pointer, words[c]);
       item.alive[c]      = 1'b1;
+      lanes = segment_saturations(item.words, item.fields.pointer, words[c]);
+      item.saturation_count[c] = segment_saturation_count(lanes);
+      item.saturated_groups[c] = '0;
+      foreach (lanes[g]) begin
+        item.saturated_groups[c][g] = lanes[g] != 4'b0000;
+      end
     end
 
     exact_sums(item.words, item.fields.pointer, words[0], sums);
@@ -472,6 +634,42 @@
     end
   endfunction
 
+  // The coefficient word whose groups matched decides whether the segment
+  // counts as clipped.
+  function automatic bit segment_clips(segment item);
+    for (int c = 0; c < item.candidate_count; c++) begin
+      if (item.alive[c]) begin
+        return item.saturation_count[c] != 0;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A segment built to saturate in given groups must do so, or its case is
+  // not met.
+  function automatic void check_shape(segment item);
+    string seen;
+    if (item.shape == "?") begin
+      return;
+    end
+    seen = "";
+    for (int c = 0; c < item.candidate_count; c++) begin
+      if (item.alive[c]) begin
+        for (int g = 0; g < item.fields.length; g++) begin
+          if (item.saturated_groups[c][g]) begin
+            seen = {seen, $sformatf(" %0d", g)};
+          end
+        end
+        break;
+      end
+    end
+    if (item.shape == "*" ? seen == "" : seen != item.shape) begin
+      fail($sformatf("segment %0d (P %0d, phase %0d, L %0d) saturates in groups {%s}, built for {%s}",
+                     item.index, item.fields.pointer, item.fields.phase, item.fields.length, seen,
+                     item.shape));
+    end
+  endfunction
+
   function automatic void check_core_outputs();
     segment item;
     int     group;
@@ -481,13 +679,19 @@
       readout_free    = 0;
       segments_output = 0;
       errors_taken    = 0;
+      clipped_output  = 0;
       log_epoch(NEVER);
+      core_reset_starts.push_back(cycle);
+      events_noted++;
     end
     // The snapshot loop may wait for the core through its reset.
     if (cycle == core_release_cycle && epoch_stale[epoch_stale.size() - 1] == NEVER) begin
       epoch_stale[epoch_stale.size() - 1] = cycle;
     end
     if (!judging) begin
+      if (out_end !== 1'b0) begin
+        note_clip(cycle, 1'b0);
+      end
       return;
     end
 
@@ -533,6 +737,15 @@
         void'(expected.pop_front());
         segments_output++;
         segments_checked++;
+        if (segments_output >= 65536) begin
+          count_wrapped = 1'b1;
+        end
+        check_shape(item);
+        if (segment_clips(item)) begin
+          clipped_output++;
+          segments_clipped++;
+          note_clip(cycle, 1'b1);
+        end
         log_epoch(cycle);
       end
     end else begin
@@ -619,6 +832,8 @@
     end
     if (cycle >= core_judge_from && cycle != core_unjudged && !finished) begin
       check_core_outputs();
+    end else if (out_end !== 1'b0) begin
+      note_clip(cycle, 1'b0);
     end
     track_transfers();
   end
@@ -792,6 +1007,18 @@
   always @(posedge ring_clk) begin
     ring_cycle++;
 
+    // Span of the ring's internal reset, for STATUS.saturated
+    if (ring_cycle == ring_reset_cycle) begin
+      ring_reset_from = cycle;
+      events_noted++;
+    end
+    if (ring_cycle == ring_release_cycle && ring_reset_from != NEVER) begin
+      ring_reset_first.push_back(ring_reset_from);
+      ring_reset_last.push_back(cycle);
+      ring_reset_from = NEVER;
+      events_noted++;
+    end
+
     if (ring_pin_low) begin
       ring_low_count++;
       if (ring_low_count >= ring_low_length) begin
@@ -837,6 +1064,11 @@
       current_id    = ring_queue_id.pop_front();
       frame_cycle[current_id]      = cycle;
       frame_ring_cycle[current_id] = ring_cycle;
+      if (current_frame.write && !current_frame.ack && current_frame.hop == 0 &&
+          current_frame.addr == ADDR_STATUS && current_frame.data[4]) begin
+        status_clears.push_back(cycle + ring_in_core());
+        events_noted++;
+      end
     end else if (ring_garbage) begin
       current_frame = random_frame(random_ring);
     end else begin
@@ -867,6 +1099,17 @@
         fail($sformatf("ring cycle %0d ring_out expected {%s} seen {%s}", ring_cycle,
                        frame_text(wanted), frame_text(seen)));
       end
+
+      // Every read of STATUS and SAT_COUNT from the queue is judged here
+      if (judging && !lost && previous_id >= 0 && previous_frame.valid && !previous_frame.ack &&
+          previous_frame.hop == 0 && !previous_frame.write) begin
+        if (previous_frame.addr == ADDR_STATUS) begin
+          check_saturated_bit(seen.data, frame_cycle[previous_id]);
+        end
+        if (previous_frame.addr == ADDR_SAT_COUNT) begin
+          check_snapshot_read(ADDR_SAT_COUNT, seen.data, frame_cycle[previous_id]);
+        end
+      end
       if (judging) begin
         frames_checked++;
       end
@@ -1217,16 +1460,18 @@
   // from a snapshot of the last 12 ring cycles, and no read may show an
   // older snapshot than an earlier read did. After a ring reset the shadow
   // reads zero until the first snapshot.
+  // SAT_COUNT returns both counts of one snapshot, SEG_COUNT in the upper half.
   function automatic void check_snapshot_read(logic [7:0] addr, logic [31:0] data, int at);
     logic [31:0] mask;
+    logic [31:0] seen;
+    logic [31:0] wanted;
     bit          cleared;
     bit          earlier;
     int          found;
-    int          count;
 
     cleared = at + ring_in_core() >= shadow_cleared_from && at < shadow_cleared_until;
     if (addr == ADDR_STATUS) begin
-      mask = status_mask | 32'hffff_fcf0;
+      mask = status_mask | 32'hffff_fce0;
       if (cleared) begin
         mask[9] = 1'b0;
       end
@@ -1237,20 +1482,40 @@
       return;
     end
 
-    if (data[31:16] !== '0) begin
-      fail($sformatf("cycle %0d register %02h read %08h, upper half set", at, addr, data));
+    if (addr == ADDR_SAT_COUNT) begin
+      seen = data;
+      pairs_checked++;
+      if (!count_wrapped && data[15:0] > data[31:16]) begin
+        fail($sformatf("cycle %0d SAT_COUNT read %08h, more clipped segments than segments", at,
+                       data));
+      end
+    end else begin
+      seen = {16'd0, data[15:0]};
+      if (data[31:16] !== '0) begin
+        fail($sformatf("cycle %0d register %02h read %08h, upper half set", at, addr, data));
+      end
     end
-    if (cleared && data[15:0] === '0) begin
+    if (cleared && seen === '0) begin
       return;
     end
+
+    // Epochs stale long before this read are never searched again
+    while (epoch_base + 1 < epoch_begin.size() &&
+           epoch_stale[epoch_base + 1] <= at - snapshot_age() - 2000) begin
+      epoch_base++;
+    end
     found   = -1;
     earlier = 1'b0;
-    for (int e = 0; e < epoch_begin.size() && epoch_begin[e] <= at + ring_in_core() + 1; e++) begin
+    for (int e = epoch_base; e < epoch_begin.size() && epoch_begin[e] <= at + ring_in_core() + 1; e++) begin
       if (e + 1 < epoch_begin.size() && epoch_stale[e + 1] <= at - snapshot_age()) begin
         continue;
       end
-      count = addr == ADDR_SEG_COUNT ? epoch_segments[e] : epoch_errors[e];
-      if (data[15:0] === 16'(count)) begin
+      case (addr)
+        ADDR_SEG_COUNT: wanted = {16'd0, 16'(epoch_segments[e])};
+        ADDR_SAT_COUNT: wanted = {16'(epoch_segments[e]), 16'(epoch_clipped[e])};
+        default:        wanted = {16'd0, 16'(epoch_errors[e])};
+      endcase
+      if (seen === wanted) begin
         if (e >= epoch_floor) begin
           found = e;
           break;
@@ -1264,8 +1529,8 @@
       fail($sformatf("cycle %0d register %02h read %08h, from a snapshot older than an earlier read",
                      at, addr, data));
     end else begin
-      fail($sformatf("cycle %0d register %02h read %08h, not a count of the last 12 ring cycles (now %0d segments, %0d errors)",
-                     at, addr, data, segments_output, errors_taken));
+      fail($sformatf("cycle %0d register %02h read %08h, not a count of the last 12 ring cycles (now %0d segments, %0d errors, %0d clipped)",
+                     at, addr, data, segments_output, errors_taken, clipped_output));
     end
   endfunction
 
@@ -1275,22 +1540,26 @@
     id = ring_send(1'b0, ADDR_SEG_COUNT, '0);
     ring_wait(id, data);
     check_snapshot_read(ADDR_SEG_COUNT, data, frame_cycle[id]);
+    reg_read(ADDR_SAT_COUNT, data);
   endtask
 
-  // STATUS, SEG_COUNT and ERR_COUNT in consecutive ring cycles, each checked.
-  // status_cycle is the core cycle in which the STATUS value was seen.
+  // STATUS, SEG_COUNT, ERR_COUNT and SAT_COUNT in consecutive ring cycles,
+  // each checked, SAT_COUNT by the ring monitor. status_cycle is the core
+  // cycle in which the STATUS value was seen.
   task automatic read_status_set(output logic [31:0] status, output int status_cycle);
-    logic [7:0]  addresses[3];
+    logic [7:0]  addresses[4];
     logic [31:0] data;
     int          first;
-    addresses = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT};
+    addresses = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT, ADDR_SAT_COUNT};
     first     = next_frame_id;
     foreach (addresses[k]) begin
       void'(ring_send(1'b0, addresses[k], '0));
     end
     foreach (addresses[k]) begin
       ring_wait(first + k, data);
-      check_snapshot_read(addresses[k], data, frame_cycle[first + k]);
+      if (addresses[k] != ADDR_SAT_COUNT) begin
+        check_snapshot_read(addresses[k], data, frame_cycle[first + k]);
+      end
       if (k == 0) begin
         status       = data;
         status_cycle = cycle;
@@ -1312,12 +1581,27 @@
     finish_run("STATUS.busy never cleared");
   endtask
 
-  // Once quiet: counters exact, no errors but the given ones, idle and not busy
-  task automatic check_quiet_status(int errors_seen, logic [2:0] flags, bit refused = 1'b0);
+  // Once quiet: counters exact, no errors but the given ones, idle and not
+  // busy. STATUS bit 4 is checked against saturated where that is 0 or 1, and
+  // by the ring monitor in every read.
+  task automatic check_quiet_status(int errors_seen, logic [2:0] flags, bit refused = 1'b0,
+                                    int saturated = -1);
+    string       names[4];
+    logic [7:0]  addresses[4];
+    logic [31:0] values[4];
+    logic [31:0] masks[4];
+
+    names     = '{"SEG_COUNT", "ERR_COUNT", "STATUS", "SAT_COUNT"};
+    addresses = '{ADDR_SEG_COUNT, ADDR_ERR_COUNT, ADDR_STATUS, ADDR_SAT_COUNT};
+    values    = '{32'(segments_output & 32'h0000_ffff), 32'(errors_seen & 32'h0000_ffff),
+                  {22'd0, 1'b1, 1'b0, 3'd0, saturated == 1, refused, flags},
+                  {16'(segments_output), 16'(clipped_output)}};
+    masks     = '{'1, '1, saturated < 0 ? 32'hffff_ffef : '1, '1};
     repeat (14) @(posedge ring_clk);
-    expect_register("SEG_COUNT", ADDR_SEG_COUNT, 32'(segments_output & 32'h0000_ffff));
-    expect_register("ERR_COUNT", ADDR_ERR_COUNT, 32'(errors_seen & 32'h0000_ffff));
-    expect_register("STATUS", ADDR_STATUS, {22'd0, 1'b1, 1'b0, 4'd0, refused, flags});
+    foreach (addresses[k]) begin
+      expect_register(names[k], addresses[k], values[k], masks[k]);
+    end
+    pairs_checked++;
   endtask
 
   // ===========================================================================
@@ -1529,7 +1813,8 @@
       logic [7:0] addr;
       addr = a < 3 ? 8'h05 + 8'(a) : (a < 6 ? 8'h11 + 8'(8 * a) : 8'hff - 8'(a));
       reg_write(addr, next_random(random_test));
-      expect_register("unmapped", addr, 32'd0);
+      // Nothing has been output yet, so the read-only pair is zero too
+      expect_register(addr == ADDR_SAT_COUNT ? "SAT_COUNT after a write" : "unmapped", addr, 32'd0);
     end
 
     // Frames for other nodes, interleaved with reads
@@ -1901,7 +2186,7 @@
   // captures no snapshot in reset, and every count and status read until the
   // core's release must show the reset values, never the old counts.
   task automatic held_core_trial(int phases[$]);
-    logic [7:0]  addresses[3];
+    logic [7:0]  addresses[4];
     logic [31:0] data;
     int          first;
     int          held_reads;
@@ -1923,7 +2208,7 @@
     status_mask  = 32'h0000_000f;
     status_value = 32'h0000_0000;
 
-    addresses  = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT};
+    addresses  = '{ADDR_STATUS, ADDR_SEG_COUNT, ADDR_ERR_COUNT, ADDR_SAT_COUNT};
     held_reads = 0;
     fork
       core_reset(600);
@@ -2277,6 +2562,499 @@
   endtask
 
   // ===========================================================================
+  // Saturation count
+  // ===========================================================================
+  // Two phases with a unit tap at CENTER and a small tap after it, so that a
+  // few placed samples decide exactly which outputs saturate. STEP_PHASE gives
+  // y[i] = 16 r[i] + r[i+1], and TIE_PHASE gives
+  // 64 y[i] = 1024 r[i] + 31 r[i+1] + r[i+2], which reaches the rounding ties.
+  localparam int STEP_PHASE = 20;
+  localparam int TIE_PHASE  = 21;
+
+  // Segments built from small samples and a few placed ones
+  localparam int CLEAN           = 0;
+  localparam int FIRST_LOW       = 1;
+  localparam int FIRST_HIGH      = 2;
+  localparam int LAST_HIGH       = 3;
+  localparam int LAST_LOW        = 4;
+  localparam int TIE_FIRST       = 5;
+  localparam int TIE_LAST        = 6;
+  localparam int NEAR_2047       = 7;
+  localparam int TIE_MINUS_2048  = 8;
+  localparam int STEP_2047       = 9;
+  localparam int STEP_MINUS_2048 = 10;
+  localparam int PADDED_END      = 11;
+  localparam int SINC_LAST       = 12;
+  localparam int MIDDLE_LOW      = 13;
+  localparam int FIRST_PAIR      = 14;
+
+  function automatic taps_t center_taps(int values[$]);
+    taps_t taps;
+    taps = '0;
+    foreach (values[i]) begin
+      taps[12*(fti_pkg::CENTER + i) +: 12] = 12'(values[i]);
+    end
+    return taps;
+  endfunction
+
+  // Record of one level up to position step and another from there on
+  function automatic segment edge_segment(int pointer, int phase, int length, int step,
+                                          int first_level, int second_level);
+    segment item;
+    int     position;
+    item = make_segment(pointer, phase, length);
+    for (int j = 0; j < 4 * length; j++) begin
+      position = (pointer + j) % (4 * length);
+      item.words[position / 4][8*(position % 4) +: 8] = 8'(j < step ? first_level : second_level);
+    end
+    return item;
+  endfunction
+
+  // Small samples with r[first] onwards placed. The segment's shape names the
+  // groups that the model must saturate in when it leaves.
+  function automatic segment shaped_segment(int shape, int pointer, int length);
+    segment item;
+    int     phase;
+    int     first;
+    int     values[$];
+    string  groups;
+    int     last;
+    int     position;
+
+    phase = STEP_PHASE;
+    first = 0;
+    last  = 4 * length - 1;
+    case (shape)
+      // y[0] = -2049 and 2048
+      FIRST_LOW: begin
+        values = '{-128, -1};
+        groups = " 0";
+      end
+      FIRST_HIGH: begin
+        values = '{127, 16};
+        groups = " 0";
+      end
+      // y[4L-2] = 2159 and y[4L-3] = -2176
+      LAST_HIGH: begin
+        first  = last - 1;
+        values = '{127, 127};
+      end
+      LAST_LOW: begin
+        first  = last - 2;
+        values = '{-128, -128};
+      end
+      // 64 y[1] = 131040, a tie rounding to 2048, and 64 y[4L-3] = -131105
+      TIE_FIRST: begin
+        phase  = TIE_PHASE;
+        first  = 1;
+        values = '{127, 31, 31};
+        groups = " 0";
+      end
+      TIE_LAST: begin
+        phase  = TIE_PHASE;
+        first  = last - 2;
+        values = '{-128, -1, -2};
+      end
+      // 64 y[1] = 131039 rounds to 2047, and the tie -131104 to -2048
+      NEAR_2047: begin
+        phase  = TIE_PHASE;
+        first  = 1;
+        values = '{127, 31, 30};
+        groups = "";
+      end
+      TIE_MINUS_2048: begin
+        phase  = TIE_PHASE;
+        first  = last - 2;
+        values = '{-128, -1, -1};
+        groups = "";
+      end
+      // y[0] = 2047, and y[4L-2] = -2048 exactly
+      STEP_2047: begin
+        values = '{127, 15};
+        groups = "";
+      end
+      STEP_MINUS_2048: begin
+        first  = last - 1;
+        values = '{-128, 0};
+        groups = "";
+      end
+      // r[4L-1] = r[0] = 127: y[4L-1] = 2032, because r[4L] is padding, not x[P]
+      PADDED_END: begin
+        first  = last;
+        values = '{127, 127};
+        groups = "";
+      end
+      // A phase that overshoots, with its edge in the last group
+      SINC_LAST: begin
+        phase  = 128;
+        first  = last - 3;
+        values = '{127, 127, 127, 127};
+      end
+      // y[30] = -2049, in group 7
+      MIDDLE_LOW: begin
+        first  = 30;
+        values = '{-128, -1};
+        groups = $sformatf(" %0d", first / 4);
+      end
+      // y[0] = 2159
+      FIRST_PAIR: begin
+        values = '{127, 127};
+        groups = " 0";
+      end
+      default: begin
+        groups = "";
+      end
+    endcase
+    if (shape == LAST_HIGH || shape == LAST_LOW || shape == TIE_LAST || shape == SINC_LAST) begin
+      groups = $sformatf(" %0d", length - 1);
+    end
+
+    item = make_segment(pointer, phase, length, 1);
+    foreach (values[i]) begin
+      position = (pointer + first + i) % (4 * length);
+      item.words[position / 4][8*(position % 4) +: 8] = 8'(values[i]);
+    end
+    item.shape = groups;
+    return item;
+  endfunction
+
+  // Reads SAT_COUNT in every ring cycle until the traffic has drained, each
+  // judged by the ring monitor. Gives the number of reads, of changes between
+  // reads, and of changes by more than one segment.
+  task automatic watch_pairs(output int reads, output int changes, output int jumps);
+    logic [31:0] data;
+    logic [31:0] last;
+    int          first;
+    reads   = 0;
+    changes = 0;
+    jumps   = 0;
+    last    = '0;
+    while (!source_done() || expected.size() > 0) begin
+      first = next_frame_id;
+      for (int k = 0; k < 8; k++) begin
+        void'(ring_send(1'b0, ADDR_SAT_COUNT, '0));
+      end
+      for (int k = 0; k < 8; k++) begin
+        ring_wait(first + k, data);
+        if (reads > 0 && data !== last) begin
+          changes++;
+          if (data[31:16] - last[31:16] > 16'd1) begin
+            jumps++;
+          end
+        end
+        last = data;
+        reads++;
+      end
+    end
+  endtask
+
+  // The flag's copy against a clear of bit 4. Four frames go out in ring
+  // cycles m to m+3: a SAT_COUNT read A, the clear, a STATUS read S and a
+  // SAT_COUNT read B. A copy at edge m+2 meets the clear, and the set wins, so
+  // S reads 1. A copy up to edge m shows in A and is cleared, one at m+1 is
+  // cleared, and one at m+3 or later is kept.
+  task automatic clear_trial(int delay, int errors_seen, output bit met);
+    logic [31:0] old_pair;
+    logic [31:0] new_pair;
+    logic [31:0] data[4];
+    logic [31:0] status;
+    int          first;
+    bit          copied_early;
+    bit          copied_late;
+
+    reg_write(ADDR_STATUS, 32'h0000_0010);
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 0);
+    old_pair = {16'(segments_output), 16'(clipped_output)};
+    new_pair = {16'(segments_output + 1), 16'(clipped_output + 1)};
+
+    // A random start moves out_end against the free-running snapshot loop
+    repeat (pick(0, 7)) @(posedge ring_clk);
+    send(shaped_segment(LAST_HIGH, pick(0, 63), 16));
+    while (!source_done() || expected.size() > 0) begin
+      @(negedge clk);
+    end
+    repeat (pick(0, ring_in_core() - 1)) @(negedge clk);
+    repeat (delay) @(posedge ring_clk);
+
+    first = next_frame_id;
+    void'(ring_send(1'b0, ADDR_SAT_COUNT, '0));
+    void'(ring_send(1'b1, ADDR_STATUS, 32'h0000_0010));
+    void'(ring_send(1'b0, ADDR_STATUS, '0));
+    void'(ring_send(1'b0, ADDR_SAT_COUNT, '0));
+    foreach (data[k]) begin
+      ring_wait(first + k, data[k]);
+    end
+    if (frame_ring_cycle[first + 3] != frame_ring_cycle[first] + 3) begin
+      finish_run($sformatf("clear trial frames sent in ring cycles %0d to %0d",
+                           frame_ring_cycle[first], frame_ring_cycle[first + 3]));
+    end
+    if ((data[0] !== old_pair && data[0] !== new_pair) ||
+        (data[3] !== old_pair && data[3] !== new_pair)) begin
+      fail($sformatf("clear trial read SAT_COUNT %08h and %08h, expected %08h or %08h", data[0],
+                     data[3], old_pair, new_pair));
+    end
+    copied_early = data[0] === new_pair;
+    copied_late  = data[3] === old_pair;
+    met          = !copied_early && data[2][4] === 1'b1;
+
+    repeat (14) @(posedge ring_clk);
+    reg_read(ADDR_STATUS, status);
+    if (copied_early && (data[2][4] !== 1'b0 || status[4] !== 1'b0)) begin
+      fail($sformatf("STATUS.saturated set ahead of the clear read %0b after it and %0b later",
+                     data[2][4], status[4]));
+    end
+    if (met && (data[3] !== new_pair || status[4] !== 1'b1)) begin
+      fail($sformatf("STATUS.saturated set at the clear read SAT_COUNT %08h and %0b later",
+                     data[3], status[4]));
+    end
+    if (copied_late && (data[2][4] !== 1'b0 || status[4] !== 1'b1)) begin
+      fail($sformatf("STATUS.saturated set behind the clear read %0b at once and %0b later",
+                     data[2][4], status[4]));
+    end
+    if (verbose) begin
+      $display("clear trial at delay %0d: A %08h S %08h B %08h, later %0b", delay, data[0],
+               data[2], data[3], status[4]);
+    end
+  endtask
+
+  task automatic run_saturation();
+    taps_t       sinc[256];
+    int          sinc_phases[$]   = '{128, 96, 160, 64, 32, 200, 0};
+    int          loaded[$]        = '{128, 96, 160, 64, 32, 200, 0, STEP_PHASE, TIE_PHASE};
+    int          first_levels[$]  = '{-128, 127, 0, 0, 127, -128, -100, 100};
+    int          second_levels[$] = '{127, -128, 127, -128, 0, 0, 100, -100};
+    int          shapes[$];
+    int          length;
+    int          errors_seen;
+    int          reads;
+    int          changes;
+    int          jumps;
+    int          met;
+    int          trials;
+    bit          coincided;
+    int          target;
+    int          checked;
+    bit          full_scale;
+    segment      item;
+    logic [31:0] data;
+
+    $readmemh($sformatf("tests/cases/sinc_taps%0d.hex", TAPS), sinc);
+    sinc[STEP_PHASE] = center_taps('{1024, 64});
+    sinc[TIE_PHASE]  = center_taps('{1024, 31, 1});
+    foreach (loaded[i]) begin
+      load_phase(loaded[i], sinc[loaded[i]]);
+    end
+    errors_seen = 0;
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 0);
+
+    // -------------------------------------------------------------------------
+    // Full-scale edges
+    // -------------------------------------------------------------------------
+    // Every phase here but the unit phase 0 overshoots on full-scale edges of
+    // either sign. Swings of 100 stay in range.
+    source_stall = 10;
+    foreach (sinc_phases[i]) begin
+      foreach (first_levels[k]) begin
+        length     = k % 3 == 0 ? 64 : 16;
+        full_scale = first_levels[k] != 100 && second_levels[k] != 100;
+        item       = edge_segment(pick(0, 4 * length - 1), sinc_phases[i], length,
+                                  pick(8, 4 * length - 8), first_levels[k], second_levels[k]);
+        item.shape = full_scale && sinc_phases[i] != 0 ? "*" : "";
+        send(item);
+      end
+    end
+    wait_drain();
+    if (saturated_high == 0 || saturated_low == 0) begin
+      fail($sformatf("edges gave %0d high and %0d low saturations", saturated_high, saturated_low));
+    end
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 1);
+
+    // -------------------------------------------------------------------------
+    // Back-to-back short segments, read as a pair in every ring cycle
+    // -------------------------------------------------------------------------
+    // A capture comes about every six ring cycles, so several 16-word
+    // segments end between two captures.
+    source_stall = 0;
+    shapes       = '{LAST_HIGH, CLEAN, FIRST_HIGH};
+    for (int i = 0; i < 30; i++) begin
+      send(shaped_segment(shapes[i % 3], pick(0, 63), 16));
+    end
+    watch_pairs(reads, changes, jumps);
+    if (changes < 4 || jumps == 0) begin
+      fail($sformatf("%0d SAT_COUNT reads over a burst saw %0d copies, %0d of them more than one segment apart",
+                     reads, changes, jumps));
+    end
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 1);
+
+    // -------------------------------------------------------------------------
+    // Sticky bit cleared alone, beside the error bits
+    // -------------------------------------------------------------------------
+    send(descriptor_segment(encode(0, 0, 0)));
+    wait_drain();
+    errors_seen++;
+    check_quiet_status(errors_seen, 3'b011, 1'b0, 1);
+    reg_write(ADDR_STATUS, 32'h0000_0010);
+    expect_register("STATUS after clearing bit 4", ADDR_STATUS, 32'h0000_0003, 32'h0000_001f);
+    reg_write(ADDR_STATUS, 32'h0000_000f);
+    expect_register("STATUS after clearing bits 3 to 0", ADDR_STATUS, 32'h0000_0000, 32'h0000_001f);
+    send(shaped_segment(MIDDLE_LOW, pick(0, 63), 16));
+    wait_drain();
+    reg_write(ADDR_STATUS, 32'h0000_000f);
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 1);
+
+    // SAT_COUNT ignores writes
+    reg_write(ADDR_SAT_COUNT, next_random(random_test));
+    reg_read(ADDR_SAT_COUNT, data);
+
+    // -------------------------------------------------------------------------
+    // Lone 16-word segments, each followed by a gap
+    // -------------------------------------------------------------------------
+    // A saturated sample only in group 0 or only in group 15, at both signs,
+    // and samples at the range limits that do not saturate, with bit 4
+    // cleared before each. Every P mod 4 moves the samples across the words.
+    shapes = '{FIRST_LOW, FIRST_HIGH, LAST_HIGH, LAST_LOW, TIE_FIRST, TIE_LAST, NEAR_2047,
+               TIE_MINUS_2048, STEP_2047, STEP_MINUS_2048, PADDED_END, SINC_LAST};
+    foreach (shapes[k]) begin
+      item = shaped_segment(shapes[k], 4 * pick(0, 15) + k % 4, 16);
+      reg_write(ADDR_STATUS, 32'h0000_0010);
+      send(item);
+      wait_drain();
+      repeat (pick(20, 300)) @(negedge clk);
+      check_quiet_status(errors_seen, 3'b000, 1'b0, item.shape != "");
+    end
+
+    // -------------------------------------------------------------------------
+    // Set and clear in one ring cycle
+    // -------------------------------------------------------------------------
+    // Trials go on until the copy has met the clear three times.
+    met    = 0;
+    trials = 0;
+    while (met < 3 && trials < 120) begin
+      clear_trial(trials % 8, errors_seen, coincided);
+      met += coincided;
+      trials++;
+    end
+    $display("the flag's copy met the clear of bit 4 in %0d of %0d trials", met, trials);
+    if (met < 3) begin
+      fail($sformatf("the flag's copy met the clear of bit 4 in only %0d of %0d trials", met,
+                     trials));
+    end
+
+    // -------------------------------------------------------------------------
+    // Core reset in mid-segment after a saturated group
+    // -------------------------------------------------------------------------
+    // The flag waits for out_end, so captures after group 0 leave bit 4 clear,
+    // and the reset clears the segment's flag, so a clean segment after it is
+    // not counted. Then a clipped one is.
+    for (int size = 0; size < 3; size++) begin
+      length = size == 0 ? 512 : 16;
+      reg_write(ADDR_STATUS, 32'h0000_0010);
+      send(shaped_segment(size < 2 ? FIRST_PAIR : LAST_HIGH, pick(0, 4 * length - 1), length));
+      if (size < 2) begin
+        while (expected.size() == 0) begin
+          @(negedge clk);
+        end
+        target  = expected[0].start_cycle + (size == 0 ? 300 : pick(2, 13));
+        checked = segments_checked;
+        while (cycle < target) begin
+          @(negedge clk);
+        end
+        if (expected[0].saturated_groups[0] != 512'd1) begin
+          fail("the segment cut by the core reset does not saturate in group 0 alone");
+        end
+        if (size == 0) begin
+          expect_register("STATUS.saturated in mid-segment", ADDR_STATUS, 32'h0, 32'h0000_0010);
+          reg_read(ADDR_SAT_COUNT, data);
+        end
+        core_reset(CORE_RESET_MIN);
+        if (segments_checked != checked) begin
+          fail("the core reset came after the segment's out_end");
+        end
+        errors_seen = 0;
+        send(shaped_segment(CLEAN, pick(0, 63), 16));
+      end
+      wait_drain();
+      check_quiet_status(errors_seen, 3'b000, 1'b0, size == 2);
+    end
+
+    // -------------------------------------------------------------------------
+    // Ring resets
+    // -------------------------------------------------------------------------
+    // Alone while idle: bit 4 and the shadow clear, the core keeps its counts.
+    ring_reset(RING_RESET_MIN);
+    reg_read(ADDR_SAT_COUNT, data);
+    expect_register("STATUS.saturated after a ring reset", ADDR_STATUS, 32'h0, 32'h0000_0010);
+    set_enable(1'b1);
+
+    // A segment ends while the ring is held in reset. The core holds its flag
+    // until the first capture after the release, unless a core reset clears it
+    // first.
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0) begin
+        send(shaped_segment(LAST_HIGH, pick(0, 2047), 512));
+        while (source[source.size() - 1].last_word_cycle == NEVER) begin
+          @(negedge clk);
+        end
+        checked = segments_checked;
+        fork
+          ring_reset(80);
+          if (round == 2) begin
+            while (segments_checked == checked) begin
+              @(negedge clk);
+            end
+            repeat (pick(2, 20)) @(negedge clk);
+            core_reset(CORE_RESET_MIN);
+            errors_seen = 0;
+          end
+        join
+        wait_drain();
+        if (clip_last[clip_last.size() - 1] <
+                ring_reset_first[ring_reset_first.size() - 1] + 2 * ring_in_core() ||
+            clip_last[clip_last.size() - 1] > ring_reset_last[ring_reset_last.size() - 1]) begin
+          fail("the segment did not end inside the ring reset");
+        end
+        set_enable(1'b1);
+      end
+      check_quiet_status(errors_seen, 3'b000, 1'b0, round == 1);
+    end
+
+    // -------------------------------------------------------------------------
+    // Wrap of the count
+    // -------------------------------------------------------------------------
+    // From a core reset, 65,540 segments of 16 words back to back, all clipped
+    // but the first two and the 65,539th. SEG_COUNT wraps two segments ahead
+    // of the saturation count, and the pair ends at 4 and 1. It is read in
+    // every ring cycle across both wraps.
+    core_reset(CORE_RESET_MIN);
+    errors_seen  = 0;
+    source_stall = 0;
+    fork
+      for (int n = 0; n < 65540; n++) begin
+        item = shaped_segment(n < 2 || n == 65538 ? CLEAN : FIRST_PAIR, pick(0, 63), 16);
+        if (n > 4) begin
+          item.shape = "?";
+        end
+        send(item);
+        while (source.size() - word_segment > 4) begin
+          @(negedge clk);
+        end
+      end
+      begin
+        while (segments_output < 65500) begin
+          repeat (200) @(negedge clk);
+        end
+        watch_pairs(reads, changes, jumps);
+        if (changes < 4) begin
+          fail($sformatf("%0d SAT_COUNT reads across the wrap saw %0d copies", reads, changes));
+        end
+      end
+    join
+    wait_drain();
+    check_quiet_status(errors_seen, 3'b000, 1'b0, 1);
+    expect_register("SAT_COUNT after the wrap", ADDR_SAT_COUNT, 32'h0004_0001);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
@@ -2290,6 +3068,7 @@
     case (test_name)
       "workload":   watchdog_ns = 60000.0;
       "reset_xfer": watchdog_ns = 1500000.0;
+      "saturation": watchdog_ns = 2000000.0;
       default:      watchdog_ns = 100000.0;
     endcase
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
@@ -2331,6 +3110,7 @@
       "reset_xfer": run_reset_xfer();
       "random":     run_random();
       "testmode":   run_testmode();
+      "saturation": run_saturation();
       default:      finish_run($sformatf("unknown test %s", test_name));
     endcase
     check_macro_totals();
diff -ru a/tb/fti_tb_pkg.sv b/tb/fti_tb_pkg.sv
--- a/tb/fti_tb_pkg.sv
+++ b/tb/fti_tb_pkg.sv
@@ -22,10 +22,11 @@
   localparam logic [7:0] ADDR_STATUS    = 8'h02;
   localparam logic [7:0] ADDR_SEG_COUNT = 8'h03;
   localparam logic [7:0] ADDR_ERR_COUNT = 8'h04;
+  localparam logic [7:0] ADDR_SAT_COUNT = 8'h05;
   localparam logic [7:0] ADDR_COEF_DATA = 8'h08;
   localparam logic [7:0] ADDR_COEF_CMD  = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h02, 8'(TAPS)};
 
   // ---------------------------------------------------------------------------
   // Ring frame
@@ -104,6 +105,14 @@
     bit          alive[4];
     int          candidate_count;
 
+    // Saturation count of each candidate by the model, and the groups that
+    // hold a saturated sample (group g in bit g)
+    int           saturation_count[4];
+    logic [511:0] saturated_groups[4];
+
+    // Groups the segment was built to saturate in: "?" unchecked, "*" any
+    string       shape;
+
     function new(int index, logic [31:0] descriptor, words_t words);
       this.index            = index;
       this.descriptor       = descriptor;
@@ -116,6 +125,7 @@
       this.cycle0           = NEVER;
       this.start_cycle      = NEVER;
       this.candidate_count  = 0;
+      this.shape            = "?";
     endfunction
   endclass
 
