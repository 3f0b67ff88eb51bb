--- a/rtl/bvct_ingress.v
+++ b/rtl/bvct_ingress.v
@@ -14,7 +14,8 @@
     output wire         head_valid,
     output wire [172:0] head_data,
     output wire         head_error,
-    output wire         order_error
+    output wire         order_error,
+    output wire [12:0]  order_position
 );
 
     // Pin registers
@@ -51,6 +52,9 @@
 
     assign order_error = pin_valid & pin_error;
 
+    // Tone, slot and flags of the word that forms order_error
+    assign order_position = pin_data[172:160];
+
     // Remember the successor of the last accepted word
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/bvct_registers.v
+++ b/rtl/bvct_registers.v
@@ -20,6 +20,7 @@
     input  wire        init_ending,
     input  wire        sweep_active,
     input  wire        order_error,
+    input  wire [12:0] order_position,
     input  wire [2:0]  saturation_increment,
     input  wire [3:0]  clip_event,
 
@@ -47,6 +48,7 @@
     wire select_data      = (access_address == 8'h06);
     wire select_errors    = (access_address == 8'h07);
     wire select_saturated = (access_address == 8'h08);
+    wire select_last_error = (access_address == 8'h09);
 
     assign response_refused = init_busy | (access_write & select_data & swap_pending);
 
@@ -172,6 +174,20 @@
         end
     end
 
+    // Position of the last order error
+    // Loaded at every order error, also with the counter saturated or cleared
+    // at the same edge. The register sits on the ungated clock behind a
+    // feedback mux, because the spare cells that build it hold no clock gate.
+    reg [12:0] last_order_error;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_order_error <= 13'd0;
+        end else if (order_error) begin
+            last_order_error <= order_position;
+        end
+    end
+
     // Saturation counter
     reg  [15:0] saturations;
     wire [16:0] saturations_sum   = {1'b0, saturations} + {14'd0, saturation_increment};
@@ -240,6 +256,9 @@
         if (select_saturated) begin
             read_value = saturations;
         end
+        if (select_last_error) begin
+            read_value = {3'd0, last_order_error};
+        end
     end
 
     assign response_data = (access_write | response_refused) ? 16'd0 : read_value;
--- a/rtl/bvct_sequencer.v
+++ b/rtl/bvct_sequencer.v
@@ -74,6 +74,7 @@
 
     // Prefetch state
     reg        cur_valid;
+    reg        cur_old;
     reg [6:0]  cur_group;
     reg        next_tagged;
     reg        next_valid;
@@ -88,7 +89,12 @@
     wire fetch_busy = fetch_active | read_late | fill_due;
 
     // Find the head's Q and R
-    wire cur_hit    = cur_valid & (cur_group == head_group);
+    // A swap taken at the first update of group 127 leaves that group's words
+    // from the old table in the current group (cur_old). The rest of the old
+    // sweep uses them, but no word of the next sweep may: a first flag misses
+    // them, and a first word that does not load the current group drops them.
+    wire old_first  = cur_old & head_first;
+    wire cur_hit    = cur_valid & ~old_first & (cur_group == head_group);
     wire next_match = (next_group == head_group);
     wire next_hit   = next_valid & next_match;
     wire qr_ready   = ~head_update | cur_hit | next_hit;
@@ -255,16 +261,20 @@
     end
 
     // Current group tag
-    wire       cur_clear      = full_start | swap_now;
+    wire       cur_drop       = consume & old_first & ~issue;
+    wire       cur_clear      = full_start | swap_now | cur_drop;
     wire       cur_valid_next = ~cur_clear & (group_change | cur_valid);
+    wire       cur_old_next   = swap_at_wrap | (cur_old & ~group_change & ~cur_clear);
     wire [6:0] cur_group_next = group_change ? next_group : cur_group;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cur_valid <= 1'b0;
+            cur_old   <= 1'b0;
             cur_group <= 7'd0;
         end else begin
             cur_valid <= cur_valid_next;
+            cur_old   <= cur_old_next;
             cur_group <= cur_group_next;
         end
     end
@@ -347,23 +357,26 @@
     wire [127:0] next_words = {next_word_3, next_word_2, next_word_1, next_word_0};
 
     // Broadcast registers, one set per partition
-    // Each set keeps its own copies of the current group tag and of the
-    // initialization flag, so that its selects are decided next to the set and
-    // not spread from the sequencer.
+    // Each set keeps its own copies of the current group tag, of cur_old and
+    // of the initialization flag, so that its selects are decided next to the
+    // set and not spread from the sequencer.
     genvar v;
     generate
         for (v = 0; v < 4; v = v + 1) begin : g_broadcast
             reg        tag_valid;
+            reg        tag_old;
             reg [6:0]  tag_group;
             reg        init_copy;
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
                     tag_valid <= 1'b0;
+                    tag_old   <= 1'b0;
                     tag_group <= 7'd0;
                     init_copy <= 1'b1;
                 end else begin
                     tag_valid <= cur_valid_next;
+                    tag_old   <= cur_old_next;
                     tag_group <= cur_group_next;
                     init_copy <= init_active_next;
                 end
@@ -372,7 +385,7 @@
             // Skip the partitions outside a line initialization's lines
             wire init_here = init_copy & ~line_skip[v];
 
-            wire        tag_hit = tag_valid & (tag_group == head_group);
+            wire        tag_hit = tag_valid & ~(tag_old & head_first) & (tag_group == head_group);
             wire [31:0] qr      = tag_hit ? cur_words[32*v +: 32] : next_words[32*v +: 32];
 
             reg        valid_q;
--- a/rtl/bvct_top.v
+++ b/rtl/bvct_top.v
@@ -49,6 +49,7 @@
     wire [172:0] head_data;
     wire         head_error;
     wire         order_error;
+    wire [12:0]  order_position;
 
     bvct_ingress u_ingress (
         .clk         (clk),
@@ -62,7 +63,8 @@
         .head_valid  (head_valid),
         .head_data   (head_data),
         .head_error  (head_error),
-        .order_error (order_error)
+        .order_error (order_error),
+        .order_position (order_position)
     );
 
     // Sequencer
@@ -366,6 +368,7 @@
         .init_ending          (init_ending),
         .sweep_active         (sweep_active),
         .order_error          (order_error),
+        .order_position       (order_position),
         .saturation_increment (saturation_increment),
         .clip_event           (clip_event),
         .p_init               (p_init),
