--- a/rtl/bvct_egress.v
+++ b/rtl/bvct_egress.v
@@ -17,7 +17,8 @@
 
     output reg          eg_valid,
     output reg  [139:0] eg_data,
-    output reg  [2:0]   saturation_increment
+    output reg  [2:0]   saturation_increment,
+    output reg  [3:0]   clip_event
 );
 
     // Return registers, one next to each partition
@@ -61,6 +62,15 @@
         end
     end
 
+    // Clipped victim lines of the word, one bit a line, in step with the saturation increment
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_event <= 4'd0;
+        end else begin
+            clip_event <= header_valid ? clipped : 4'd0;
+        end
+    end
+
     always @(posedge clk) begin
         eg_data <= {header_last, header_slot, header_tone, returned};
     end
--- a/rtl/bvct_registers.v
+++ b/rtl/bvct_registers.v
@@ -21,6 +21,7 @@
     input  wire        sweep_active,
     input  wire        order_error,
     input  wire [2:0]  saturation_increment,
+    input  wire [3:0]  clip_event,
 
     // Controls
     output reg  [15:0] p_init,
@@ -197,13 +198,32 @@
         end
     end
 
+    // Clip flags, STATUS bits 7 to 4
+    // A flag is set by the clip event of its victim line, at the edge where the
+    // saturation counter counts that event, also when the counter is saturated.
+    // A write to STATUS clears the flags whose bits 7 to 4 it writes with 1; a set
+    // wins over a clear in the same cycle. The flags hold their value through a
+    // feedback path on the ungated clock rather than behind a clock gate, because
+    // the spare cells that carry them in release 2.1 hold no clock gate cell, and
+    // the layout must match this register by register.
+    reg  [3:0] clipped_flags;
+    wire [3:0] clipped_clear = {4{write & select_status}} & access_data[7:4];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clipped_flags <= 4'd0;
+        end else begin
+            clipped_flags <= clip_event | (clipped_flags & ~clipped_clear);
+        end
+    end
+
     // Read data
     reg [15:0] read_value;
 
     always @(*) begin
         read_value = 16'd0;
         if (select_status) begin
-            read_value = {12'd0, sweep_active, init_busy, swap_pending, active_table};
+            read_value = {8'd0, clipped_flags, sweep_active, init_busy, swap_pending, active_table};
         end
         if (select_p_init) begin
             read_value = p_init;
--- a/rtl/bvct_top.v
+++ b/rtl/bvct_top.v
@@ -254,6 +254,7 @@
 
     // Egress
     wire [2:0] saturation_increment;
+    wire [3:0] clip_event;
 
     bvct_egress u_egress (
         .clk                  (clk),
@@ -267,7 +268,8 @@
         .header_last          (header_last),
         .eg_valid             (eg_valid),
         .eg_data              (eg_data),
-        .saturation_increment (saturation_increment)
+        .saturation_increment (saturation_increment),
+        .clip_event           (clip_event)
     );
 
     // Register ring
@@ -365,6 +367,7 @@
         .sweep_active         (sweep_active),
         .order_error          (order_error),
         .saturation_increment (saturation_increment),
+        .clip_event           (clip_event),
         .p_init               (p_init),
         .q_init               (q_init),
         .r_init               (r_init),
