--- a/tb/bvct_tb_pkg.sv
+++ b/tb/bvct_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] TABLE_DATA = 8'h06;
   localparam logic [7:0] ORDER_ERRORS = 8'h07;
   localparam logic [7:0] SATURATIONS = 8'h08;
+  localparam logic [7:0] LAST_ORDER_ERROR = 8'h09;
   localparam logic [7:0] OVERRUNS = 8'h10;
 
   localparam logic [3:0] NODE = 4'd3;
--- a/tb/bvct_tb.sv
+++ b/tb/bvct_tb.sv
@@ -255,6 +255,31 @@
   longint clipped_judged_two;
   longint clipped_decided;
 
+  // Last order error: the value after every error booked so far, and each load with the time of the
+  // rising edge of clk that accepted its word. A reset books a load of 0.
+  logic [12:0] model_last_error;
+  longint last_error_times[$];
+  logic [12:0] last_error_values[$];
+  longint last_error_answers;
+  longint last_error_judged_one;
+  longint last_error_judged_more;
+  longint core_edge_ps;
+
+  always @(posedge clk)
+    core_edge_ps = now_ps();
+
+  function automatic void book_last_error(input logic [12:0] value, input longint time_ps);
+    model_last_error = value;
+    last_error_times.push_back(time_ps);
+    last_error_values.push_back(value);
+
+    // Keep the loads that a request still in flight can meet, and the one that stood before them
+    while (last_error_times.size() > 1 && last_error_times[1] < time_ps - 40000000) begin
+      void'(last_error_times.pop_front());
+      void'(last_error_values.pop_front());
+    end
+  endfunction
+
   function automatic void model_initialize();
     logic [31:0] table_word;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -299,6 +324,7 @@
     clipped_may0 = 4'b1111;
     clipped_may1 = 4'd0;
     clipped_due = 4'd0;
+    book_last_error(13'd0, now_ps());
     model_initialize();
   endfunction
 
@@ -356,6 +382,8 @@
     model_clean_end = last && !order_error;
     if (order_error && model_order_errors < 'hFFFF)
       model_order_errors++;
+    if (order_error)
+      book_last_error(word[172:160], core_edge_ps);
     previous_group = model_has_previous ? model_previous_tone / 4 : -1;
     model_has_previous = 1'b1;
     model_previous_tone = tone;
@@ -414,6 +442,7 @@
       TABLE_ADDRESS: return model_table_address;
       ORDER_ERRORS: return model_order_errors;
       SATURATIONS: return model_saturations;
+      LAST_ORDER_ERROR: return {19'd0, model_last_error};
       default: return 32'd0;
     endcase
   endfunction
@@ -546,9 +575,59 @@
     end
   endfunction
 
-  // Leave the clip flags out where a STATUS value is compared whole
+  // Judge every accepted LAST_ORDER_ERROR read. The read sees the register as it stood at one edge
+  // after the request was taken and before its answer left: a load before that window is seen, a
+  // load after it is not, and a load inside it may be seen or not. Each load is placed at the edge
+  // that accepted its word, since the ports show no later one. A read that crossed a core reset
+  // finds the reset's load of 0 inside its window.
+  function automatic void check_last_error(input ring_record_t record, input logic [31:0] data,
+                                           input longint answer_ps);
+    longint low;
+    longint high;
+    int index;
+    logic [12:0] allowed[$];
+    string listed;
+    bit found;
+    low = record.time_ps + RING_HALF_PS;
+    high = answer_ps - RING_HALF_PS;
+
+    // Collect the loads inside the window and the last one before it
+    index = last_error_times.size() - 1;
+    while (index > 0 && last_error_times[index] > high)
+      index--;
+    while (index > 0 && last_error_times[index] >= low) begin
+      allowed.push_back(last_error_values[index]);
+      index--;
+    end
+    allowed.push_back(last_error_values[index]);
+
+    last_error_answers++;
+    if (allowed.size() > 1)
+      last_error_judged_more++;
+    else
+      last_error_judged_one++;
+    found = 1'b0;
+    listed = "";
+    foreach (allowed[i]) begin
+      if (data[12:0] === allowed[i])
+        found = 1'b1;
+      if (i > 0)
+        listed = {listed, " or "};
+      listed = {listed, $sformatf("%h", allowed[i])};
+    end
+    if (data[31:13] !== 19'd0)
+      fail($sformatf("LAST_ORDER_ERROR read %h: bits 31 to 13 are not 0", data));
+    if (!found)
+      fail($sformatf("LAST_ORDER_ERROR read %h, the ports allow %s", data[12:0], listed));
+  endfunction
+
+  // Leave the clip flags and the last order error out where a value is compared whole
   function automatic logic [31:0] judged_bits(input logic [7:0] address);
-    return address == STATUS ? 32'hFFFF_FF0F : 32'hFFFF_FFFF;
+    if (address == STATUS)
+      return 32'hFFFF_FF0F;
+    if (address == LAST_ORDER_ERROR)
+      return 32'hFFFF_E000;
+    return 32'hFFFF_FFFF;
   endfunction
 
   // Ring-side bookkeeping
@@ -614,6 +693,11 @@
   int line_first_issue;
   longint last_flag_issue;
 
+  // Wait of the next word that opens a sweep, or that follows a slot-3 word
+  bit opening_due;
+  int opening_stall;
+  int opening_allowed;
+
   longint sweep_first_accept [TAGS];
   int sweep_limit [TAGS];
   int sweep_measured [TAGS];
@@ -782,6 +866,13 @@
         $display("first word after the line initialization: tone %0d slot %0d accepted %0d and issued %0d cycles after in_ready rose",
                  entry.tone, entry.slot, line_first_accept, line_first_issue);
       end
+      if (opening_due && (entry.first || entry.after_slot3)) begin
+        opening_due = 1'b0;
+        opening_stall = int'(issue - base);
+        opening_allowed = int'(bound - base);
+        $display("first egress word of the new sweep, tone %0d slot %0d: stalled %0d cycles, %0d allowed, issued %0d cycles after the word before",
+                 entry.tone, entry.slot, opening_stall, opening_allowed, have_issue ? issue - last_issue : -1);
+      end
       if (entry.last)
         last_flag_issue = issue;
       if (entry.waits || entry.refetch || !have_issue ||
@@ -1223,6 +1314,8 @@
             clipped_answers++;
             check_clipped(aw, frame[31:0], aw_crossed_reset, now_ps());
           end
+          if (aw.item.frame[43:42] == OP_READ && aw.item.frame[39:32] == LAST_ORDER_ERROR)
+            check_last_error(aw, frame[31:0], now_ps());
           if (aw.item.frame[43:42] == OP_READ && !aw_crossed_reset)
             check_read_data(aw, frame[31:0]);
           if (aw.item.frame[43:42] == OP_WRITE && !aw_crossed_reset)
@@ -1601,6 +1694,8 @@
       "clip_flags": test_clip_flags();
       "clip_ceiling": test_clip_ceiling();
       "clip_timing": test_clip_timing();
+      "last_order_error": test_last_order_error();
+      "swap_wrap_first": test_swap_wrap_first();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1675,6 +1770,9 @@
     line_first_accept = -1;
     line_first_issue = -1;
     last_flag_issue = 0;
+    opening_due = 1'b0;
+    opening_stall = -1;
+    opening_allowed = -1;
     last_egress_edge = 0;
     last_accept_edge = 0;
     accepted_count = 0;
@@ -1719,6 +1817,10 @@
     clipped_judged_one = 0;
     clipped_judged_two = 0;
     clipped_decided = 0;
+    last_error_answers = 0;
+    last_error_judged_one = 0;
+    last_error_judged_more = 0;
+    core_edge_ps = 0;
     model_reset();
 
     $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
@@ -1764,6 +1866,8 @@
              clipped_decided, LINES * clipped_answers - clipped_judged_one - clipped_judged_two);
     if (clipped_judged_one + clipped_judged_two != LINES * clipped_answers)
       fail($sformatf("%0d clip flags left unjudged", LINES * clipped_answers - clipped_judged_one - clipped_judged_two));
+    $display("checked LAST_ORDER_ERROR at %0d reads: %0d against one allowed value and %0d against two or more",
+             last_error_answers, last_error_judged_one, last_error_judged_more);
     if (failures > 0)
       $fatal(1, "%0d failures", failures);
     $display("BENCH PASS");
--- a/tb/bvct_tb_cases.svh
+++ b/tb/bvct_tb_cases.svh
@@ -416,7 +416,7 @@
     reg_check(ORDER_ERRORS);
     reg_check(SATURATIONS);
     reg_check(OVERRUNS);
-    reg_check(8'h09);
+    reg_check(LAST_ORDER_ERROR);
     reg_check(8'h0F);
     reg_check(8'h11);
     reg_check(8'hFF);
@@ -1790,3 +1790,537 @@
     if (crossings != CLIP_PASSES)
       fail("a pass found no set and clear in one cycle");
   endtask
+
+  // Last order error
+  localparam int LAST_READ = 0;
+  localparam int LAST_COUNT = 1;
+  localparam int LAST_CLEAR = 2;
+  localparam int LAST_FIRST_DELAY = 33;
+  localparam int LAST_DELAY_MAX = 48;
+  localparam int LAST_PASSES = 2;
+  localparam int LAST_CHUNK = 15000;
+
+  int last_trial_tone;
+
+  function automatic logic [12:0] header(input int tone, input int slot, input bit first, input bit last);
+    return {last, first, slot[1:0], tone[8:0]};
+  endfunction
+
+  function automatic void push_header(input int tone, input int slot, input bit first, input bit last);
+    push_word(make_word(tone, slot, first, last), 0);
+  endfunction
+
+  // Hold the model to the position and count that the case expects, then read both registers
+  task automatic expect_last_error(input logic [12:0] want, input int count);
+    if (model_last_error !== want || model_order_errors != count)
+      fail($sformatf("bench model holds position %h with %0d order errors, the case expects %h with %0d",
+                     model_last_error, model_order_errors, want, count));
+    reg_check(ORDER_ERRORS);
+    reg_check(LAST_ORDER_ERROR);
+  endtask
+
+  // Each kind of order error, at both ends of the sweep and in a row
+  task automatic last_error_kinds();
+    start_case("last_error_reset_value");
+    expect_last_error(13'h0000, 0);
+
+    start_case("last_error_first_flag_away_from_tone_0_slot_0");
+    push_tones(0, 3, 1'b1, 1'b0, 0);
+    push_header(7, 1, 1'b1, 1'b0);
+    drain();
+    expect_last_error(header(7, 1, 1'b1, 1'b0), 1);
+
+    start_case("last_error_kept_by_words_in_order");
+    push_header(7, 2, 1'b0, 1'b0);
+    push_tones(8, 40, 1'b0, 1'b0, 0);
+    drain();
+    expect_last_error(header(7, 1, 1'b1, 1'b0), 1);
+
+    start_case("last_error_skipped_word");
+    push_header(41, 0, 1'b0, 1'b0);
+    push_header(41, 2, 1'b0, 1'b0);
+    push_tones(42, 60, 1'b0, 1'b0, 0);
+    drain();
+    expect_last_error(header(41, 2, 1'b0, 1'b0), 2);
+
+    start_case("last_error_repeated_word");
+    push_header(61, 0, 1'b0, 1'b0);
+    push_header(61, 1, 1'b0, 1'b0);
+    push_header(61, 1, 1'b0, 1'b0);
+    push_header(61, 2, 1'b0, 1'b0);
+    push_tones(62, 99, 1'b0, 1'b0, 0);
+    drain();
+    expect_last_error(header(61, 1, 1'b0, 1'b0), 3);
+
+    start_case("last_error_last_flag_early");
+    push_header(100, 0, 1'b0, 1'b1);
+    drain();
+    expect_last_error(header(100, 0, 1'b0, 1'b1), 4);
+
+    start_case("last_error_missing_last_flag_at_tone_511");
+    push_tones(0, TONES - 1, 1'b1, 1'b0, 0);
+    drain();
+    expect_last_error(header(TONES - 1, 2, 1'b0, 1'b0), 5);
+
+    start_case("last_error_slot_3");
+    push_tones(0, 5, 1'b1, 1'b0, 0);
+    push_header(6, 3, 1'b0, 1'b0);
+    drain();
+    expect_last_error(header(6, 3, 1'b0, 1'b0), 6);
+
+    start_case("last_error_last_flag_at_tone_511_slot_1");
+    push_header(TONES - 1, 1, 1'b0, 1'b1);
+    drain();
+    expect_last_error(header(TONES - 1, 1, 1'b0, 1'b1), 7);
+
+    start_case("last_error_both_flags_at_tone_0_slot_0");
+    push_header(0, 0, 1'b1, 1'b1);
+    drain();
+    expect_last_error(header(0, 0, 1'b1, 1'b1), 8);
+
+    start_case("last_error_first_flag_at_tone_0_slot_1");
+    push_header(0, 1, 1'b1, 1'b0);
+    drain();
+    expect_last_error(header(0, 1, 1'b1, 1'b0), 9);
+
+    start_case("last_error_slot_3_at_tone_511_with_both_flags");
+    push_header(TONES - 1, 3, 1'b1, 1'b1);
+    drain();
+    expect_last_error(header(TONES - 1, 3, 1'b1, 1'b1), 10);
+
+    // The first error waits for the write-backs, so the next two are taken while words are buffered
+    start_case("last_error_three_in_a_row_the_last_stands");
+    push_tones(0, 20, 1'b1, 1'b0, 0);
+    push_header(30, 1, 1'b0, 1'b0);
+    push_header(45, 2, 1'b0, 1'b0);
+    push_header(45, 0, 1'b1, 1'b0);
+    drain();
+    expect_last_error(header(45, 0, 1'b1, 1'b0), 13);
+
+    start_case("last_error_tone_0_slot_0_without_flags_after_a_sweep");
+    push_tones(0, TONES - 1, 1'b1, 1'b1, 0);
+    drain();
+    expect_last_error(header(45, 0, 1'b1, 1'b0), 13);
+    push_header(0, 0, 1'b0, 1'b0);
+    drain();
+    expect_last_error(13'h0000, 14);
+  endtask
+
+  // What keeps the position, what clears it, and the other addresses beside it
+  task automatic last_error_keeps();
+    logic [12:0] kept;
+    start_case("last_error_kept_by_a_clearing_write");
+    push_header(200, 2, 1'b1, 1'b0);
+    drain();
+    expect_last_error(header(200, 2, 1'b1, 1'b0), 15);
+    reg_write(ORDER_ERRORS, 32'hFFFF_FFFF);
+    expect_last_error(header(200, 2, 1'b1, 1'b0), 0);
+
+    start_case("last_error_other_addresses_read_0");
+    kept = header(300, 1, 1'b0, 1'b1);
+    push_header(300, 1, 1'b0, 1'b1);
+    drain();
+    expect_last_error(kept, 1);
+    reg_check(CONTROL);
+    reg_check(STATUS);
+    reg_check(TABLE_DATA);
+    reg_check(SATURATIONS);
+    reg_check(8'h0A);
+    reg_check(8'h0F);
+    reg_check(8'h19);
+    reg_check(8'h49);
+    reg_check(8'h89);
+    reg_check(8'hFF);
+
+    start_case("last_error_writes_accepted_and_ignored");
+    reg_write(LAST_ORDER_ERROR, 32'hFFFF_FFFF);
+    expect_last_error(kept, 1);
+    reg_write(LAST_ORDER_ERROR, 32'h0000_0000);
+    expect_last_error(kept, 1);
+    reg_write(LAST_ORDER_ERROR, {19'h5A5A5, ~kept});
+    expect_last_error(kept, 1);
+
+    start_case("last_error_kept_by_reinit");
+    reg_write(CONTROL, 32'h2);
+    wait_running();
+    expect_last_error(kept, 1);
+
+    start_case("last_error_kept_by_line_initialization");
+    reg_write(CONTROL, line_bits(4'b1011));
+    wait_running();
+    expect_last_error(kept, 1);
+
+    start_case("last_error_kept_by_swaps");
+    reg_write(CONTROL, 32'h1);
+    reg_check(STATUS);
+    expect_last_error(kept, 1);
+    push_tones(0, 300, 1'b1, 1'b0, 0);
+    wait_ingress();
+    reg_write(CONTROL, 32'h1);
+    reg_check(STATUS);
+    push_tones(301, TONES - 1, 1'b0, 1'b1, 0);
+    drain();
+    reg_check(STATUS);
+    expect_last_error(kept, 1);
+
+    start_case("last_error_kept_by_a_ring_reset");
+    wait_ring_idle();
+    ring_reset(3);
+    wait_ring_cycles(3);
+    reg_check(OVERRUNS);
+    expect_last_error(kept, 1);
+
+    start_case("last_error_cleared_by_core_reset");
+    core_reset(4);
+    wait_running();
+    expect_last_error(13'h0000, 0);
+  endtask
+
+  // Errors while ORDER_ERRORS steps onto and stands at 0xFFFF
+  // Slot 3 words are order errors that update nothing, so they pass at one a cycle.
+  task automatic last_error_ceiling();
+    int left;
+    int tone;
+    start_case("last_error_counter_below_its_ceiling");
+    left = 'hFFFE;
+    tone = 0;
+    while (left > 0) begin
+      for (int i = 0; i < LAST_CHUNK && left > 0; i++) begin
+        tone = (tone + 37) % TONES;
+        push_header(tone, 3, 1'b0, 1'b0);
+        left--;
+      end
+      drain();
+    end
+    expect_last_error(header(tone, 3, 1'b0, 1'b0), 'hFFFE);
+
+    start_case("last_error_counter_steps_onto_its_ceiling");
+    push_header(123, 2, 1'b1, 1'b0);
+    drain();
+    expect_last_error(header(123, 2, 1'b1, 1'b0), 'hFFFF);
+
+    start_case("last_error_loaded_at_the_ceiling");
+    push_header(77, 1, 1'b1, 1'b1);
+    drain();
+    expect_last_error(header(77, 1, 1'b1, 1'b1), 'hFFFF);
+    push_header(400, 0, 1'b0, 1'b0);
+    push_header(TONES - 1, 2, 1'b0, 1'b0);
+    drain();
+    expect_last_error(header(TONES - 1, 2, 1'b0, 1'b0), 'hFFFF);
+
+    start_case("last_error_kept_by_a_clear_at_the_ceiling");
+    reg_write(ORDER_ERRORS, 32'd0);
+    expect_last_error(header(TONES - 1, 2, 1'b0, 1'b0), 0);
+    push_header(9, 3, 1'b0, 1'b1);
+    drain();
+    expect_last_error(header(9, 3, 1'b0, 1'b1), 1);
+  endtask
+
+  function automatic string last_side(input bit early);
+    return early ? "before" : "after";
+  endfunction
+
+  // Send one request near an order error, and tell whether the error came before the access
+  // The error word is taken delay - CLIP_BACK clk cycles after the first rising edge of clk that
+  // follows the request's ring_clk edge, and each trial's word holds a tone of its own. A read of
+  // LAST_ORDER_ERROR or of ORDER_ERRORS sees the error when it came before the access. A clearing
+  // write of ORDER_ERRORS keeps the count only of an error after it, and the position in every case.
+  task automatic last_error_trial(input int kind, input int delay, output bit early);
+    logic [12:0] previous;
+    logic [12:0] loaded;
+    int count;
+    longint label;
+    longint edge_ps;
+    longint first_edge_ps;
+    longint accept_ps;
+    int id;
+    int status;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [7:0] address;
+
+    drain();
+    wait_ring_idle();
+    previous = model_last_error;
+    count = model_order_errors;
+    last_trial_tone = 100 + (last_trial_tone - 100 + 37) % 400;
+    loaded = header(last_trial_tone, 1, 1'b0, 1'b0);
+    early = 1'b0;
+
+    @(negedge ring_clk);
+    label = clip_choose_label();
+    if (label < 0) begin
+      fail($sformatf("no ring_clk edge of phase class %0d within %0d cycles", clip_class, CLIP_RING_LOOKS));
+      return;
+    end
+    edge_ps = clip_ring_edge_ps + (label - ring_cycle) * CLIP_RING_PERIOD_PS;
+    first_edge_ps = edge_ps - clip_theta_ps + clip_core_period_ps;
+    accept_ps = first_edge_ps + longint'(delay - CLIP_BACK) * clip_core_period_ps;
+    address = kind == LAST_READ ? LAST_ORDER_ERROR : ORDER_ERRORS;
+    ring_send(make_frame(NODE, kind == LAST_CLEAR ? OP_WRITE : OP_READ, 2'd0, address, 32'd0), EXPECT_ACCEPT,
+              DATA_ANY, 32'd0, 1'b0, 1'b0, label, id);
+
+    // Queue the word at the rising edge of clk before the one that takes it
+    while (now_ps() < accept_ps - clip_core_period_ps)
+      @(posedge clk);
+    if (now_ps() != accept_ps - clip_core_period_ps)
+      fail($sformatf("the error word missed its edge at %0d ps (now %0d ps)", accept_ps - clip_core_period_ps, now_ps()));
+    push_header(last_trial_tone, 1, 1'b0, 1'b0);
+    ring_wait(id, status, data);
+    if (status != STATUS_ACCEPTED || last_accepted_label != label)
+      fail($sformatf("request not accepted in ring cycle %0d", label));
+    drain();
+    if (model_last_error !== loaded || last_error_times[$] != accept_ps ||
+        (kind != LAST_CLEAR && model_order_errors != count + 1))
+      fail($sformatf("the error word of tone %0d was not taken as an order error at %0d ps", last_trial_tone, accept_ps));
+
+    case (kind)
+      LAST_READ: begin
+        if (data[12:0] !== loaded && data[12:0] !== previous)
+          fail($sformatf("LAST_ORDER_ERROR read %h near an error, neither %h before it nor %h after it",
+                         data[12:0], previous, loaded));
+        early = data[12:0] === loaded;
+      end
+      LAST_COUNT: begin
+        if (data !== count + 1 && data !== count)
+          fail($sformatf("ORDER_ERRORS read %0d near an error, neither %0d nor %0d", data, count, count + 1));
+        early = data === count + 1;
+      end
+      default: begin
+        reg_read(ORDER_ERRORS, value);
+        if (value !== 32'd0 && value !== 32'd1)
+          fail($sformatf("ORDER_ERRORS reads %0d after a clear near one error", value));
+        model_order_errors = int'(value);
+        early = value === 32'd0;
+        reg_check(LAST_ORDER_ERROR);
+      end
+    endcase
+    if (trace)
+      $display("trace: last error kind %0d delay %0d ring cycle %0d phase %0d ps class %0d early %0d", kind, delay,
+               label, clip_theta_ps, clip_class, early);
+  endtask
+
+  // Errors against reads and clears in one phase class
+  // Within one phase class of the request's ring_clk edge, an error word taken a given number of clk
+  // cycles after that edge is counted and loaded at the same edge against the access in every trial.
+  // Each pass steps the error one clk cycle later from LAST_FIRST_DELAY. While the error comes before
+  // the access, both reads see it and a clear removes its count. The first delay at which the reads
+  // miss it puts the error at the edge of the access: the reads return the values before it, while a
+  // clear still loses its count and the position stays loaded. One delay later the clear keeps the
+  // count. The second pass takes another phase class where one exists.
+  task automatic last_error_timing();
+    bit read_early;
+    bit count_early;
+    bit clear_early;
+    bit read_again_early;
+    int crossing;
+    start_case("last_error_timing_setup");
+    push_header(TONES - 1, 2, 1'b0, 1'b1);
+    drain();
+    clip_avoid_class = -1;
+    last_trial_tone = 100;
+    for (int pass = 0; pass < LAST_PASSES; pass++) begin
+      clip_class_set = 1'b0;
+      crossing = -1;
+      for (int delay = LAST_FIRST_DELAY; delay <= LAST_DELAY_MAX; delay++) begin
+        start_case($sformatf("last_error_timing_pass_%0d_delay_%0d", pass, delay));
+        last_error_trial(LAST_READ, delay, read_early);
+        last_error_trial(LAST_COUNT, delay, count_early);
+        last_error_trial(LAST_CLEAR, delay, clear_early);
+        last_error_trial(LAST_READ, delay, read_again_early);
+        $display("error %s both LAST_ORDER_ERROR reads, %s the ORDER_ERRORS read, %s the clear (phase class %0d, last phase %0d ps of %0d)",
+                 read_early == read_again_early ? last_side(read_early) : "on both sides of", last_side(count_early),
+                 clear_early ? "at or before" : last_side(1'b0), clip_class, clip_theta_ps, clip_core_period_ps);
+        if (read_again_early != read_early)
+          fail("two reads of LAST_ORDER_ERROR in one phase class disagree");
+        if (count_early != read_early)
+          fail($sformatf("ORDER_ERRORS took the error %s the access, LAST_ORDER_ERROR %s it",
+                         last_side(count_early), last_side(read_early)));
+        if (crossing >= 0) begin
+          if (read_early)
+            fail("a later error came before the access again");
+          if (clear_early)
+            fail("an error one edge after a clearing write lost its count");
+          break;
+        end
+        if (read_early) begin
+          if (!clear_early)
+            fail("an error before a clearing write kept its count");
+        end else if (delay == LAST_FIRST_DELAY) begin
+          fail($sformatf("pass %0d: the error comes after the access already at delay %0d", pass, delay));
+          break;
+        end else begin
+          crossing = delay;
+          if (!clear_early)
+            fail("an error at the edge of a clearing write kept its count");
+        end
+      end
+      if (crossing < 0)
+        fail($sformatf("pass %0d: no delay up to %0d put the error after the access", pass, LAST_DELAY_MAX));
+      else
+        $display("pass %0d: the error met the access at its edge at delay %0d (phase class %0d)", pass, crossing,
+                 clip_class);
+      clip_avoid_class = clip_class;
+    end
+  endtask
+
+  // Release 3.3's LAST_ORDER_ERROR
+  task automatic test_last_order_error();
+    cycle_limit = 140000;
+    last_error_kinds();
+    last_error_keeps();
+    last_error_ceiling();
+    last_error_timing();
+  endtask
+
+  // Swap at the wrap, with the next sweep's first word in group 127
+  localparam int WRAP_PAUSE = 40;
+  localparam int WRAP_FETCH_WAIT = 6;
+  localparam int WRAP_CURRENT_WAIT = 0;
+  localparam logic [31:0] WRAP_WORD = 32'h0010_2000;
+
+  // Queue a sweep from one tone and slot, with the first flag, to tone 511 slot 2 with the last flag.
+  // A slot-3 first word is followed by slot 0 of its own tone.
+  function automatic void push_wrap_sweep(input int tone, input int slot);
+    int start;
+    push_header(tone, slot, 1'b1, tone == TONES - 1 && slot == 2);
+    start = tone * SLOTS + (slot == 3 ? 0 : slot + 1);
+    for (int position = start; position < SWEEP_WORDS; position++)
+      push_header(position / SLOTS, position % SLOTS, 1'b0, position == SWEEP_WORDS - 1);
+  endfunction
+
+  // Send an old sweep in order to tone swap_tone, request the swap in a pause, and go on to its last
+  // word (cut_slot < 0) or to tone 508 slot cut_slot. The new sweep follows after idle cycles.
+  task automatic wrap_case(input string name, input int swap_tone, input int cut_slot, input int idle,
+                           input int tone, input int slot);
+    int old_table;
+    start_case(name);
+    old_table = model_active;
+    push_tones(0, swap_tone, 1'b1, 1'b0, 0);
+    wait_ingress();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hA | old_table);
+
+    // Take the swap at the first update of tone 508
+    if (cut_slot < 0) begin
+      push_tones(swap_tone + 1, TONES - 1, 1'b0, 1'b1, 0);
+    end else begin
+      push_tones(swap_tone + 1, 507, 1'b0, 1'b0, 0);
+      for (int cut = 0; cut <= cut_slot; cut++)
+        push_header(508, cut, 1'b0, 1'b0);
+    end
+
+    // Open the new sweep in group 127
+    push_idle(idle);
+    opening_due = 1'b1;
+    push_wrap_sweep(tone, slot);
+    drain();
+    if (opening_due)
+      fail("no word of the new sweep left the block");
+    if (idle >= WRAP_PAUSE && opening_stall > WRAP_FETCH_WAIT)
+      fail($sformatf("the first word after %0d idle cycles waited %0d cycles for its Q and R, more than %0d",
+                     idle, opening_stall, WRAP_FETCH_WAIT));
+    reg_expect(STATUS, old_table ^ 1);
+    reg_check(ORDER_ERRORS);
+  endtask
+
+  // Request the swap before tone 508 at a tone of its own for each slot of the first word
+  function automatic int wrap_swap_tone(input int slot);
+    case (slot)
+      0: return 399;
+      1: return 507;
+      2: return 200;
+      default: return 450;
+    endcase
+  endfunction
+
+  // Hold the swap through a line initialization and take it at tone 508 of the resumed sweep
+  task automatic wrap_line_resume();
+    int old_table;
+    start_case("swap_wrap_first_after_a_line_initialization");
+    old_table = model_active;
+    push_tones(0, 299, 1'b1, 1'b0, 0);
+    push_header(300, 0, 1'b0, 1'b0);
+    drain();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hA | old_table);
+    reg_write(CONTROL, line_bits(4'b0110));
+    push_header(300, 1, 1'b0, 1'b0);
+    push_header(300, 2, 1'b0, 1'b0);
+    push_tones(301, 507, 1'b0, 1'b0, 0);
+    wait_running();
+    drain();
+    expect_after_line(1, 2);
+    reg_expect(STATUS, 32'hA | old_table);
+
+    opening_due = 1'b1;
+    push_tones(508, TONES - 1, 1'b0, 1'b1, 0);
+    push_wrap_sweep(510, 2);
+    drain();
+    if (opening_due)
+      fail("no word of the new sweep left the block");
+    reg_expect(STATUS, old_table ^ 1);
+    reg_check(ORDER_ERRORS);
+  endtask
+
+  // Cut a sweep in order after tone cut_tone slot 1, pause, and open a sweep in the same group.
+  // With no swap since its fetch the group stays current, so after the pause the first word, or the
+  // word after a slot-3 first word, waits neither for write-backs nor for its Q and R.
+  task automatic wrap_current_case(input int cut_tone, input int tone, input int slot);
+    start_case($sformatf("swap_wrap_first_current_group_cut_after_tone_%0d_at_tone_%0d_slot_%0d", cut_tone, tone,
+                         slot));
+    push_tones(0, cut_tone - 1, 1'b1, 1'b0, 0);
+    push_header(cut_tone, 0, 1'b0, 1'b0);
+    push_header(cut_tone, 1, 1'b0, 1'b0);
+    drain();
+    push_idle(WRAP_PAUSE);
+    opening_due = 1'b1;
+    push_wrap_sweep(tone, slot);
+    drain();
+    if (opening_due)
+      fail("no word of the new sweep left the block");
+    if (opening_stall > WRAP_CURRENT_WAIT)
+      fail($sformatf("the word opening group %0d after %0d idle cycles stalled %0d cycles, more than %0d, with its Q and R current",
+                     tone / 4, WRAP_PAUSE, opening_stall, WRAP_CURRENT_WAIT));
+    reg_check(STATUS);
+    reg_check(ORDER_ERRORS);
+  endtask
+
+  // First words at tones 508 to 511 after a swap taken at the wrap
+  task automatic test_swap_wrap_first();
+    cycle_limit = 100000;
+    start_case("swap_wrap_first_setup");
+    reg_write(TABLE_ADDRESS, 32'd508);
+    for (int line = 0; line < LINES; line++)
+      reg_write(TABLE_DATA, WRAP_WORD);
+    reg_check(TABLE_ADDRESS);
+    wrap_case("swap_wrap_first_from_the_initial_tables", 399, -1, 0, 509, 0);
+
+    // Give table 0's group 127 words of its own, so that in both tables group 127 differs from group 0
+    reg_write(TABLE_ADDRESS, 32'd508);
+    for (int line = 0; line < LINES; line++)
+      reg_write(TABLE_DATA, {16'h0020 << line, 16'h0800 >> line});
+    reg_check(TABLE_ADDRESS);
+
+    for (int tone = 508; tone < TONES; tone++)
+      for (int slot = 0; slot <= SLOTS; slot++)
+        wrap_case($sformatf("swap_wrap_first_after_the_end_at_tone_%0d_slot_%0d", tone, slot),
+                  wrap_swap_tone(slot), -1, 0, tone, slot);
+
+    for (int tone = 508; tone < TONES; tone++)
+      for (int slot = 0; slot <= SLOTS; slot++)
+        wrap_case($sformatf("swap_wrap_first_cut_after_tone_508_slot_%0d_at_tone_%0d_slot_%0d", (tone + slot) % 3,
+                            tone, slot), wrap_swap_tone(3 - slot), (tone + slot) % 3, 0, tone, slot);
+
+    // With no write-backs in flight the first word waits only for its Q and R
+    wrap_case("swap_wrap_first_after_the_end_and_a_pause_at_tone_509_slot_0", 399, -1, WRAP_PAUSE, 509, 0);
+    wrap_case("swap_wrap_first_cut_and_a_pause_at_tone_511_slot_1", 300, 1, WRAP_PAUSE, 511, 1);
+
+    wrap_line_resume();
+
+    // First words in the current group with no swap since its fetch
+    wrap_current_case(201, 202, 0);
+    wrap_current_case(201, 202, 3);
+    wrap_current_case(509, 510, 2);
+    wrap_current_case(509, 511, 3);
+  endtask
