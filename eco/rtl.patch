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
