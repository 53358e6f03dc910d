diff -ru a/model/fti_model_check.sv b/model/fti_model_check.sv
--- a/model/fti_model_check.sv
+++ b/model/fti_model_check.sv
@@ -83,6 +83,18 @@
     check("reserved error", error_bits(fields), 'b001);
 
     // -------------------------------------------------------------------------
+    // Error count
+    // -------------------------------------------------------------------------
+    // Counts up to 65,534 read as taken, and every count from 65,535 on
+    // holds at 0xFFFF
+    check("error count 0", int'(error_count(0)), 0);
+    check("error count 1", int'(error_count(1)), 1);
+    check("error count 65534", int'(error_count(65534)), 'hfffe);
+    check("error count 65535", int'(error_count(65535)), 'hffff);
+    check("error count 65536", int'(error_count(65536)), 'hffff);
+    check("error count 131072", int'(error_count(131072)), 'hffff);
+
+    // -------------------------------------------------------------------------
     // Rounding and saturation of one sum
     // -------------------------------------------------------------------------
     // 32/64 = 0.5 is a tie, 0 is even: 0
diff -ru a/model/fti_model_pkg.sv b/model/fti_model_pkg.sv
--- a/model/fti_model_pkg.sv
+++ b/model/fti_model_pkg.sv
@@ -55,6 +55,16 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Error count
+  // ---------------------------------------------------------------------------
+  localparam int ERROR_COUNT_LIMIT = 65535;
+
+  // ERR_COUNT after a number of invalid descriptors taken since a core reset
+  function automatic logic [15:0] error_count(int taken);
+    return taken >= ERROR_COUNT_LIMIT ? 16'hffff : 16'(taken);
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Arithmetic
   // ---------------------------------------------------------------------------
   function automatic int tap(taps_t taps, int k);
diff -ru a/tb/feldspar_fti_tb.sv b/tb/feldspar_fti_tb.sv
--- a/tb/feldspar_fti_tb.sv
+++ b/tb/feldspar_fti_tb.sv
@@ -1513,7 +1513,7 @@
       case (addr)
         ADDR_SEG_COUNT: wanted = {16'd0, 16'(epoch_segments[e])};
         ADDR_SAT_COUNT: wanted = {16'(epoch_segments[e]), 16'(epoch_clipped[e])};
-        default:        wanted = {16'd0, 16'(epoch_errors[e])};
+        default:        wanted = {16'd0, error_count(epoch_errors[e])};
       endcase
       if (seen === wanted) begin
         if (e >= epoch_floor) begin
@@ -1590,10 +1590,14 @@
     logic [7:0]  addresses[4];
     logic [31:0] values[4];
     logic [31:0] masks[4];
+    logic [15:0] error_value;
 
+    // The count is taken first, because Verilator 5.046 gives zero for a
+    // function call inside the pattern.
+    error_value = error_count(errors_seen);
     names     = '{"SEG_COUNT", "ERR_COUNT", "STATUS", "SAT_COUNT"};
     addresses = '{ADDR_SEG_COUNT, ADDR_ERR_COUNT, ADDR_STATUS, ADDR_SAT_COUNT};
-    values    = '{32'(segments_output & 32'h0000_ffff), 32'(errors_seen & 32'h0000_ffff),
+    values    = '{32'(segments_output & 32'h0000_ffff), {16'd0, error_value},
                   {22'd0, 1'b1, 1'b0, 3'd0, saturated == 1, refused, flags},
                   {16'(segments_output), 16'(clipped_output)}};
     masks     = '{'1, '1, saturated < 0 ? 32'hffff_ffef : '1, '1};
@@ -2204,7 +2208,8 @@
     wait_drain();
     repeat (14) @(posedge ring_clk);
     expect_register("SEG_COUNT before the held core reset", ADDR_SEG_COUNT, 32'(segments_output));
-    expect_register("ERR_COUNT before the held core reset", ADDR_ERR_COUNT, 32'(errors_taken));
+    expect_register("ERR_COUNT before the held core reset", ADDR_ERR_COUNT,
+                    {16'd0, error_count(errors_taken)});
     status_mask  = 32'h0000_000f;
     status_value = 32'h0000_0000;
 
@@ -2277,7 +2282,7 @@
     repeat (14) @(posedge ring_clk);
     reg_write(ADDR_STATUS, 32'h0000_0007);
     expect_register("SEG_COUNT before the core reset", ADDR_SEG_COUNT, 32'(segments));
-    expect_register("ERR_COUNT before the core reset", ADDR_ERR_COUNT, 32'(errors));
+    expect_register("ERR_COUNT before the core reset", ADDR_ERR_COUNT, {16'd0, error_count(errors)});
     status_mask  = 32'h0000_030f;
     status_value = 32'h0000_0200;
 
@@ -3055,9 +3060,206 @@
   endtask
 
   // ===========================================================================
+  // Error count limit
+  // ===========================================================================
+  // Kinds of invalid descriptor. The first three carry one error alone, a
+  // length of 0 carries the length and pointer errors, and the reserved bits
+  // on top of it all three.
+  localparam int LENGTH_ERROR         = 0;
+  localparam int POINTER_ERROR        = 1;
+  localparam int RESERVED_ERROR       = 2;
+  localparam int ZERO_LENGTH          = 3;
+  localparam int ZERO_LENGTH_RESERVED = 4;
+  localparam int LONG_LENGTH          = 5;
+
+  // With few_words set, a descriptor owes at most 16 words, or 513 for a
+  // length above 512.
+  function automatic segment error_segment(int kind, bit few_words);
+    int          length;
+    int          pointer;
+    logic [31:0] reserved;
+    reserved = '0;
+    case (kind)
+      LENGTH_ERROR: begin
+        length  = few_words ? pick(1, 3) : pick(1, 15);
+        pointer = pick(0, 4 * length - 1);
+      end
+      POINTER_ERROR: begin
+        length  = few_words ? 16 : pick(16, 511);
+        pointer = pick(4 * length, 2047);
+      end
+      RESERVED_ERROR: begin
+        length   = few_words ? 16 : pick(16, 512);
+        pointer  = pick(0, 4 * length - 1);
+        reserved = 32'(pick(1, 7)) << 29;
+      end
+      ZERO_LENGTH: begin
+        length  = 0;
+        pointer = pick(0, 2047);
+      end
+      ZERO_LENGTH_RESERVED: begin
+        length   = 0;
+        pointer  = pick(0, 2047);
+        reserved = 32'(pick(1, 7)) << 29;
+      end
+      default: begin
+        length  = few_words ? 513 : pick(513, 1023);
+        pointer = pick(0, 2047);
+      end
+    endcase
+    return descriptor_segment(encode(pointer, pick(0, 255), length) | reserved);
+  endfunction
+
+  // One invalid descriptor and a valid segment behind it, then the count and
+  // the error bits of that descriptor alone, which are cleared
+  task automatic error_step(int kind, int phases[$]);
+    segment item;
+    item = error_segment(kind, 1'b0);
+    send(item);
+    send(make_segment(pick(0, 63), phases[pick(0, 1)], 16));
+    wait_drain();
+    check_quiet_status(errors_taken, {item.fields.reserved_error, item.fields.pointer_error,
+                                      item.fields.length_error});
+    reg_write(ADDR_STATUS, 32'h0000_0007);
+    expect_register("STATUS after clear", ADDR_STATUS, 32'h0, 32'h0000_0007);
+  endtask
+
+  // Reads the status set in every ring cycle until the traffic has drained
+  task automatic watch_drain();
+    logic [31:0] status;
+    int          seen;
+    bit          drained;
+    drained = 1'b0;
+    fork
+      begin
+        wait_drain();
+        drained = 1'b1;
+      end
+      while (!drained) begin
+        read_status_set(status, seen);
+      end
+    join
+  endtask
+
+  task automatic run_error_limit();
+    int          phases[$] = '{44, 188};
+    int          kinds[$];
+    int          kind;
+    int          bulk;
+    int          first;
+    logic [31:0] status;
+    int          seen;
+    bit          drained;
+
+    load_random_phases(phases, 4);
+    source_stall = 0;
+
+    // -------------------------------------------------------------------------
+    // Up to three below the limit
+    // -------------------------------------------------------------------------
+    // Back to back and as fast as the descriptor channel takes them, mostly of
+    // length 0 so that no word is owed. The status set is read now and then.
+    wait_drain();
+    bulk    = ERROR_COUNT_LIMIT - 3 - errors_taken;
+    first   = cycle;
+    drained = 1'b0;
+    fork
+      begin
+        for (int n = 0; n < bulk; n++) begin
+          case (n % 16)
+            0:       kind = POINTER_ERROR;
+            8:       kind = RESERVED_ERROR;
+            4, 12:   kind = LENGTH_ERROR;
+            default: kind = n % 2 == 1 ? ZERO_LENGTH : ZERO_LENGTH_RESERVED;
+          endcase
+          send(error_segment(kind, 1'b1));
+          while (source.size() - desc_next > 4) begin
+            @(negedge clk);
+          end
+        end
+        wait_drain();
+        drained = 1'b1;
+      end
+      while (!drained) begin
+        read_status_set(status, seen);
+        repeat (60) @(posedge ring_clk);
+      end
+    join
+    $display("drove %0d invalid descriptors back to back in %0d cycles", bulk, cycle - first);
+    if (errors_taken != ERROR_COUNT_LIMIT - 3) begin
+      finish_run($sformatf("%0d invalid descriptors taken, not %0d", errors_taken,
+                           ERROR_COUNT_LIMIT - 3));
+    end
+    check_quiet_status(errors_taken, 3'b111);
+    reg_write(ADDR_STATUS, 32'h0000_0007);
+    expect_register("STATUS after clear", ADDR_STATUS, 32'h0, 32'h0000_0007);
+
+    // Valid segments between
+    send(make_segment(pick(0, 63), phases[0], 16));
+    send(make_segment(pick(0, 2047), phases[1], 512));
+    wait_drain();
+    check_quiet_status(errors_taken, 3'b000);
+
+    // -------------------------------------------------------------------------
+    // To the limit and past it
+    // -------------------------------------------------------------------------
+    // 0xFFFD and 0xFFFE below it, 0xFFFF exactly at it, and still 0xFFFF after
+    // one more of every kind, each setting its own error bits
+    kinds = '{LENGTH_ERROR, POINTER_ERROR, RESERVED_ERROR};
+    foreach (kinds[k]) begin
+      error_step(kinds[k], phases);
+    end
+    if (errors_taken != ERROR_COUNT_LIMIT) begin
+      fail($sformatf("%0d invalid descriptors taken at the limit, not %0d", errors_taken,
+                     ERROR_COUNT_LIMIT));
+    end
+    expect_register("ERR_COUNT at the limit", ADDR_ERR_COUNT, 32'h0000_ffff);
+    kinds = '{LENGTH_ERROR, POINTER_ERROR, RESERVED_ERROR, ZERO_LENGTH, ZERO_LENGTH_RESERVED,
+              LONG_LENGTH};
+    foreach (kinds[k]) begin
+      error_step(kinds[k], phases);
+    end
+
+    // Burst of every kind with valid segments among them, read in every ring
+    // cycle
+    for (int n = 0; n < 200; n++) begin
+      send(error_segment(n % 5, 1'b1));
+      if (n % 25 == 24) begin
+        send(make_segment(pick(0, 63), phases[n % 2], 16));
+      end
+    end
+    watch_drain();
+    expect_register("ERR_COUNT past the limit", ADDR_ERR_COUNT, 32'h0000_ffff);
+    check_quiet_status(errors_taken, 3'b111);
+    reg_write(ADDR_STATUS, 32'h0000_0007);
+    expect_register("STATUS after clear", ADDR_STATUS, 32'h0, 32'h0000_0007);
+
+    // Valid segments after
+    send(make_segment(pick(0, 2047), phases[0], 512));
+    send(make_segment(pick(0, 63), phases[1], 16));
+    wait_drain();
+    check_quiet_status(errors_taken, 3'b000);
+
+    // -------------------------------------------------------------------------
+    // Core reset
+    // -------------------------------------------------------------------------
+    // At its minimum length the reset clears the held count, which then counts
+    // from zero again.
+    core_reset(CORE_RESET_MIN);
+    check_quiet_status(0, 3'b000);
+    expect_register("ERR_COUNT after the core reset", ADDR_ERR_COUNT, 32'd0);
+    error_step(POINTER_ERROR, phases);
+    expect_register("ERR_COUNT after one more", ADDR_ERR_COUNT, 32'd1);
+    expect_register("ID", ADDR_ID, ID_VALUE);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
+    string tests[$];
+    int    start;
+
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
@@ -3065,16 +3267,29 @@
     random_core ^= 32'(seed) * 32'h0005_0009;
     random_ring ^= 32'(seed) * 32'h0011_0021;
 
-    case (test_name)
-      "workload":   watchdog_ns = 60000.0;
-      "reset_xfer": watchdog_ns = 1500000.0;
-      "saturation": watchdog_ns = 2000000.0;
-      default:      watchdog_ns = 100000.0;
-    endcase
+    // A run may chain several tests, named in order and separated by commas
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+
+    watchdog_ns = 0.0;
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload":    watchdog_ns += 60000.0;
+        "reset_xfer":  watchdog_ns += 1500000.0;
+        "saturation":  watchdog_ns += 2000000.0;
+        "error_limit": watchdog_ns += 800000.0;
+        default:       watchdog_ns += 100000.0;
+      endcase
+    end
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
 
     // Both resets start asserted, except where the run picks their order
-    if (test_name == "reset_both") begin
+    if (tests[0] == "reset_both") begin
       rst_n              = 1'b1;
       ring_rst_n         = 1'b1;
       core_pin_low       = 1'b0;
@@ -3094,26 +3309,29 @@
         end
       join
     end
-    if (test_name != "reset_both") begin
+    if (tests[0] != "reset_both") begin
       start_up();
     end
 
-    case (test_name)
-      "directed":   run_directed();
-      "backtoback": run_backtoback();
-      "workload":   run_workload();
-      "ring":       run_ring();
-      "invalid":    run_invalid();
-      "reset_core": run_reset_core();
-      "reset_ring": run_reset_ring();
-      "reset_both": run_reset_both();
-      "reset_xfer": run_reset_xfer();
-      "random":     run_random();
-      "testmode":   run_testmode();
-      "saturation": run_saturation();
-      default:      finish_run($sformatf("unknown test %s", test_name));
-    endcase
-    check_macro_totals();
+    foreach (tests[i]) begin
+      case (tests[i])
+        "directed":    run_directed();
+        "backtoback":  run_backtoback();
+        "workload":    run_workload();
+        "ring":        run_ring();
+        "invalid":     run_invalid();
+        "reset_core":  run_reset_core();
+        "reset_ring":  run_reset_ring();
+        "reset_both":  run_reset_both();
+        "reset_xfer":  run_reset_xfer();
+        "random":      run_random();
+        "testmode":    run_testmode();
+        "saturation":  run_saturation();
+        "error_limit": run_error_limit();
+        default:       finish_run($sformatf("unknown test %s", tests[i]));
+      endcase
+      check_macro_totals();
+    end
     finish_run("");
   end
 
diff -ru a/tb/fti_tb_pkg.sv b/tb/fti_tb_pkg.sv
--- a/tb/fti_tb_pkg.sv
+++ b/tb/fti_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDR_COEF_DATA = 8'h08;
   localparam logic [7:0] ADDR_COEF_CMD  = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h02, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4654, 8'h03, 8'(TAPS)};
 
   // ---------------------------------------------------------------------------
   // Ring frame
