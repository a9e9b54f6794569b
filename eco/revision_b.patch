Revision B: CAN resynchronization jump width

diff -ruN a/rtl/sbd_bit_timing.v b/rtl/sbd_bit_timing.v
--- a/rtl/sbd_bit_timing.v
+++ b/rtl/sbd_bit_timing.v
@@ -11,6 +11,7 @@
     input  wire        spi_ss_high,
     input  wire [19:0] bit_len,
     input  wire [19:0] sample_pt,
+    input  wire [7:0]  sjw,
 
     input  wire [7:0]  filt_0,
     input  wire        level_0,
@@ -211,6 +212,7 @@
         .point_value  (point_value),
         .hard_sync_ok (hard_sync_ok),
         .resync_ok    (resync_ok),
+        .sjw          (sjw),
         .step_count   (step_count),
         .stepped      (stepped),
         .sync_before  (sync_before),
diff -ruN a/rtl/sbd_slot.v b/rtl/sbd_slot.v
--- a/rtl/sbd_slot.v
+++ b/rtl/sbd_slot.v
@@ -51,6 +51,7 @@
     reg  [14:0] lanes_q;
     reg  [19:0] bit_len;
     reg  [19:0] sample_pt;
+    reg  [7:0]  sjw;
 
     wire        config_clk;
     wire        slot_clk;
@@ -99,6 +100,7 @@
             lanes_q <= 15'd0;
             bit_len <= 20'd0;
             sample_pt <= 20'd0;
+            sjw <= 8'd0;
         end else if (config_write) begin
             case (command_addr)
                 8'd0: begin
@@ -125,7 +127,9 @@
                 8'd4: begin
                     sample_pt <= command_data[19:0];
                 end
-                // Address 5 (SJW) is accepted and has no register in revision A
+                8'd5: begin
+                    sjw <= command_data[7:0];
+                end
                 default: begin
                 end
             endcase
@@ -261,6 +265,7 @@
         .spi_ss_high  (spi_ss_high),
         .bit_len      (bit_len),
         .sample_pt    (sample_pt),
+        .sjw          (sjw),
         .filt_0       (filt_0),
         .level_0      (level_0),
         .rise_0       (rise_0),
diff -ruN a/rtl/sbd_sync_step.v b/rtl/sbd_sync_step.v
--- a/rtl/sbd_sync_step.v
+++ b/rtl/sbd_sync_step.v
@@ -17,6 +17,9 @@
     input  wire [2:0]  hard_sync_ok,
     input  wire [2:0]  resync_ok,
 
+    // The jump width in steps of 16 samples
+    input  wire [7:0]  sjw,
+
     output wire [7:0]  step_count,
     output wire        stepped,
     output wire        sync_before,
@@ -24,21 +27,30 @@
 );
 
     wire        sync_after;
+    wire        jump_on;
+    wire [2:0]  resync_on;
+    wire        resync_used;
+    wire        beyond;
+
+    // Make no resynchronization at all with a zero jump width, which leaves
+    // the phase alone anyway. A kept phase could put the next sample point
+    // in this word after the edge, which the counts cannot wrap to.
+    assign jump_on = sjw != 8'd0;
+    assign resync_on = resync_ok & {3{jump_on}};
 
     // Order the first falling edge against the sample point
-    assign sync_before = fall_0 & ~point_late & (hard_sync_ok[0] | resync_ok[0]);
-    assign sync_after = fall_0 & point_late & (point_value ? (hard_sync_ok[2] | resync_ok[2]) : (hard_sync_ok[1] | resync_ok[1]));
+    assign sync_before = fall_0 & ~point_late & (hard_sync_ok[0] | resync_on[0]);
+    assign sync_after = fall_0 & point_late & (point_value ? (hard_sync_ok[2] | resync_on[2]) : (hard_sync_ok[1] | resync_on[1]));
     assign sync = sync_before | sync_after;
 
-    // A shift of whole 16-sample steps below 4096 is applied to the counts by
-    // the step adder, as revision B applies its jump width. Any other shift
-    // is the whole error, which puts the phase at 0 on the edge, so the
-    // counts are set directly.
-    assign stepped = shift_size[19:12] == 8'd0 && shift_size[3:0] == 4'd0;
-
-    // Count the shift in steps of 16 samples. With no edge in the word the
-    // count is not used, and it is held at 0, so that each of its bits comes
-    // from a gate of this module, which revision B replaces.
-    assign step_count = shift_size[11:4] & {8{fall_0}};
+    // Clamp a resynchronization to the jump width, 16 x SJW. The step adder
+    // applies a clamped shift, and any other shift is the whole error, which
+    // puts the phase at 0 on the edge.
+    assign resync_used = fall_0 & (point_late ? (point_value ? resync_on[2] : resync_on[1]) : resync_on[0]);
+    assign beyond = shift_size > {8'd0, sjw, 4'd0};
+    assign stepped = resync_used & beyond;
+
+    // Count the clamped shift in steps of 16 samples
+    assign step_count = sjw;
 
 endmodule
diff -ruN a/tests/unit/loop_stage.v b/tests/unit/loop_stage.v
--- a/tests/unit/loop_stage.v
+++ b/tests/unit/loop_stage.v
@@ -17,6 +17,7 @@
     input  wire [4:0]  spi_bits,
     input  wire [19:0] bit_len,
     input  wire [19:0] sample_pt,
+    input  wire [7:0]  sjw,
 
     output wire        fld_valid,
     output wire [15:0] fld_word,
@@ -73,6 +74,7 @@
         .spi_ss_high  (spi_ss_high),
         .bit_len      (bit_len),
         .sample_pt    (sample_pt),
+        .sjw          (sjw),
         .filt_0       (filt[0]),
         .level_0      (level[0]),
         .rise_0       (rise[0]),
diff -ruN a/tests/unit/tb_loop.v b/tests/unit/tb_loop.v
--- a/tests/unit/tb_loop.v
+++ b/tests/unit/tb_loop.v
@@ -33,6 +33,7 @@
     reg  [4:0]  spi_bits;
     reg  [19:0] bit_len;
     reg  [19:0] sample_pt;
+    reg  [7:0]  sjw;
 
     wire        fld_valid;
     wire [15:0] fld_word;
@@ -60,6 +61,7 @@
         .spi_bits      (spi_bits),
         .bit_len       (bit_len),
         .sample_pt     (sample_pt),
+        .sjw           (sjw),
         .fld_valid     (fld_valid),
         .fld_word      (fld_word),
         .fld_index     (fld_index),
@@ -874,6 +876,7 @@
         integer s;
         integer q;
         integer shift;
+        integer jump;
         integer clock_pos;
         integer select_on_pos;
         integer select_off_pos;
@@ -910,6 +913,13 @@
                             end else if (s == fall_0 && m_state != M_WAIT) begin
                                 q = m_phase;
                                 shift = (q <= sample_pt) ? -q : bit_len - q;
+                                jump = 16 * sjw;
+                                if (shift > jump) begin
+                                    shift = jump;
+                                end
+                                if (shift < -jump) begin
+                                    shift = -jump;
+                                end
                                 m_phase = q + shift;
                                 if (m_phase == bit_len) begin
                                     m_phase = 0;
@@ -1288,6 +1298,7 @@
         played = 0;
         cursor = 0;
         seed = 7;
+        sjw = 8'hFF;
         can_jump = 0;
         can_jump_at = 9;
         rst_n = 1'b0;
@@ -1888,6 +1899,44 @@
         end
         end_case(1'b1);
 
+        // Jump width, one phase jump per frame
+        set_can(64, 40);
+        can_fill(64'h5A_A5_00_FF_12_34_56_78);
+        for (i = 1; i < 4; i = i + 1) begin
+            sjw = (i == 3) ? 8'd0 : i;
+            begin_case("CAN resync clamped to the jump width");
+            $display("  SJW %0d", sjw);
+            line_0 = 1'b1;
+            hold(12 * 64);
+            for (k = 0; k < 6; k = k + 1) begin
+                can_jump = (k == 0) ? 20 : (k == 1) ? -20 : (k == 2) ? 40 : (k == 3) ? -12 : (k == 4) ? 12 : 33;
+                if (sjw == 8'd0) begin
+                    can_jump = can_jump / 4;
+                end
+                can_frame(29'h0A5 + 5 * k, 1'b0, 1'b0, 4'd3, 64, 0, 0);
+                expect_record(END, 6, 1'b0);
+            end
+            can_jump = 0;
+            end_case(1'b1);
+        end
+
+        // Without a jump width the bit after an edge in the same word is
+        // sampled, and the stretched bit is sampled twice and breaks the frame
+        sjw = 8'd0;
+        begin_case("CAN SJW 0, edge 3 samples before a sample point");
+        line_0 = 1'b1;
+        hold(12 * 64);
+        for (k = 0; k < 8; k = k + 1) begin
+            align(k);
+            can_jump = 37;
+            can_frame(29'h2C3 + k, 1'b0, 1'b0, 4'd2, 64, 0, 0);
+            line_0 = 1'b1;
+            hold(12 * 64);
+        end
+        can_jump = 0;
+        end_case(1'b0);
+        sjw = 8'hFF;
+
         $display("unit test: %0d cases, %0d checks, %0d errors", cases, checks, errors);
         if (errors == 0) begin
             $display("PASS");
