--- a/rtl/bvct_qr_table.v
+++ b/rtl/bvct_qr_table.v
@@ -10,8 +10,9 @@
     input  wire [8:0]  read_address,
     output wire [31:0] read_data,
 
-    // Initialization writes of both tables
+    // Initialization writes of both tables, none in a line initialization
     input  wire        init_write,
+    input  wire        init_keep,
     input  wire [8:0]  init_address,
     input  wire [31:0] init_data,
     input  wire        init_start,
@@ -39,8 +40,8 @@
     // Port controls
     wire       read_0    = read_enable & ~active_table & ~init_write;
     wire       read_1    = read_enable & active_table & ~init_write;
-    wire       write_0   = init_write | (ring_write & active_table);
-    wire       write_1   = init_write | (ring_write & ~active_table);
+    wire       write_0   = (init_write & ~init_keep) | (ring_write & active_table);
+    wire       write_1   = (init_write & ~init_keep) | (ring_write & ~active_table);
     wire [8:0] access_0  = init_write ? init_address : (active_table ? ring_address : read_address);
     wire [8:0] access_1  = init_write ? init_address : (active_table ? read_address : ring_address);
     wire [31:0] write_data = init_write ? init_data : ring_data;
--- a/rtl/bvct_registers.v
+++ b/rtl/bvct_registers.v
@@ -31,6 +31,8 @@
     output wire [31:0] table_data,
     output wire        swap_request,
     output wire        reinit_request,
+    output wire        line_request,
+    output wire [3:0]  line_mask,
     output reg         core_ready
 );
 
@@ -54,6 +56,10 @@
     assign swap_request   = write & select_control & access_data[0];
     assign reinit_request = write & select_control & access_data[1];
 
+    // A line initialization: bit 1 clear and a nonzero line mask in bits 5 to 2
+    assign line_request   = write & select_control & ~access_data[1] & (|access_data[5:2]);
+    assign line_mask      = access_data[5:2];
+
     // Signal a running core to the ring side
     // The level falls one edge after the access that starts a REINIT, so the ring
     // side always sees that access acknowledged before it sees the core busy.
--- a/rtl/bvct_sequencer.v
+++ b/rtl/bvct_sequencer.v
@@ -18,6 +18,8 @@
     input  wire [15:0]  r_init,
     input  wire         swap_request,
     input  wire         reinit_request,
+    input  wire         line_request,
+    input  wire [3:0]   line_mask,
     output reg          swap_pending,
     output wire         init_busy,
     output wire         init_ending,
@@ -28,6 +30,7 @@
     output wire [8:0]   table_read_address,
     input  wire [31:0]  table_read_data,
     output wire         table_init,
+    output wire         table_init_keep,
     output wire [8:0]   table_init_address,
     output wire [31:0]  table_init_data,
     output wire         table_init_start,
@@ -94,8 +97,38 @@
     wire bank_free   = ~in_flight | (head_slot == phase);
     wire order_ready = need_drain ? ~in_flight : bank_free;
 
+    // Line initialization state
+    // line_only marks an initialization that a line request started. It writes
+    // neither table and keeps the table select, a pending swap and the
+    // prefetched group. line_skip marks the partitions that it leaves alone.
+    reg       line_only;
+    reg [3:0] line_skip;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            line_only <= 1'b0;
+            line_skip <= 4'd0;
+        end else if (reinit_request) begin
+            line_only <= 1'b0;
+            line_skip <= 4'd0;
+        end else if (line_request) begin
+            line_only <= 1'b1;
+            line_skip <= ~line_mask;
+        end
+    end
+
+    // A line initialization runs from its accepted request to its last write
+    wire line_busy = line_only & init_busy;
+
+    // Its first and write cycles keep the prefetch state
+    wire init_active_next;
+    wire line_keep = line_only & (init_active | init_active_next);
+
+    // A pending swap waits out a line initialization
+    wire swap_waiting = swap_pending & ~line_busy;
+
     // Take a pending swap at once outside a sweep or before a first flag
-    wire swap_due = swap_pending & (~sweep_active | (head_valid & head_first));
+    wire swap_due = swap_waiting & (~sweep_active | (head_valid & head_first));
     wire swap_now = swap_due & ~fetch_busy;
 
     // Issue
@@ -103,7 +136,7 @@
 
     wire issue        = consume & head_update;
     wire group_change = issue & ~cur_hit;
-    wire swap_at_wrap = group_change & swap_pending & (next_group == 7'd127);
+    wire swap_at_wrap = group_change & swap_waiting & (next_group == 7'd127);
 
     // Start a fetch for a missing group, or for group 0 when idle
     wire fetch_free  = ~fetch_busy & ~init_active & ~swap_due;
@@ -125,19 +158,20 @@
     assign init_ending = init_active & (init_address[8:3] == 6'h3f);
 
     // Close the ingress for an initialization
-    assign hold_next = (init_active & ~init_last) | reinit_pending | reinit_request;
+    assign hold_next = (init_active & ~init_last) | reinit_pending | reinit_request | line_request;
 
     // Table port
     assign table_read         = fetch_active | start_now;
     assign table_read_address = fetch_active ? {next_group, fetch_count} : {start_group, 2'b00};
     assign table_init         = init_active;
+    assign table_init_keep    = line_only;
     assign table_init_address = init_address;
     assign table_init_data    = {r_init, q_init};
-    assign table_init_start   = init_start;
+    assign table_init_start   = init_start & ~line_only;
     assign table_swap         = swap_now | swap_at_wrap;
 
     // Initialization sequence
-    wire init_active_next = init_start | (init_active & ~init_last);
+    assign init_active_next = init_start | (init_active & ~init_last);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -151,7 +185,7 @@
             end
             if (init_start) begin
                 reinit_pending <= 1'b0;
-            end else if (reinit_request) begin
+            end else if (reinit_request | line_request) begin
                 reinit_pending <= 1'b1;
             end
         end
@@ -161,7 +195,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             swap_pending <= 1'b0;
-        end else if (init_start | table_swap) begin
+        end else if ((init_start & ~line_only) | table_swap) begin
             swap_pending <= 1'b0;
         end else if (swap_request) begin
             swap_pending <= 1'b1;
@@ -225,7 +259,7 @@
 
     // Current group tag
     wire       cur_clear      = init_start | swap_now;
-    wire       cur_valid_next = ~cur_clear & (group_change | cur_valid);
+    wire       cur_valid_next = line_keep ? cur_valid : (~cur_clear & (group_change | cur_valid));
     wire [6:0] cur_group_next = group_change ? next_group : cur_group;
 
     always @(posedge clk or negedge rst_n) begin
@@ -244,6 +278,8 @@
             next_tagged <= 1'b1;
             next_valid  <= 1'b0;
             next_group  <= 7'd0;
+        end else if (line_keep) begin
+            // A line initialization keeps the prefetched group
         end else if (init_start) begin
             next_tagged <= 1'b1;
             next_valid  <= 1'b0;
@@ -268,7 +304,8 @@
     // Next group words
     // Every table word holds the initial Q and R after an initialization, so the
     // next group is shifted full of them during the initialization instead of
-    // being read, and the first sweep starts without a fetch.
+    // being read, and the first sweep starts without a fetch. A line
+    // initialization writes no table word and keeps them.
     reg [31:0] next_word_0;
     reg [31:0] next_word_1;
     reg [31:0] next_word_2;
@@ -277,7 +314,7 @@
 
     bvct_clock_gate u_gate_next (
         .clk         (clk),
-        .enable      (fill_due | init_active),
+        .enable      ((fill_due | init_active) & ~(line_only & init_active)),
         .test_enable (scan_en),
         .gated_clk   (next_clk)
     );
@@ -323,6 +360,7 @@
             reg        tag_valid;
             reg [6:0]  tag_group;
             reg        init_copy;
+            wire       init_here;
 
             always @(posedge clk or negedge rst_n) begin
                 if (!rst_n) begin
@@ -336,6 +374,9 @@
                 end
             end
 
+            // A line initialization writes only the partitions of its lines
+            assign init_here = init_copy & ~line_skip[v];
+
             wire        tag_hit = tag_valid & (tag_group == head_group);
             wire [31:0] qr      = tag_hit ? cur_words[32*v +: 32] : next_words[32*v +: 32];
 
@@ -352,8 +393,8 @@
                     valid_q <= 1'b0;
                     init_q  <= 1'b0;
                 end else begin
-                    valid_q <= issue | init_copy;
-                    init_q  <= init_copy;
+                    valid_q <= issue | init_here;
+                    init_q  <= init_here;
                 end
             end
 
--- a/rtl/bvct_top.v
+++ b/rtl/bvct_top.v
@@ -71,6 +71,8 @@
     wire [15:0]  r_init;
     wire         swap_request;
     wire         reinit_request;
+    wire         line_request;
+    wire [3:0]   line_mask;
     wire         swap_pending;
     wire         init_busy;
     wire         init_ending;
@@ -79,6 +81,7 @@
     wire [8:0]   table_read_address;
     wire [31:0]  table_read_data;
     wire         table_init;
+    wire         table_init_keep;
     wire [8:0]   table_init_address;
     wire [31:0]  table_init_data;
     wire         table_init_start;
@@ -109,6 +112,8 @@
         .r_init             (r_init),
         .swap_request       (swap_request),
         .reinit_request     (reinit_request),
+        .line_request       (line_request),
+        .line_mask          (line_mask),
         .swap_pending       (swap_pending),
         .init_busy          (init_busy),
         .init_ending        (init_ending),
@@ -117,6 +122,7 @@
         .table_read_address (table_read_address),
         .table_read_data    (table_read_data),
         .table_init         (table_init),
+        .table_init_keep    (table_init_keep),
         .table_init_address (table_init_address),
         .table_init_data    (table_init_data),
         .table_init_start   (table_init_start),
@@ -148,6 +154,7 @@
         .read_address (table_read_address),
         .read_data    (table_read_data),
         .init_write   (table_init),
+        .init_keep    (table_init_keep),
         .init_address (table_init_address),
         .init_data    (table_init_data),
         .init_start   (table_init_start),
@@ -366,6 +373,8 @@
         .table_data           (table_data),
         .swap_request         (swap_request),
         .reinit_request       (reinit_request),
+        .line_request         (line_request),
+        .line_mask            (line_mask),
         .core_ready           (core_ready)
     );
 
