diff -ru a/rtl/feldspar_fti.sv b/rtl/feldspar_fti.sv
--- a/rtl/feldspar_fti.sv
+++ b/rtl/feldspar_fti.sv
@@ -339,41 +339,46 @@
   logic                      lane_start;
   logic                      lane_end;
   logic [LANES*OUT_BITS-1:0] lane_data;
+  logic [LANES-1:0]          lane_saturated;
   logic                      interp_busy;
   logic                      pipe_busy;
+  logic                      group_saturated;
 
   fti_interp u_interp (
-    .clk         (clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .win_valid   (win_valid),
-    .win_start   (win_start),
-    .win_end     (win_end),
-    .win_booth   (win_booth),
-    .coef_active (coef_active),
-    .lane_valid  (lane_valid),
-    .lane_start  (lane_start),
-    .lane_end    (lane_end),
-    .lane_data   (lane_data),
-    .busy        (interp_busy)
+    .clk            (clk),
+    .rst            (rst),
+    .scan_en        (scan_en),
+    .win_valid      (win_valid),
+    .win_start      (win_start),
+    .win_end        (win_end),
+    .win_booth      (win_booth),
+    .coef_active    (coef_active),
+    .lane_valid     (lane_valid),
+    .lane_start     (lane_start),
+    .lane_end       (lane_end),
+    .lane_data      (lane_data),
+    .lane_saturated (lane_saturated),
+    .busy           (interp_busy)
   );
 
   fti_output_stage u_output_stage (
-    .clk           (clk),
-    .port_clear    (port_clear),
-    .rst_next      (rst_next),
-    .scan_en       (scan_en),
-    .lane_valid    (lane_valid),
-    .lane_start    (lane_start),
-    .lane_end      (lane_end),
-    .lane_data     (lane_data),
-    .unroller_busy (unroller_busy),
-    .interp_busy   (interp_busy),
-    .out_valid     (out_valid),
-    .out_start     (out_start),
-    .out_end       (out_end),
-    .out_data      (out_data),
-    .pipe_busy     (pipe_busy)
+    .clk             (clk),
+    .port_clear      (port_clear),
+    .rst_next        (rst_next),
+    .scan_en         (scan_en),
+    .lane_valid      (lane_valid),
+    .lane_start      (lane_start),
+    .lane_end        (lane_end),
+    .lane_data       (lane_data),
+    .lane_saturated  (lane_saturated),
+    .unroller_busy   (unroller_busy),
+    .interp_busy     (interp_busy),
+    .out_valid       (out_valid),
+    .out_start       (out_start),
+    .out_end         (out_end),
+    .out_data        (out_data),
+    .group_saturated (group_saturated),
+    .pipe_busy       (pipe_busy)
   );
 
   // ===========================================================================
@@ -387,17 +392,19 @@
   assign idle = ~writer_busy & ~readout_busy & ~pipe_busy;
 
   fti_snapshot_core u_snapshot_core (
-    .clk            (clk),
-    .rst            (rst),
-    .scan_en        (scan_en),
-    .segment_done   (out_end),
-    .invalid_taken  (invalid_taken),
-    .invalid_errors (invalid_errors),
-    .idle           (idle),
-    .ring_up        (ring_up),
-    .request        (snapshot_request),
-    .ack            (snapshot_ack),
-    .snapshot       (snapshot)
+    .clk             (clk),
+    .rst             (rst),
+    .scan_en         (scan_en),
+    .segment_start   (out_start),
+    .segment_done    (out_end),
+    .group_saturated (group_saturated),
+    .invalid_taken   (invalid_taken),
+    .invalid_errors  (invalid_errors),
+    .idle            (idle),
+    .ring_up         (ring_up),
+    .request         (snapshot_request),
+    .ack             (snapshot_ack),
+    .snapshot        (snapshot)
   );
 
   // ===========================================================================
@@ -471,8 +478,9 @@
   logic                  coef_cmd_write;
   logic [COUNT_BITS-1:0] shadow_segment_count;
   logic [COUNT_BITS-1:0] shadow_error_count;
+  logic [COUNT_BITS-1:0] shadow_saturated_count;
   logic                  shadow_idle;
-  logic [2:0]            flag_set;
+  logic [3:0]            flag_set;
 
   fti_regfile u_regfile (
     .ring_clk        (ring_clk),
@@ -491,6 +499,7 @@
     .coef_cmd_write  (coef_cmd_write),
     .segment_count   (shadow_segment_count),
     .error_count     (shadow_error_count),
+    .saturated_count (shadow_saturated_count),
     .idle            (shadow_idle),
     .flag_set        (flag_set)
   );
@@ -515,16 +524,17 @@
   );
 
   fti_snapshot_ring u_snapshot_ring (
-    .ring_clk      (ring_clk),
-    .ring_rst      (ring_rst),
-    .scan_en       (scan_en),
-    .core_ack      (snapshot_ack),
-    .snapshot      (snapshot),
-    .request       (snapshot_request),
-    .segment_count (shadow_segment_count),
-    .error_count   (shadow_error_count),
-    .idle          (shadow_idle),
-    .flag_set      (flag_set)
+    .ring_clk        (ring_clk),
+    .ring_rst        (ring_rst),
+    .scan_en         (scan_en),
+    .core_ack        (snapshot_ack),
+    .snapshot        (snapshot),
+    .request         (snapshot_request),
+    .segment_count   (shadow_segment_count),
+    .error_count     (shadow_error_count),
+    .saturated_count (shadow_saturated_count),
+    .idle            (shadow_idle),
+    .flag_set        (flag_set)
   );
 
 endmodule
diff -ru a/rtl/fti_interp.sv b/rtl/fti_interp.sv
--- a/rtl/fti_interp.sv
+++ b/rtl/fti_interp.sv
@@ -18,6 +18,7 @@
   output logic                                        lane_start,
   output logic                                        lane_end,
   output logic [fti_pkg::LANES*12-1:0]                lane_data,
+  output logic [fti_pkg::LANES-1:0]                   lane_saturated,
   output logic                                        busy
 );
 
@@ -62,7 +63,8 @@
       .stage_enable ({stage_valid[4:1], win_valid}),
       .booth        (win_booth[12*lane+:12*TAPS]),
       .coef         (coef_active[lane*TAPS*12+:TAPS*12]),
-      .result       (lane_data[12*lane+:12])
+      .result       (lane_data[12*lane+:12]),
+      .clipped      (lane_saturated[lane])
     );
   end
 
diff -ru a/rtl/fti_interp_lane.sv b/rtl/fti_interp_lane.sv
--- a/rtl/fti_interp_lane.sv
+++ b/rtl/fti_interp_lane.sv
@@ -10,7 +10,8 @@
   input  logic [4:0]                    stage_enable,
   input  logic [fti_pkg::TAPS*12-1:0]   booth,
   input  logic [fti_pkg::TAPS*12-1:0]   coef,
-  output logic [11:0]                   result
+  output logic [11:0]                   result,
+  output logic                          clipped
 );
 
   localparam int TAPS = fti_pkg::TAPS;
@@ -325,8 +326,18 @@
     end
   end
 
+  // Decision of the saturation count
+  // The clamp's negative select also takes a truncated -2049 that rounds up
+  // to -2048, which is in range, so the count decides on the rounded value.
+  logic minus_2049;
+  logic rounded_below;
+
+  assign minus_2049    = (&truncated[17:12]) & ~truncated[11] & (&truncated[10:0]);
+  assign rounded_below = below_limit & ~(minus_2049 & round_up);
+
   always_ff @(posedge stage_clk[4]) begin
-    result <= saturated;
+    result  <= saturated;
+    clipped <= positive_overflow | rounded_below;
   end
 
 endmodule
diff -ru a/rtl/fti_output_stage.sv b/rtl/fti_output_stage.sv
--- a/rtl/fti_output_stage.sv
+++ b/rtl/fti_output_stage.sv
@@ -13,6 +13,7 @@
   input  logic                          lane_start,
   input  logic                          lane_end,
   input  logic [fti_pkg::LANES*12-1:0]  lane_data,
+  input  logic [fti_pkg::LANES-1:0]     lane_saturated,
   input  logic                          unroller_busy,
   input  logic                          interp_busy,
 
@@ -20,6 +21,7 @@
   output logic                          out_start,
   output logic                          out_end,
   output logic [fti_pkg::LANES*12-1:0]  out_data,
+  output logic                          group_saturated,
   output logic                          pipe_busy
 );
 
@@ -38,6 +40,7 @@
   logic                start_n;
   logic                end_n;
   logic [LANES*12-1:0] data_n;
+  logic [LANES-1:0]    saturated_q;
   logic                data_clk;
 
   assign group_shown = lane_valid & ~port_clear;
@@ -64,7 +67,8 @@
   );
 
   always_ff @(posedge data_clk) begin
-    data_n <= ~(lane_data & {(LANES*12){group_shown}});
+    data_n      <= ~(lane_data & {(LANES*12){group_shown}});
+    saturated_q <= lane_saturated;
   end
 
   // ---------------------------------------------------------------------------
@@ -75,6 +79,9 @@
   assign out_end   = ~end_n;
   assign out_data  = ~data_n;
 
+  // Saturation decisions of the group on the ports
+  assign group_saturated = (|saturated_q) & out_valid;
+
   assign pipe_busy = unroller_busy | interp_busy | out_valid;
 
 endmodule
diff -ru a/rtl/fti_pkg.sv b/rtl/fti_pkg.sv
--- a/rtl/fti_pkg.sv
+++ b/rtl/fti_pkg.sv
@@ -38,12 +38,16 @@
   // Status snapshot
   // ---------------------------------------------------------------------------
   localparam int COUNT_BITS    = 16;
-  localparam int SNAPSHOT_BITS = 2 * COUNT_BITS + 4;
+  localparam int IDLE_BIT      = 2 * COUNT_BITS + 3;
+  localparam int SAT_COUNT_LSB = 2 * COUNT_BITS + 4;
+  localparam int SAT_FLAG_BIT  = 3 * COUNT_BITS + 4;
+  localparam int SNAPSHOT_BITS = 3 * COUNT_BITS + 5;
 
   // ---------------------------------------------------------------------------
   // Identification
   // ---------------------------------------------------------------------------
   localparam logic [15:0] ID_CODE = 16'h4654;
-  localparam logic [7:0]  VERSION = 8'h01;
+  localparam logic [3:0]  GRADE   = 4'h1;
+  localparam logic [3:0]  VERSION = 4'h3;
 
 endpackage
diff -ru a/rtl/fti_regfile.sv b/rtl/fti_regfile.sv
--- a/rtl/fti_regfile.sv
+++ b/rtl/fti_regfile.sv
@@ -26,8 +26,9 @@
 
   input  logic [COUNT_BITS-1:0] segment_count,
   input  logic [COUNT_BITS-1:0] error_count,
+  input  logic [COUNT_BITS-1:0] saturated_count,
   input  logic                  idle,
-  input  logic [2:0]            flag_set
+  input  logic [3:0]            flag_set
 );
 
   // ---------------------------------------------------------------------------
@@ -38,6 +39,7 @@
   localparam logic [7:0] ADDR_STATUS    = 8'h02;
   localparam logic [7:0] ADDR_SEG_COUNT = 8'h03;
   localparam logic [7:0] ADDR_ERR_COUNT = 8'h04;
+  localparam logic [7:0] ADDR_SAT_COUNT = 8'h05;
   localparam logic [7:0] ADDR_COEF_DATA = 8'h08;
   localparam logic [7:0] ADDR_COEF_CMD  = 8'h10;
 
@@ -66,14 +68,14 @@
   // ---------------------------------------------------------------------------
   // Control and sticky status
   // ---------------------------------------------------------------------------
-  logic [3:0] sticky;
-  logic [3:0] sticky_set;
-  logic [3:0] sticky_clear;
+  logic [4:0] sticky;
+  logic [4:0] sticky_set;
+  logic [4:0] sticky_clear;
   logic       control_load;
   logic       control_clk;
 
-  assign sticky_set   = {refused, flag_set};
-  assign sticky_clear = status_write ? reg_wdata[3:0] : 4'b0000;
+  assign sticky_set   = {flag_set[3], refused, flag_set[2:0]};
+  assign sticky_clear = status_write ? reg_wdata[4:0] : 5'b00000;
   assign control_load = ctrl_write | status_write | (|sticky_set) | ring_rst;
 
   fti_clock_gate u_control_gate (
@@ -86,7 +88,7 @@
   always_ff @(posedge control_clk) begin
     if (ring_rst) begin
       enable <= 1'b0;
-      sticky <= 4'b0000;
+      sticky <= 5'b00000;
     end else begin
       if (ctrl_write) begin
         enable <= reg_wdata[0];
@@ -118,11 +120,12 @@
       reg_rdata = coef_view[32 * data_index +: 32];
     end else begin
       case (reg_addr)
-        ADDR_ID        : reg_rdata = {ID_CODE, VERSION, 8'(TAPS)};
+        ADDR_ID        : reg_rdata = {ID_CODE, GRADE, VERSION, 8'(TAPS)};
         ADDR_CTRL      : reg_rdata = {31'd0, enable};
-        ADDR_STATUS    : reg_rdata = {22'd0, idle, coef_busy, 4'd0, sticky};
+        ADDR_STATUS    : reg_rdata = {22'd0, idle, coef_busy, 3'd0, sticky};
         ADDR_SEG_COUNT : reg_rdata = {16'd0, segment_count};
         ADDR_ERR_COUNT : reg_rdata = {16'd0, error_count};
+        ADDR_SAT_COUNT : reg_rdata = {segment_count, saturated_count};
         ADDR_COEF_CMD  : reg_rdata = {23'd0, coef_read, coef_phase};
         default        : reg_rdata = 32'd0;
       endcase
diff -ru a/rtl/fti_snapshot_core.sv b/rtl/fti_snapshot_core.sv
--- a/rtl/fti_snapshot_core.sv
+++ b/rtl/fti_snapshot_core.sv
@@ -10,7 +10,9 @@
   input  logic                     rst,
   input  logic                     scan_en,
 
+  input  logic                     segment_start,
   input  logic                     segment_done,
+  input  logic                     group_saturated,
   input  logic                     invalid_taken,
   input  logic [2:0]               invalid_errors,
   input  logic                     idle,
@@ -56,28 +58,70 @@
   // ---------------------------------------------------------------------------
   logic [COUNT_BITS-1:0] segment_count;
   logic [COUNT_BITS-1:0] error_count;
+  logic                  error_full;
+  logic                  error_increment;
   logic [2:0]            error_flags;
   logic [2:0]            flag_set;
 
-  assign flag_set = invalid_taken ? invalid_errors : 3'b000;
+  // The error count holds at all ones. Its full flag is set from the count's
+  // registers as the count reaches 0xFFFF, so the hold adds one gate after
+  // the late invalid_taken and none after the carry chain.
+  assign error_increment = invalid_taken & ~error_full;
+  assign flag_set        = invalid_taken ? invalid_errors : 3'b000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       segment_count <= '0;
       error_count   <= '0;
+      error_full    <= 1'b0;
       error_flags   <= 3'b000;
     end else begin
       if (segment_done) begin
         segment_count <= segment_count + COUNT_BITS'(1);
       end
-      if (invalid_taken) begin
+      if (error_increment) begin
         error_count <= error_count + COUNT_BITS'(1);
       end
+      error_full  <= error_full | (error_increment & (error_count == COUNT_BITS'('hFFFE)));
       error_flags <= (capture ? 3'b000 : error_flags) | flag_set;
     end
   end
 
   // ---------------------------------------------------------------------------
+  // Saturation count and flags
+  // ---------------------------------------------------------------------------
+  // The segment flag collects the groups from out_start, and the count and
+  // the core flag take it together with the group at out_end.
+  logic                  segment_saturated;
+  logic                  segment_clipped;
+  logic                  clipped_done;
+  logic [COUNT_BITS-1:0] saturated_count;
+  logic                  saturated_flag;
+
+  assign segment_clipped = segment_saturated | group_saturated;
+  assign clipped_done    = segment_done & segment_clipped;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      segment_saturated <= 1'b0;
+      saturated_count   <= '0;
+      saturated_flag    <= 1'b0;
+    end else begin
+      if (segment_done) begin
+        segment_saturated <= 1'b0;
+      end else if (segment_start) begin
+        segment_saturated <= group_saturated;
+      end else begin
+        segment_saturated <= segment_clipped;
+      end
+      if (clipped_done) begin
+        saturated_count <= saturated_count + COUNT_BITS'(1);
+      end
+      saturated_flag <= (capture ? 1'b0 : saturated_flag) | clipped_done;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Snapshot register
   // ---------------------------------------------------------------------------
   // Loaded only on capture and never reset, because the ring side may still
@@ -92,7 +136,7 @@
   );
 
   always_ff @(posedge snapshot_clk) begin
-    snapshot <= {idle, error_flags, error_count, segment_count};
+    snapshot <= {saturated_flag, saturated_count, idle, error_flags, error_count, segment_count};
   end
 
 endmodule
diff -ru a/rtl/fti_snapshot_ring.sv b/rtl/fti_snapshot_ring.sv
--- a/rtl/fti_snapshot_ring.sv
+++ b/rtl/fti_snapshot_ring.sv
@@ -16,8 +16,9 @@
 
   output logic [COUNT_BITS-1:0]    segment_count,
   output logic [COUNT_BITS-1:0]    error_count,
+  output logic [COUNT_BITS-1:0]    saturated_count,
   output logic                     idle,
-  output logic [2:0]               flag_set
+  output logic [3:0]               flag_set
 );
 
   // ---------------------------------------------------------------------------
@@ -62,16 +63,18 @@
 
   always_ff @(posedge shadow_clk) begin
     if (ring_rst) begin
-      segment_count <= '0;
-      error_count   <= '0;
-      idle          <= 1'b0;
+      segment_count   <= '0;
+      error_count     <= '0;
+      saturated_count <= '0;
+      idle            <= 1'b0;
     end else begin
-      segment_count <= snapshot[COUNT_BITS-1:0];
-      error_count   <= snapshot[COUNT_BITS +: COUNT_BITS];
-      idle          <= snapshot[SNAPSHOT_BITS-1];
+      segment_count   <= snapshot[COUNT_BITS-1:0];
+      error_count     <= snapshot[COUNT_BITS +: COUNT_BITS];
+      saturated_count <= snapshot[SAT_COUNT_LSB +: COUNT_BITS];
+      idle            <= snapshot[IDLE_BIT];
     end
   end
 
-  assign flag_set = copy ? snapshot[2 * COUNT_BITS +: 3] : 3'b000;
+  assign flag_set = copy ? {snapshot[SAT_FLAG_BIT], snapshot[2 * COUNT_BITS +: 3]} : 4'b0000;
 
 endmodule
