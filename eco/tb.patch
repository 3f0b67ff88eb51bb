--- a/tb/bvct_tb.sv
+++ b/tb/bvct_tb.sv
@@ -49,6 +49,7 @@
     logic [7:0] tag;
     bit first;
     bit last;
+    logic [3:0] clipped;
     int seq;
   } expected_t;
 
@@ -70,6 +71,8 @@
     longint time_ps;
     bit lost;
     bit dropped;
+    logic [3:0] clipped_may0;
+    logic [3:0] clipped_may1;
   } ring_record_t;
 
   // Ports
@@ -238,6 +241,20 @@
   longint swap_taken_ps;
   bit model_line_hold;
 
+  // Clip flags: the values that each flag may hold now, after every set, clear and reset
+  // seen so far. A flag may hold both values only where a set met a clear at a distance
+  // that the ports do not fix; the next STATUS read then decides it.
+  logic [3:0] clipped_may0;
+  logic [3:0] clipped_may1;
+  logic [3:0] clipped_due;
+  int clipped_due_epoch;
+  longint clipped_set_times [LINES][$];
+  longint clipped_lost_until [LINES];
+  longint clipped_answers;
+  longint clipped_judged_one;
+  longint clipped_judged_two;
+  longint clipped_decided;
+
   function automatic void model_initialize();
     logic [31:0] table_word;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -279,6 +296,9 @@
     model_table_address = 0;
     model_order_errors = 0;
     model_saturations = 0;
+    clipped_may0 = 4'b1111;
+    clipped_may1 = 4'd0;
+    clipped_due = 4'd0;
     model_initialize();
   endfunction
 
@@ -310,7 +330,7 @@
 
   // Update the model with one accepted word
   function automatic void model_accept(input ingress_t word, output egress_t egress, output bit has_egress,
-                                       output bit order_error, output bit first_waits);
+                                       output bit order_error, output bit first_waits, output logic [3:0] clipped);
     int tone;
     int slot;
     bit first;
@@ -354,6 +374,7 @@
     end
 
     egress = '0;
+    clipped = 4'd0;
     has_egress = slot < SLOTS;
     if (has_egress) begin
       table_select = model_sweep ? model_sweep_table : model_active;
@@ -369,6 +390,7 @@
         model_variance[index] = new_variance;
         if (saturated && model_saturations < 'hFFFF)
           model_saturations++;
+        clipped[line] = saturated;
         egress[32 * line +: 16] = y_real[15:0];
         egress[32 * line + 16 +: 16] = y_imaginary[15:0];
       end
@@ -385,7 +407,7 @@
 
   function automatic logic [31:0] model_read(input logic [7:0] address);
     case (address)
-      STATUS: return {28'd0, model_sweep, 1'b0, model_pending, model_active[0]};
+      STATUS: return {24'd0, clipped_may1, model_sweep, 1'b0, model_pending, model_active[0]};
       P_INIT: return model_p_init;
       Q_INIT: return model_q_init;
       R_INIT: return model_r_init;
@@ -396,6 +418,139 @@
     endcase
   endfunction
 
+  // The ports fix the edge at which a ring access reaches the register file only to lie after
+  // the ring_clk edge that takes the request and before the one that sends its response.
+  localparam longint RING_HALF_PS = 20000;
+
+  // Set the flags of an egress word's clipped lines: the register takes them at the next
+  // rising edge of clk, unless rst_n comes first
+  function automatic void schedule_clipped(input logic [3:0] lines);
+    clipped_due |= lines;
+    clipped_due_epoch = reset_epoch;
+  endfunction
+
+  always @(posedge clk) begin
+    if (clipped_due != 4'd0) begin
+      if (rst_n === 1'b1 && clipped_due_epoch == reset_epoch)
+        for (int line = 0; line < LINES; line++)
+          if (clipped_due[line]) begin
+            clipped_may0[line] = now_ps() <= clipped_lost_until[line];
+            clipped_may1[line] = 1'b1;
+            clipped_set_times[line].push_back(now_ps());
+            // Keep the sets that a request still in flight can meet
+            while (clipped_set_times[line].size() > 0 && clipped_set_times[line][0] < now_ps() - 20000000)
+              void'(clipped_set_times[line].pop_front());
+          end
+      clipped_due = 4'd0;
+    end
+  end
+
+  // Tell whether a line's flag was set at an edge from low to high, both included
+  function automatic bit clipped_set_between(input int line, input longint low, input longint high);
+    for (int i = clipped_set_times[line].size() - 1; i >= 0; i--) begin
+      if (clipped_set_times[line][i] < low)
+        return 1'b0;
+      if (clipped_set_times[line][i] <= high)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // The flags that may be open: both values possible
+  function automatic logic [3:0] clipped_open();
+    return clipped_may0 & clipped_may1;
+  endfunction
+
+  // Clear the flags written with 1, from the answer of an accepted STATUS write. The clear
+  // acts at one edge after the request was taken and before its answer left. A set before
+  // that window was cleared, a set after it stands, and a set inside it may meet the clear
+  // in its own cycle, where the set wins, or come before it: either value may follow, and
+  // the next STATUS read decides which.
+  function automatic void clear_clipped(input logic [3:0] lines, input longint sent_ps, input longint answer_ps);
+    longint low;
+    longint high;
+    low = sent_ps + RING_HALF_PS;
+    high = answer_ps - RING_HALF_PS;
+    for (int line = 0; line < LINES; line++)
+      if (lines[line]) begin
+        if (clipped_set_between(line, high, answer_ps + 1000000)) begin
+          clipped_may0[line] = 1'b0;
+          clipped_may1[line] = 1'b1;
+        end else if (clipped_set_between(line, low + 1, high - 1)) begin
+          clipped_may0[line] = 1'b1;
+          clipped_may1[line] = 1'b1;
+        end else begin
+          clipped_may0[line] = 1'b1;
+          clipped_may1[line] = 1'b0;
+        end
+      end
+  endfunction
+
+  // A STATUS write whose answer a ring reset lost may have cleared its flags or not. A request
+  // that had already crossed can still reach the register file a few clk edges after the reset,
+  // so a set in the next two ring cycles may be cleared as well.
+  function automatic void clear_clipped_lost(input logic [3:0] lines);
+    clipped_may0 |= lines;
+    for (int line = 0; line < LINES; line++)
+      if (lines[line])
+        clipped_lost_until[line] = now_ps() + 2 * 2 * RING_HALF_PS;
+  endfunction
+
+  // Judge every clip flag of every accepted STATUS read. The read sees the flags as they stood
+  // at one edge after the request was taken and before its answer left: a set before that
+  // window is seen, a set after it is not, and a set inside it may be seen or not. The value
+  // read then holds every later read until the next set or clear. A read that crossed a core
+  // reset may also see the flags cleared by it.
+  function automatic void check_clipped(input ring_record_t record, input logic [31:0] data, input bit crossed_reset,
+                                        input longint answer_ps);
+    longint low;
+    longint high;
+    bit may0;
+    bit may1;
+    bit set_inside;
+    string allowed;
+    low = record.time_ps + RING_HALF_PS;
+    high = answer_ps - RING_HALF_PS;
+    for (int line = 0; line < LINES; line++) begin
+      may0 = record.clipped_may0[line];
+      may1 = record.clipped_may1[line];
+      if (clipped_set_between(line, record.time_ps, low)) begin
+        may0 = 1'b0;
+        may1 = 1'b1;
+      end
+      set_inside = clipped_set_between(line, low + 1, high - 1);
+      if (set_inside)
+        may1 = 1'b1;
+      if (crossed_reset)
+        may0 = 1'b1;
+      if (may0 && may1)
+        clipped_judged_two++;
+      else
+        clipped_judged_one++;
+      if (!(data[4 + line] === 1'b0 && may0 || data[4 + line] === 1'b1 && may1)) begin
+        if (may0 && may1)
+          allowed = "0 or 1";
+        else
+          allowed = may1 ? "1" : "0";
+        fail($sformatf("STATUS read %h: the clip flag of victim line %0d (bit %0d) is %b, the ports allow %s",
+                       data, line, 4 + line, data[4 + line], allowed));
+      end
+
+      // Hold later reads to what this one saw, unless a set since the request was taken stands over it
+      if (!crossed_reset && !clipped_set_between(line, low + 1, answer_ps + 1000000) &&
+          clipped_may0[line] && clipped_may1[line] && (data[4 + line] === 1'b0 || data[4 + line] === 1'b1)) begin
+        clipped_may0[line] = data[4 + line] === 1'b0;
+        clipped_may1[line] = data[4 + line] === 1'b1;
+        clipped_decided++;
+      end
+    end
+  endfunction
+
+  // Leave the clip flags out where a STATUS value is compared whole
+  function automatic logic [31:0] judged_bits(input logic [7:0] address);
+    return address == STATUS ? 32'hFFFF_FF0F : 32'hFFFF_FFFF;
+  endfunction
+
   // Ring-side bookkeeping
   ring_item_t ring_queue[$];
   ring_record_t sent [RING_SLOTS];
@@ -518,12 +673,13 @@
     bit order_error;
     bit first_waits;
     bit late_refetch;
+    logic [3:0] clipped;
 
     // A first flag takes a swap still pending, also after a sweep cut short
     late_refetch = (refetch_after_sweep || model_pending) && item.word[171];
     if (late_refetch)
       refetch_after_sweep = 1'b0;
-    model_accept(item.word, egress, has_egress, order_error, first_waits);
+    model_accept(item.word, egress, has_egress, order_error, first_waits, clipped);
     accepted_count++;
     last_accept_edge = edge_number;
 
@@ -552,6 +708,7 @@
       entry.tag = item.tag;
       entry.first = item.word[171];
       entry.last = item.word[172];
+      entry.clipped = clipped;
       entry.seq = sequence_number;
       sequence_number++;
       refetch_next = 1'b0;
@@ -602,6 +759,8 @@
         fail($sformatf("egress word for tone %0d slot %0d: expected %h, got %h",
                        entry.tone, entry.slot, entry.word, eg_data));
       end
+      schedule_clipped(entry.clipped);
+
       // Infer the issue edge, which the egress edge follows by 23 cycles
       issue = core_cycle - 23;
       bound = issue_bound(entry, base);
@@ -895,7 +1054,7 @@
     return EXPECT_EITHER;
   endfunction
 
-  function automatic void apply_write(input frame_t frame);
+  function automatic void apply_write(input frame_t frame, input longint sent_ps, input longint answer_ps);
     logic [31:0] data;
     bit line_request;
     data = frame[31:0];
@@ -936,20 +1095,23 @@
       end
       ORDER_ERRORS: model_order_errors = 0;
       SATURATIONS: model_saturations = 0;
+      STATUS: clear_clipped(data[7:4], sent_ps, answer_ps);
       default: ;
     endcase
   endfunction
 
   function automatic void check_read_data(input ring_record_t record, input logic [31:0] data);
     logic [31:0] want;
+    logic [31:0] judged;
+    judged = judged_bits(record.item.frame[39:32]);
     case (record.item.data_mode)
       DATA_MODEL: begin
         want = model_read(record.item.frame[39:32]);
-        if (data !== want)
+        if ((data & judged) !== (want & judged))
           fail($sformatf("read of register %h returned %h, expected %h", record.item.frame[39:32], data, want));
       end
       DATA_EXPLICIT: begin
-        if ((data & record.item.mask) !== (record.item.expected & record.item.mask))
+        if ((data & record.item.mask & judged) !== (record.item.expected & record.item.mask & judged))
           fail($sformatf("read of register %h returned %h, expected %h under mask %h", record.item.frame[39:32],
                          data, record.item.expected, record.item.mask));
       end
@@ -1057,10 +1219,14 @@
             overrun_count++;
           finish_result(aw.item.id, STATUS_REFUSED, frame[31:0], label);
         end else begin
+          if (aw.item.frame[43:42] == OP_READ && aw.item.frame[39:32] == STATUS) begin
+            clipped_answers++;
+            check_clipped(aw, frame[31:0], aw_crossed_reset, now_ps());
+          end
           if (aw.item.frame[43:42] == OP_READ && !aw_crossed_reset)
             check_read_data(aw, frame[31:0]);
           if (aw.item.frame[43:42] == OP_WRITE && !aw_crossed_reset)
-            apply_write(aw.item.frame);
+            apply_write(aw.item.frame, aw.time_ps, now_ps());
           finish_result(aw.item.id, STATUS_ACCEPTED, frame[31:0], label);
         end
       end else begin
@@ -1124,6 +1290,8 @@
       record.label = label;
       record.time_ps = now_ps();
       record.dropped = ring_rst_n !== 1'b1 || label <= ring_r2;
+      record.clipped_may0 = clipped_may0;
+      record.clipped_may1 = clipped_may1;
       record.lost = 1'b0;
       sent[slot] = record;
       if (trace)
@@ -1150,10 +1318,17 @@
   initial begin : ring_reset_watch
     forever begin
       wait (ring_rst_n === 1'b0);
+      // A STATUS write that the reset cuts off may have crossed and cleared its flags
       for (int i = 0; i < RING_SLOTS; i++)
-        if (sent_valid[i] && sent[i].label >= ring_cycle - 1)
+        if (sent_valid[i] && sent[i].label >= ring_cycle - 1) begin
           sent[i].lost = 1'b1;
+          if (is_request(sent[i].item.frame) && sent[i].item.frame[43:42] == OP_WRITE &&
+              sent[i].item.frame[39:32] == STATUS)
+            clear_clipped_lost(sent[i].item.frame[7:4]);
+        end
       if (aw_valid) begin
+        if (aw.item.frame[43:42] == OP_WRITE && aw.item.frame[39:32] == STATUS)
+          clear_clipped_lost(aw.item.frame[7:4]);
         aw_valid = 1'b0;
         finish_result(aw.item.id, STATUS_LOST, 32'd0, ring_cycle);
       end
@@ -1423,6 +1598,9 @@
       "line_ingress": test_line_ingress();
       "line_workload": test_line_workload();
       "line_reset": test_line_reset();
+      "clip_flags": test_clip_flags();
+      "clip_ceiling": test_clip_ceiling();
+      "clip_timing": test_clip_timing();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1537,6 +1715,10 @@
     refusals_seen = 0;
     swap_request_ps = 0;
     swap_taken_ps = 0;
+    clipped_answers = 0;
+    clipped_judged_one = 0;
+    clipped_judged_two = 0;
+    clipped_decided = 0;
     model_reset();
 
     $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
@@ -1577,6 +1759,11 @@
       fail("egress words missing at the end");
     $display("checked %0d egress words, %0d ring frames, %0d not-accepted answers, in_ready low on %0d edges",
              egress_count, ring_frames_checked, refusals_seen, ready_low_edges);
+    $display("checked the clip flags at %0d STATUS reads: %0d flags judged, %0d against one allowed value and %0d against two, %0d open values decided by a read, %0d flags left unjudged",
+             clipped_answers, clipped_judged_one + clipped_judged_two, clipped_judged_one, clipped_judged_two,
+             clipped_decided, LINES * clipped_answers - clipped_judged_one - clipped_judged_two);
+    if (clipped_judged_one + clipped_judged_two != LINES * clipped_answers)
+      fail($sformatf("%0d clip flags left unjudged", LINES * clipped_answers - clipped_judged_one - clipped_judged_two));
     if (failures > 0)
       $fatal(1, "%0d failures", failures);
     $display("BENCH PASS");
--- a/tb/bvct_tb_cases.svh
+++ b/tb/bvct_tb_cases.svh
@@ -774,7 +774,7 @@
         4'd2: begin
           wait_ingress();
           want = model_read(line[39:32]);
-          if (want !== line[31:0])
+          if ((want & judged_bits(line[39:32])) !== (line[31:0] & judged_bits(line[39:32])))
             fail($sformatf("bench model and tests/cases disagree on register %h: file %h, model %h",
                            line[39:32], line[31:0], want));
           reg_expect(line[39:32], line[31:0]);
@@ -1256,3 +1256,537 @@
     push_sweep(1562 + 7);
     drain();
   endtask
+
+  // Clip flags
+  localparam int CLIP_READ = 0;
+  localparam int CLIP_COUNT = 1;
+  localparam int CLIP_CLEAR = 2;
+  localparam int CLIP_COUNT_WRITE = 3;
+  localparam int CLIP_CLEAR_ODD = 4;
+  localparam int CLIP_BACK = 32;
+  localparam int CLIP_FIRST_DELAY = 16;
+  localparam int CLIP_DELAY_MAX = 64;
+  localparam int CLIP_PASSES = 2;
+  localparam int CLIP_STEPS = 24;
+  localparam longint CLIP_RING_PERIOD_PS = 40000;
+  localparam int CLIP_RING_LOOKS = 4000;
+
+  int clip_position;
+  longint clip_class;
+  bit clip_class_set;
+  longint clip_avoid_class;
+  longint clip_label;
+  longint clip_theta_ps;
+
+  // Times of the last rising edges of both clocks, and the clk period in ps
+  longint clip_core_edge_ps;
+  longint clip_core_period_ps;
+  longint clip_ring_edge_ps;
+
+  always @(posedge clk) begin
+    if (clip_core_edge_ps > 0)
+      clip_core_period_ps = now_ps() - clip_core_edge_ps;
+    clip_core_edge_ps = now_ps();
+  end
+
+  always @(posedge ring_clk)
+    clip_ring_edge_ps = now_ps();
+
+  // Queue one sweep-order word that clips the chosen lines, even lines in the real part and odd ones in the imaginary
+  function automatic void push_clip_word(input logic [3:0] lines);
+    int values [8];
+    for (int line = 0; line < LINES; line++) begin
+      values[2 * line] = (lines[line] && line % 2 == 0) ? COEFFICIENT_MAX : 0;
+      values[2 * line + 1] = (lines[line] && line % 2 == 1) ? COEFFICIENT_MAX : 0;
+    end
+    push_word(pack_ingress(values, clip_position / SLOTS, clip_position % SLOTS, clip_position == 0,
+                           clip_position == SWEEP_WORDS - 1), 0);
+    clip_position = (clip_position + 1) % SWEEP_WORDS;
+  endfunction
+
+  // Make the gain 1 with R at 0, so that a line estimated at the top clips
+  task automatic clip_setup();
+    reg_write(R_INIT, 32'd0);
+    reg_write(CONTROL, 32'h2);
+    wait_running();
+    clip_position = 0;
+  endtask
+
+  // Hold the model to the flags that the case expects, then read STATUS against it
+  task automatic expect_clipped(input logic [3:0] want);
+    if (clipped_open() != 4'd0 || clipped_may1 !== want)
+      fail($sformatf("bench model holds clip flags %b (open %b), the case expects %b",
+                     clipped_may1, clipped_open(), want));
+    reg_check(STATUS);
+  endtask
+
+  // Leave exactly the flags of the chosen lines set
+  task automatic clip_only(input logic [3:0] lines);
+    reg_write(STATUS, 32'h0000_00F0);
+    push_clip_word(lines);
+    drain();
+    expect_clipped(lines);
+  endtask
+
+  // Flags of each line, their clears, and what keeps and clears them
+  task automatic test_clip_flags();
+    int id;
+    int status;
+    logic [31:0] value;
+    cycle_limit = 20000;
+    start_case("clip_reset_value");
+    expect_clipped(4'b0000);
+    clip_setup();
+
+    for (int line = 0; line < LINES; line++) begin
+      start_case($sformatf("clip_line_%0d_alone", line));
+      push_clip_word(4'b0000);
+      push_clip_word(4'b0001 << line);
+      push_clip_word(4'b0000);
+      drain();
+      expect_clipped(4'b0001 << line);
+      reg_check(SATURATIONS);
+      reg_write(STATUS, 32'h0000_00F0);
+      expect_clipped(4'b0000);
+    end
+
+    start_case("clip_lines_with_others");
+    push_clip_word(4'b0101);
+    drain();
+    expect_clipped(4'b0101);
+    push_clip_word(4'b0110);
+    drain();
+    expect_clipped(4'b0111);
+    push_clip_word(4'b1001);
+    push_clip_word(4'b1111);
+    drain();
+    expect_clipped(4'b1111);
+    reg_check(SATURATIONS);
+
+    for (int line = 0; line < LINES; line++) begin
+      start_case($sformatf("clip_clear_of_line_%0d_keeps_the_others", line));
+      clip_only(4'b1111);
+      reg_write(STATUS, 32'h10 << line);
+      expect_clipped(4'b1111 & ~(4'b0001 << line));
+    end
+
+    start_case("clip_clear_of_two_lines");
+    clip_only(4'b1111);
+    reg_write(STATUS, 32'h0000_00A0);
+    expect_clipped(4'b0101);
+
+    start_case("clip_writes_with_bits_7_to_4_clear");
+    clip_only(4'b1011);
+    reg_write(STATUS, 32'h0000_0000);
+    expect_clipped(4'b1011);
+    reg_write(STATUS, 32'h0000_000F);
+    expect_clipped(4'b1011);
+    reg_write(STATUS, 32'hFFFF_FF0F);
+    expect_clipped(4'b1011);
+    reg_write(STATUS, 32'hFFFF_FFFF);
+    expect_clipped(4'b0000);
+
+    start_case("clip_kept_by_reinit");
+    clip_only(4'b0110);
+    reg_write(CONTROL, 32'h2);
+    wait_running();
+    expect_clipped(4'b0110);
+
+    start_case("clip_kept_by_line_initialization");
+    reg_write(CONTROL, line_bits(4'b1111));
+    wait_running();
+    expect_clipped(4'b0110);
+    reg_write(CONTROL, line_bits(4'b0100));
+    wait_running();
+    expect_clipped(4'b0110);
+
+    start_case("clip_kept_by_saturations_write");
+    reg_write(SATURATIONS, 32'h0000_FFFF);
+    reg_expect(SATURATIONS, 32'd0);
+    expect_clipped(4'b0110);
+
+    // A read's data field is not a write
+    start_case("clip_kept_by_reads_with_data");
+    ring_access(OP_READ, STATUS, 32'hFFFF_FFFF, EXPECT_ACCEPT, DATA_MODEL, 32'd0, status, value);
+    if (status != STATUS_ACCEPTED)
+      fail("STATUS read with data not accepted");
+    ring_access(OP_READ, SATURATIONS, 32'hFFFF_FFFF, EXPECT_ACCEPT, DATA_MODEL, 32'd0, status, value);
+    if (status != STATUS_ACCEPTED)
+      fail("SATURATIONS read with data not accepted");
+    expect_clipped(4'b0110);
+
+    start_case("clip_kept_by_clears_refused_during_initializations");
+    reg_write(CONTROL, 32'h2);
+    wait_cycles(200);
+    write_nowait(STATUS, 32'h0000_00F0, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "STATUS clear during a REINIT");
+    wait_running();
+    expect_clipped(4'b0110);
+    reg_write(CONTROL, line_bits(4'b0010));
+    wait_cycles(200);
+    write_nowait(STATUS, 32'h0000_00F0, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "STATUS clear during a line initialization");
+    wait_running();
+    expect_clipped(4'b0110);
+
+    // Write back the flags that a read returned, as software does
+    start_case("clip_set_between_read_and_clear");
+    clip_only(4'b0001);
+    reg_read(STATUS, value);
+    push_clip_word(4'b0100);
+    drain();
+    reg_write(STATUS, value & 32'h0000_00F0);
+    expect_clipped(4'b0100);
+
+    start_case("clip_cleared_by_core_reset");
+    clip_only(4'b1111);
+    core_reset(4);
+    wait_running();
+    expect_clipped(4'b0000);
+  endtask
+
+  // Flags set while SATURATIONS steps over and stays at its ceiling
+  task automatic test_clip_ceiling();
+    cycle_limit = 26000;
+    start_case("clip_ceiling_approach");
+    clip_setup();
+    for (int i = 0; i < 16383; i++)
+      push_clip_word(4'b1111);
+    drain();
+    reg_expect(SATURATIONS, 32'd65532);
+    expect_clipped(4'b1111);
+
+    start_case("clip_below_the_ceiling");
+    clip_only(4'b0011);
+    reg_expect(SATURATIONS, 32'd65534);
+
+    start_case("clip_step_over_the_ceiling");
+    clip_only(4'b1100);
+    reg_expect(SATURATIONS, 32'hFFFF);
+
+    for (int line = 0; line < LINES; line++) begin
+      start_case($sformatf("clip_line_%0d_at_the_ceiling", line));
+      clip_only(4'b0001 << line);
+      reg_expect(SATURATIONS, 32'hFFFF);
+    end
+
+    start_case("clip_every_line_at_the_ceiling");
+    clip_only(4'b1111);
+    reg_expect(SATURATIONS, 32'hFFFF);
+    reg_write(SATURATIONS, 32'd0);
+    reg_expect(SATURATIONS, 32'd0);
+    expect_clipped(4'b1111);
+  endtask
+
+  // Phase classes of a ring_clk edge against clk
+  // A request taken at the ring_clk edge of cycle L reaches the register file a fixed number of clk
+  // edges after the first clk edge that follows, as long as no edge of clk (rising or falling)
+  // coincides with that ring_clk edge or with one of the next CLIP_RING_REACH ring_clk edges, which
+  // the crossing may wait for. The phase theta of the edge after the last rising edge of clk, in ps,
+  // decides it: the points where an edge coincides cut the clk period into arcs, and every ring_clk
+  // edge whose phase lies inside one arc, or exactly on one point, is of one class. Within a class,
+  // the distance from the request's ring_clk edge to the access counts the same clk edges every time.
+  localparam int CLIP_RING_REACH = 4;
+
+  function automatic longint clip_mod(input longint value, input longint modulus);
+    return ((value % modulus) + modulus) % modulus;
+  endfunction
+
+  // The class of a phase: the cut point above it for a phase inside an arc, or -1 - theta on a point
+  function automatic longint clip_class_of(input longint theta, output longint width);
+    longint period;
+    longint cut;
+    longint above;
+    longint below;
+    longint best_above;
+    longint best_below;
+    period = clip_core_period_ps;
+    best_above = period + 1;
+    best_below = period + 1;
+    width = 0;
+    for (int reach = 0; reach <= CLIP_RING_REACH; reach++)
+      for (int half = 0; half < 2; half++) begin
+        cut = clip_mod(-reach * CLIP_RING_PERIOD_PS + half * (period / 2), period);
+        if (cut == theta)
+          return -1 - theta;
+        above = clip_mod(cut - theta, period);
+        below = clip_mod(theta - cut, period);
+        if (above < best_above)
+          best_above = above;
+        if (below < best_below)
+          best_below = below;
+      end
+    width = best_above + best_below;
+    return clip_mod(theta + best_above, period);
+  endfunction
+
+  // Choose the ring cycle of a trial's request: the first free one, far enough ahead for the clip
+  // word, whose ring_clk edge has the pass's class. The first trial of a pass sets the class,
+  // taking an arc at least a sixteenth of the clk period wide and other than the one to avoid.
+  function automatic longint clip_choose_label();
+    longint first;
+    longint edge_ps;
+    longint theta;
+    longint cls;
+    longint width;
+    first = ring_cycle + 2;
+    if (last_accepted_label + 12 > first)
+      first = last_accepted_label + 12;
+    if (ring_r2 + 3 > first)
+      first = ring_r2 + 3;
+    while (clip_ring_edge_ps + (first - ring_cycle) * CLIP_RING_PERIOD_PS <
+           now_ps() + longint'(CLIP_BACK + 3) * clip_core_period_ps)
+      first++;
+    for (longint label = first; label < first + CLIP_RING_LOOKS; label++) begin
+      edge_ps = clip_ring_edge_ps + (label - ring_cycle) * CLIP_RING_PERIOD_PS;
+      theta = clip_mod(edge_ps - clip_core_edge_ps, clip_core_period_ps);
+      cls = clip_class_of(theta, width);
+      if (clip_class_set ? cls == clip_class
+                         : (cls >= 0 && cls != clip_avoid_class && 16 * width >= clip_core_period_ps) ||
+                           label >= first + CLIP_RING_LOOKS / 2) begin
+        if (!clip_class_set) begin
+          clip_class = cls;
+          clip_class_set = 1'b1;
+        end
+        clip_theta_ps = theta;
+        return label;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Send one request after a word that clips, and tell whether the clip came before the request
+  // reached the register file. The word is taken delay - CLIP_BACK clk cycles after the first rising
+  // edge of clk that follows the request's ring_clk edge. flag_edge returns the rising edge of clk,
+  // counted from that same first edge, at which the clip set its flags, as the bench saw it.
+  // Read trials clip all four lines. A clear trial clips lines 0 and 2, or 1 and 3, with all four
+  // flags set, so the other two must be cleared whatever the timing. A SATURATIONS write must leave
+  // the flags set.
+  task automatic clip_trial(input int kind, input int delay, output bit early, output int flag_edge);
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [3:0] lines;
+    int count;
+    longint label;
+    longint edge_ps;
+    longint first_edge_ps;
+    longint accept_ps;
+    longint set_ps;
+    int line;
+    int id;
+    int status;
+
+    // Start every clip word on slot 0 of an empty block
+    while (clip_position % SLOTS != 0)
+      push_clip_word(4'b0000);
+    drain();
+    if (kind == CLIP_READ)
+      reg_write(STATUS, 32'h0000_00F0);
+    wait_ring_idle();
+    count = model_saturations;
+
+    @(negedge ring_clk);
+    label = clip_choose_label();
+    if (label < 0) begin
+      fail($sformatf("no ring_clk edge of phase class %0d within %0d cycles", clip_class, CLIP_RING_LOOKS));
+      early = 1'b0;
+      flag_edge = -1;
+      return;
+    end
+    edge_ps = clip_ring_edge_ps + (label - ring_cycle) * CLIP_RING_PERIOD_PS;
+    first_edge_ps = edge_ps - clip_theta_ps + clip_core_period_ps;
+    accept_ps = first_edge_ps + longint'(delay - CLIP_BACK) * clip_core_period_ps;
+    case (kind)
+      CLIP_READ: ring_send(make_frame(NODE, OP_READ, 2'd0, STATUS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0,
+                           label, id);
+      CLIP_COUNT: ring_send(make_frame(NODE, OP_READ, 2'd0, SATURATIONS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0,
+                            1'b0, label, id);
+      CLIP_CLEAR, CLIP_CLEAR_ODD: ring_send(make_frame(NODE, OP_WRITE, 2'd0, STATUS, 32'h0000_00F0), EXPECT_ACCEPT,
+                                            DATA_ANY, 32'd0, 1'b0, 1'b0, label, id);
+      default: ring_send(make_frame(NODE, OP_WRITE, 2'd0, SATURATIONS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0,
+                         1'b0, label, id);
+    endcase
+
+    // Queue the word at the rising edge of clk before the one that takes it
+    while (now_ps() < accept_ps - clip_core_period_ps)
+      @(posedge clk);
+    if (now_ps() != accept_ps - clip_core_period_ps)
+      fail($sformatf("the clip word missed its edge at %0d ps (now %0d ps)", accept_ps - clip_core_period_ps, now_ps()));
+    case (kind)
+      CLIP_CLEAR: lines = 4'b0101;
+      CLIP_CLEAR_ODD: lines = 4'b1010;
+      default: lines = 4'b1111;
+    endcase
+    push_clip_word(lines);
+    ring_wait(id, status, data);
+    if (status != STATUS_ACCEPTED || last_accepted_label != label)
+      fail($sformatf("request not accepted in ring cycle %0d", label));
+    drain();
+
+    // Find the edge at which the word set the flag of its first clipped line
+    flag_edge = -1;
+    line = kind == CLIP_CLEAR_ODD ? 1 : 0;
+    if (clipped_set_times[line].size() > 0) begin
+      set_ps = clipped_set_times[line][clipped_set_times[line].size() - 1];
+      if (set_ps > accept_ps)
+        flag_edge = int'((set_ps - first_edge_ps) / clip_core_period_ps);
+    end
+    if (flag_edge < 0)
+      fail("the bench saw no flag set by the clip word");
+
+    case (kind)
+      CLIP_READ: value = data;
+      CLIP_COUNT: begin
+        if (data != count && data != count + 4)
+          fail($sformatf("SATURATIONS read %0d, expected %0d or %0d", data, count, count + 4));
+        value = data == count + 4 ? 32'hF0 : 32'h0;
+      end
+      CLIP_CLEAR: begin
+        reg_read(STATUS, value);
+        if (value[5] !== 1'b0 || value[7] !== 1'b0)
+          fail($sformatf("a clear near a clip of lines 0 and 2 left the flags of lines 1 and 3 at %b%b",
+                         value[7], value[5]));
+        value = ~{24'd0, {2{value[6], value[4]}}, 4'd0};
+      end
+      CLIP_CLEAR_ODD: begin
+        reg_read(STATUS, value);
+        if (value[4] !== 1'b0 || value[6] !== 1'b0)
+          fail($sformatf("a clear near a clip of lines 1 and 3 left the flags of lines 0 and 2 at %b%b",
+                         value[6], value[4]));
+        value = ~{24'd0, {2{value[7], value[5]}}, 4'd0};
+      end
+      default: begin
+        reg_read(STATUS, value);
+        if (value[7:4] !== 4'b1111)
+          fail($sformatf("a SATURATIONS write near a clip left the clip flags at %b", value[7:4]));
+
+        // Clear the counter again, since the write and the clip's count meet at an edge the bench cannot see
+        reg_write(SATURATIONS, 32'd0);
+      end
+    endcase
+    if (value[7:4] != 4'b0000 && value[7:4] != 4'b1111)
+      fail($sformatf("the lines clipped in one word disagree: %b", value[7:4]));
+    early = value[4];
+    if (trace)
+      $display("trace: clip kind %0d delay %0d ring cycle %0d phase %0d ps class %0d flag edge %0d early %0d", kind,
+               delay, label, clip_theta_ps, clip_class, flag_edge, early);
+  endtask
+
+  function automatic string clip_side(input bit early);
+    return early ? "before" : "after";
+  endfunction
+
+  // A set and a clear in one cycle, and the counter's edge, against reads in one phase class
+  // The bench cannot see the edge at which a ring access reaches the register file. Within one
+  // phase class of the request's ring_clk edge, a clip word taken a given number of clk cycles after
+  // that edge meets the access at the same edge in every trial, so a STATUS read, a SATURATIONS read
+  // and a clear must all find the clip on the same side of the access. Each delay is read before
+  // and after the other two and judged only when both reads agree.
+  // Each pass searches for the access: it steps the clip one clk cycle later while the clip comes
+  // before the access and one earlier while it comes after, until three judged delays in a row
+  // show delay d on one side, d + 1 (or d - 1) on the other and d again on its first side. The
+  // later of the two delays then puts the clip at the edge of the access, where the clear must
+  // leave the flag set. The second pass takes another phase class where one exists. The search
+  // does not depend on the clk period or on the phase of ring_clk, and the test fails if a pass does
+  // not close within CLIP_STEPS delays or leaves delays 0 to CLIP_DELAY_MAX.
+  task automatic test_clip_timing();
+    bit read_early;
+    bit count_early;
+    bit clear_early;
+    bit read_again_early;
+    int judged;
+    int unjudged;
+    int crossings;
+    int delay;
+    int steps;
+    int seen;
+    int seen_delay [3];
+    bit seen_early [3];
+    int steps_allowed;
+    bit write_early;
+    bit clear_odd_early;
+    int clear_odd_edge;
+    int read_edge;
+    int count_edge;
+    int clear_edge;
+    int write_edge;
+    int read_again_edge;
+    cycle_limit = 60000;
+    // +clip_steps=N cuts each pass short, to see the test fail when a pass does not close
+    steps_allowed = CLIP_STEPS;
+    void'($value$plusargs("clip_steps=%d", steps_allowed));
+    start_case("clip_timing_setup");
+    clip_setup();
+    clip_avoid_class = -1;
+    judged = 0;
+    unjudged = 0;
+    crossings = 0;
+    for (int pass = 0; pass < CLIP_PASSES; pass++) begin
+      if (pass == 0)
+        delay = CLIP_FIRST_DELAY;
+      clip_class_set = 1'b0;
+      seen = 0;
+      steps = 0;
+      forever begin
+        if (steps == steps_allowed) begin
+          fail($sformatf("pass %0d found no edge where the clip meets the access within %0d delays", pass, steps_allowed));
+          break;
+        end
+        steps++;
+        start_case($sformatf("clip_timing_pass_%0d_step_%0d_delay_%0d", pass, steps, delay));
+        clip_trial(CLIP_READ, delay, read_early, read_edge);
+        clip_trial(CLIP_COUNT, delay, count_early, count_edge);
+        clip_trial(CLIP_CLEAR, delay, clear_early, clear_edge);
+        clip_trial(CLIP_COUNT_WRITE, delay, write_early, write_edge);
+        clip_trial(CLIP_CLEAR_ODD, delay, clear_odd_early, clear_odd_edge);
+        clip_trial(CLIP_READ, delay, read_again_early, read_again_edge);
+        $display("clip %s the STATUS read, %s the SATURATIONS read, %s the clears, %s the second read, flags at edge %0d (phase class %0d, last phase %0d ps of %0d)",
+                 clip_side(read_early), clip_side(count_early), clear_early == clear_odd_early ? clip_side(clear_early) : "on both sides of",
+                 clip_side(read_again_early), read_edge, clip_class, clip_theta_ps, clip_core_period_ps);
+
+        // Judge a delay only where every trial set its flags at the same edge and both reads agree
+        if (count_edge != read_edge || clear_edge != read_edge || write_edge != read_edge ||
+            clear_odd_edge != read_edge || read_again_edge != read_edge || read_early != read_again_early) begin
+          unjudged++;
+          continue;
+        end
+        judged++;
+        if (count_early != read_early)
+          fail($sformatf("SATURATIONS took the clip %s the access, the flag %s it",
+                         clip_side(count_early), clip_side(read_early)));
+        if ((clear_early || clear_odd_early) && !read_early)
+          fail("a clear in the cycle of a set removed the flag");
+        else if (clear_early != read_early || clear_odd_early != read_early)
+          fail("a clear left a flag that was set before it");
+
+        // Keep the last three judged delays and close the pass on d, d + 1 or d - 1, d
+        seen_delay[0] = seen_delay[1];
+        seen_early[0] = seen_early[1];
+        seen_delay[1] = seen_delay[2];
+        seen_early[1] = seen_early[2];
+        seen_delay[2] = read_edge;
+        seen_early[2] = read_early;
+        if (seen < 3)
+          seen++;
+        if (seen == 3 && seen_delay[0] == seen_delay[2] && seen_early[0] == seen_early[2] &&
+            seen_early[1] != seen_early[0] && seen_delay[1] == seen_delay[0] + (seen_early[0] ? 1 : -1)) begin
+          crossings++;
+          $display("pass %0d: the clip met the access at its edge at flag edge %0d, and came before it at flag edge %0d (phase class %0d)",
+                   pass, seen_early[0] ? seen_delay[1] : seen_delay[0], seen_early[0] ? seen_delay[0] : seen_delay[1],
+                   clip_class);
+          clip_avoid_class = clip_class;
+          break;
+        end
+        delay += read_early ? 1 : -1;
+        if (delay < 0 || delay > CLIP_DELAY_MAX) begin
+          fail($sformatf("pass %0d: the access lies outside the clip delays 0 to %0d", pass, CLIP_DELAY_MAX));
+          break;
+        end
+      end
+    end
+    $display("%0d delays judged, %0d left unjudged, %0d crossings of the access in %0d passes", judged, unjudged,
+             crossings, CLIP_PASSES);
+    if (crossings != CLIP_PASSES)
+      fail("a pass found no set and clear in one cycle");
+  endtask
