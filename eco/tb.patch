--- a/tb/bvct_tb.sv
+++ b/tb/bvct_tb.sv
@@ -224,6 +224,7 @@
   int model_saturations;
   longint swap_request_ps;
   longint swap_taken_ps;
+  bit model_line_hold;
 
   function automatic void model_initialize();
     logic [31:0] table_word;
@@ -240,6 +241,18 @@
     model_active = 0;
     model_sweep_table = 0;
     model_pending = 1'b0;
+    model_line_hold = 1'b0;
+  endfunction
+
+  // Restart chosen victim lines
+  function automatic void model_initialize_lines(input logic [3:0] lines);
+    for (int line = 0; line < LINES; line++)
+      if (lines[line])
+        for (int i = line * TONES * SLOTS; i < (line + 1) * TONES * SLOTS; i++) begin
+          model_real[i] = 0;
+          model_imaginary[i] = 0;
+          model_variance[i] = model_p_init;
+        end
   endfunction
 
   // Clear the sweep state, which only rst_n does
@@ -405,6 +418,7 @@
   longint last_egress_edge;
   longint last_accept_edge;
   longint accepted_count;
+  longint test_start_cycle;
   longint egress_count;
   int sequence_number;
   bit refetch_next;
@@ -425,6 +439,14 @@
   int ready_low_checks_edge[$];
   int ready_low_checks_seq[$];
 
+  // Line initialization bookkeeping
+  bit line_init;
+  longint line_end_edge;
+  bit line_first_due;
+  int line_first_accept;
+  int line_first_issue;
+  longint last_flag_issue;
+
   longint sweep_first_accept [TAGS];
   int sweep_limit [TAGS];
   int sweep_measured [TAGS];
@@ -535,7 +557,7 @@
     swap_request_ps = now_ps();
     if (model_pending)
       return;
-    if (!model_sweep) begin
+    if (!model_sweep && !model_line_hold) begin
       model_active ^= 1;
       swap_taken_ps = now_ps();
       refetch_next = 1'b1;
@@ -580,6 +602,17 @@
       if (issue > bound)
         fail($sformatf("egress word for tone %0d slot %0d stalled %0d cycles, the promise allows %0d (accepted at edge %0d, left at edge %0d)",
                        entry.tone, entry.slot, issue - base, bound - base, entry.accept, core_cycle));
+
+      // Time the first word after a line initialization
+      if (line_first_due && entry.accept > line_end_edge) begin
+        line_first_due = 1'b0;
+        line_first_accept = int'(entry.accept - line_end_edge);
+        line_first_issue = int'(issue - line_end_edge);
+        $display("first word after the line initialization: tone %0d slot %0d accepted %0d and issued %0d cycles after in_ready rose",
+                 entry.tone, entry.slot, line_first_accept, line_first_issue);
+      end
+      if (entry.last)
+        last_flag_issue = issue;
       if (entry.waits || entry.refetch || !have_issue ||
           (int'(entry.tone) / 4 != last_issue_group && int'(entry.tone) / 4 != (last_issue_group + 1) % GROUPS)) begin
         fetch_issue = issue;
@@ -620,6 +653,20 @@
     end
   endfunction
 
+  // Close a line initialization, and take a swap it held at once outside a sweep
+  function automatic void end_line_init();
+    line_init = 1'b0;
+    model_line_hold = 1'b0;
+    line_end_edge = core_cycle;
+    line_first_due = 1'b1;
+    line_first_accept = -1;
+    line_first_issue = -1;
+    if (model_pending && !model_sweep) begin
+      model_take_swap();
+      refetch_next = 1'b1;
+    end
+  endfunction
+
   function automatic void check_phase();
     if (in_ready === 1'b0 && ready_high)
       ready_fall_edge = core_cycle;
@@ -646,20 +693,28 @@
       PHASE_REINIT: begin
         if (in_ready === 1'b1) begin
           if (core_cycle < reinit_edge + 400 || core_cycle < last_egress_edge + 500)
-            fail($sformatf("in_ready high %0d cycles after REINIT, %0d after the last egress word",
-                           core_cycle - reinit_edge, core_cycle - last_egress_edge));
+            fail($sformatf("in_ready high %0d cycles after %s, %0d after the last egress word",
+                           core_cycle - reinit_edge, line_init ? "a line initialization" : "REINIT",
+                           core_cycle - last_egress_edge));
 
           // Allow 512 initialization cycles and one to raise in_ready, after the later of the REINIT and the drain
           if (core_cycle > ready_fall_edge + 513 && core_cycle > last_egress_edge + 513)
-            fail($sformatf("in_ready high %0d cycles after it fell for REINIT and %0d after the last egress word, more than 513 after both",
-                           core_cycle - ready_fall_edge, core_cycle - last_egress_edge));
-          $display("REINIT done, in_ready high %0d cycles after it fell and %0d after the last egress word",
-                   core_cycle - ready_fall_edge, core_cycle - last_egress_edge);
+            fail($sformatf("in_ready high %0d cycles after it fell for %s and %0d after the last egress word, more than 513 after both",
+                           core_cycle - ready_fall_edge, line_init ? "a line initialization" : "REINIT",
+                           core_cycle - last_egress_edge));
+          if (line_init) begin
+            $display("line initialization done, in_ready high %0d cycles after it fell and %0d after the last egress word",
+                     core_cycle - ready_fall_edge, core_cycle - last_egress_edge);
+            end_line_init();
+          end else begin
+            $display("REINIT done, in_ready high %0d cycles after it fell and %0d after the last egress word",
+                     core_cycle - ready_fall_edge, core_cycle - last_egress_edge);
+            refetch_next = 1'b1;
+          end
           phase = PHASE_RUNNING;
           core_running_from_ps = now_ps();
-          refetch_next = 1'b1;
         end else if (core_cycle > reinit_edge + 700) begin
-          fail("in_ready still low 700 cycles after REINIT");
+          fail($sformatf("in_ready still low 700 cycles after %s", line_init ? "a line initialization" : "REINIT"));
         end
       end
       default: begin
@@ -713,7 +768,7 @@
         check_phase();
       end
       ingress_step();
-      if (core_cycle > cycle_limit)
+      if (core_cycle - test_start_cycle > cycle_limit)
         fail($sformatf("watchdog: %0d core cycles", cycle_limit));
       @(negedge clk);
     end
@@ -734,6 +789,8 @@
       previous_was_slot3 = 1'b0;
       refetch_after_sweep = 1'b0;
       reinit_in_flight = 1'b0;
+      line_init = 1'b0;
+      line_first_due = 1'b0;
       core_busy_from_ps = now_ps();
       last_core_reset_ps = now_ps();
       if (aw_valid)
@@ -808,9 +865,14 @@
 
   function automatic void apply_write(input frame_t frame);
     logic [31:0] data;
+    bit line_request;
     data = frame[31:0];
     case (frame[39:32])
       CONTROL: begin
+        // A line initialization holds a swap requested in the same write
+        line_request = !data[1] && data[5:2] != 4'd0;
+        if (line_request)
+          model_line_hold = 1'b1;
         if (data[0])
           request_swap();
         if (data[1]) begin
@@ -820,6 +882,14 @@
           reinit_in_flight = 1'b0;
           core_busy_from_ps = now_ps() + 500000;
           refetch_next = 1'b1;
+          line_first_due = 1'b0;
+        end else if (line_request) begin
+          model_initialize_lines(data[5:2]);
+          line_init = 1'b1;
+          phase = PHASE_REINIT;
+          reinit_edge = core_cycle;
+          reinit_in_flight = 1'b0;
+          core_busy_from_ps = now_ps() + 500000;
         end
       end
       P_INIT: model_p_init = int'(data[15:0]);
@@ -1217,11 +1287,15 @@
     ring_wait(id, status, read_data);
   endtask
 
+  function automatic bit starts_initialization(input logic [31:0] data);
+    return data[1] || data[5:2] != 4'd0;
+  endfunction
+
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [2:0] outcome = EXPECT_ACCEPT);
     int status;
     logic [31:0] read_data;
-    if (address == CONTROL && data[1])
+    if (address == CONTROL && starts_initialization(data))
       reinit_in_flight = 1'b1;
     ring_access(OP_WRITE, address, data, outcome, DATA_ANY, 32'd0, status, read_data);
     if (outcome == EXPECT_ACCEPT && status != STATUS_ACCEPTED)
@@ -1294,8 +1368,49 @@
 
   `include "bvct_tb_cases.svh"
 
-  // Run the selected test
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "gaps": test_gaps();
+      "phases": test_phases();
+      "cutshort": test_cutshort();
+      "order": test_order();
+      "swap": test_swap();
+      "ring": test_ring();
+      "reset": test_reset();
+      "xcore": test_crossing_core();
+      "xring": test_crossing_ring();
+      "vectors": test_vectors();
+      "random": test_random();
+      "line_between": test_line_between();
+      "line_cut": test_line_cut();
+      "line_refused": test_line_refused();
+      "line_swap": test_line_swap();
+      "line_reinit": test_line_reinit();
+      "line_ingress": test_line_ingress();
+      "line_workload": test_line_workload();
+      "line_reset": test_line_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Start the next test of a run from both resets
+  task automatic restart();
+    drain();
+    background_rate = 0;
+    wait_ring_idle();
+    core_reset(6);
+    ring_reset(3);
+    wait_running();
+    wait_ring_cycles(4);
+    accepted_count = 0;
+    test_start_cycle = core_cycle;
+  endtask
+
+  // Run the selected tests
   initial begin : sequencer
+    string names[$];
+    int start;
     checks_on = 1'b0;
     test_name = "workload";
     seed = 1;
@@ -1339,6 +1454,12 @@
     release_edge = 0;
     reinit_edge = 0;
     reinit_in_flight = 1'b0;
+    test_start_cycle = 0;
+    line_init = 1'b0;
+    line_first_due = 1'b0;
+    line_first_accept = -1;
+    line_first_issue = -1;
+    last_flag_issue = 0;
     last_egress_edge = 0;
     last_accept_edge = 0;
     accepted_count = 0;
@@ -1395,21 +1516,18 @@
     wait_running();
     wait_ring_cycles(4);
 
-    case (test_name)
-      "workload": test_workload();
-      "gaps": test_gaps();
-      "phases": test_phases();
-      "cutshort": test_cutshort();
-      "order": test_order();
-      "swap": test_swap();
-      "ring": test_ring();
-      "reset": test_reset();
-      "xcore": test_crossing_core();
-      "xring": test_crossing_ring();
-      "vectors": test_vectors();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests one after another
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i > 0)
+        restart();
+      run_test(names[i]);
+    end
 
     // Drain and close
     drain();
--- a/tb/bvct_tb_cases.svh
+++ b/tb/bvct_tb_cases.svh
@@ -765,7 +765,7 @@
         end
         4'd1: begin
           wait_ingress();
-          if (line[39:32] == CONTROL && line[1])
+          if (line[39:32] == CONTROL && starts_initialization(line[31:0]))
             reinit_in_flight = 1'b1;
           ring_send(make_frame(NODE, OP_WRITE, 2'd0, line[39:32], line[31:0]),
                     line[40] ? EXPECT_REFUSE : EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0, 0, id);
@@ -878,3 +878,381 @@
     reg_check(ORDER_ERRORS);
     reg_check(SATURATIONS);
   endtask
+
+  function automatic logic [31:0] line_bits(input logic [3:0] lines);
+    return {26'd0, lines, 2'b00};
+  endfunction
+
+  // Give both tables words of their own where the line cases read, and leave table 1 active
+  task automatic distinct_tables();
+    for (int pass = 0; pass < 2; pass++) begin
+      load_shadow(0, 8);
+      load_shadow(100, 12);
+      load_shadow(300, 12);
+      load_shadow(500, 12);
+      if (pass == 0) begin
+        reg_write(CONTROL, 32'h1);
+        reg_expect(STATUS, 32'h1);
+      end
+    end
+  endtask
+
+  // Check when the first word after the last line initialization was accepted and issued
+  task automatic expect_after_line(input int accept, input int issue);
+    if (line_first_issue < 0)
+      fail("no word was issued after the line initialization");
+    else if (line_first_accept != accept || line_first_issue != issue)
+      fail($sformatf("first word after the line initialization accepted %0d and issued %0d cycles after in_ready rose, expected %0d and %0d",
+                     line_first_accept, line_first_issue, accept, issue));
+  endtask
+
+  // Queue repeats of one word, each an order error that waits for the write-backs, to stretch a drain
+  function automatic void push_repeats(input int tone, input int slot, input int count);
+    for (int i = 0; i < count; i++)
+      push_word(make_word(tone, slot, 1'b0, 1'b0), 0);
+  endfunction
+
+  // E1 and E2: line initializations between sweeps, with table 1 active and a swap pending
+  task automatic test_line_between();
+    longint base;
+    cycle_limit = 30000;
+    start_case("line_between_setup_table_1_active");
+    distinct_tables();
+    push_sweep(1562);
+    drain();
+
+    start_case("line_between_keeps_table_select_and_group_0");
+    reg_write(CONTROL, line_bits(4'b0010));
+    push_sweep(1562);
+    wait_running();
+    drain();
+    expect_after_line(1, 2);
+    reg_expect(STATUS, 32'h1);
+
+    // The swap waits for the sweep's end, which comes while the line initialization waits for the drain
+    start_case("line_between_holds_a_swap_pending_at_the_sweep_end");
+    base = accepted_count;
+    push_tones(0, 510, 1'b1, 1'b0, 0);
+    wait_ingress();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hB);
+    push_word(make_word(511, 0, 1'b0, 1'b0), 0);
+    push_word(make_word(511, 1, 1'b0, 1'b0), 0);
+    push_repeats(511, 1, 8);
+    push_word(make_word(511, 2, 1'b0, 1'b1), 0);
+    wait_accepted(base + SWEEP_WORDS + 8);
+    reg_write(CONTROL, line_bits(4'b0100));
+    push_sweep(1562 + 7);
+    wait_running();
+    drain();
+    if (last_flag_issue <= reinit_edge)
+      fail("the sweep ended before the line initialization was requested");
+    expect_after_line(1, 8);
+    reg_expect(STATUS, 32'h0);
+    reg_expect(ORDER_ERRORS, 32'd8);
+  endtask
+
+  // E1 and E2: line initializations of sweeps cut short, followed by a new sweep and by an in-order resume
+  task automatic test_line_cut();
+    cycle_limit = 30000;
+    start_case("line_cut_setup_table_1_active");
+    distinct_tables();
+
+    start_case("line_cut_new_sweep_fetches_group_0");
+    push_tones(0, 100, 1'b1, 1'b0, 0);
+    push_word(make_word(101, 0, 1'b0, 1'b0), 0);
+    push_word(make_word(101, 1, 1'b0, 1'b0), 0);
+    drain();
+    reg_write(CONTROL, line_bits(4'b0100));
+    push_tones(0, 301, 1'b1, 1'b0, 0);
+    push_word(make_word(302, 0, 1'b0, 1'b0), 0);
+    wait_running();
+    drain();
+    expect_after_line(1, 8);
+    reg_expect(STATUS, 32'h9);
+
+    start_case("line_cut_in_order_resume_keeps_the_swap_and_group_words");
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hB);
+    reg_write(CONTROL, line_bits(4'b0001));
+    push_word(make_word(302, 1, 1'b0, 1'b0), 0);
+    push_word(make_word(302, 2, 1'b0, 1'b0), 0);
+    push_tones(303, 507, 1'b0, 1'b0, 0);
+    wait_running();
+    reg_expect(STATUS, 32'hB);
+    drain();
+    expect_after_line(1, 2);
+
+    start_case("line_cut_resume_takes_the_swap_at_tone_508");
+    push_tones(508, 508, 1'b0, 1'b0, 0);
+    drain();
+    reg_expect(STATUS, 32'h8);
+    push_tones(509, TONES - 1, 1'b0, 1'b1, 0);
+    drain();
+    reg_expect(STATUS, 32'h0);
+
+    start_case("line_cut_new_sweep_on_table_0");
+    push_sweep(1562);
+    drain();
+    reg_expect(STATUS, 32'h0);
+    reg_expect(ORDER_ERRORS, 32'd0);
+  endtask
+
+  // E3: ring requests while a line initialization waits or runs are refused, and pass when retried
+  task automatic test_line_refused();
+    int id;
+    longint base;
+    cycle_limit = 20000;
+    start_case("line_refused_while_waiting_for_the_drain");
+    base = accepted_count;
+    push_tones(0, 40, 1'b1, 1'b0, 0);
+    push_repeats(41, 0, 10);
+    wait_accepted(base + 41 * SLOTS + 3);
+    reg_write(CONTROL, line_bits(4'b0110));
+    read_nowait(P_INIT, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "read while the line initialization waits");
+    if (expected.size() == 0)
+      fail("the read was answered after the drain, not while the line initialization waited");
+
+    start_case("line_refused_while_running");
+    wait_cycles(200);
+    write_nowait(CONTROL, line_bits(4'b1111), EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "line initialization request during a line initialization");
+    wait_ring_cycles(3);
+    write_nowait(CONTROL, 32'h2, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "REINIT during a line initialization");
+    wait_ring_cycles(3);
+    write_nowait(CONTROL, 32'h1, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "SWAP during a line initialization");
+    wait_ring_cycles(3);
+    write_nowait(P_INIT, 32'h1234, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "P_INIT write during a line initialization");
+    wait_ring_cycles(3);
+    write_nowait(TABLE_DATA, 32'h5A5A_A5A5, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "TABLE_DATA write during a line initialization");
+    wait_ring_cycles(3);
+    read_nowait(STATUS, EXPECT_REFUSE, 1'b1, id);
+    expect_status(id, STATUS_REFUSED, "STATUS read during a line initialization");
+    wait_ring_cycles(3);
+    read_nowait(OVERRUNS, EXPECT_AUTO, 1'b1, id);
+    expect_status(id, STATUS_ACCEPTED, "OVERRUNS read during a line initialization");
+    wait_running();
+    reg_check(OVERRUNS);
+
+    start_case("line_refused_requests_retried");
+    reg_check(STATUS);
+    reg_check(TABLE_ADDRESS);
+    reg_write(P_INIT, 32'h1234);
+    reg_check(P_INIT);
+    reg_write(TABLE_DATA, 32'h5A5A_A5A5);
+    reg_check(TABLE_ADDRESS);
+    reg_write(CONTROL, line_bits(4'b1001));
+    wait_running();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hA);
+    push_sweep(1562 + 7);
+    drain();
+    reg_check(OVERRUNS);
+    reg_expect(ORDER_ERRORS, 32'd9);
+    reg_write(CONTROL, 32'h2);
+    wait_running();
+    reg_expect(STATUS, 32'h0);
+    push_sweep(1562);
+    drain();
+  endtask
+
+  // E4: SWAP and LINE_REINIT in one write, idle, before an in-order resume and before a new sweep
+  task automatic test_line_swap();
+    cycle_limit = 40000;
+    start_case("line_swap_setup_table_1_active");
+    distinct_tables();
+    push_sweep(1562);
+    drain();
+
+    start_case("line_swap_idle_taken_at_the_end");
+    reg_write(CONTROL, line_bits(4'b0001) | 32'h1);
+    push_sweep(1562 + 7);
+    wait_running();
+    reg_expect(STATUS, 32'h8);
+    drain();
+    expect_after_line(1, 8);
+
+    start_case("line_swap_in_order_resume_taken_at_tone_508");
+    push_tones(0, 199, 1'b1, 1'b0, 0);
+    push_word(make_word(200, 0, 1'b0, 1'b0), 0);
+    drain();
+    reg_write(CONTROL, line_bits(4'b0010) | 32'h1);
+    push_word(make_word(200, 1, 1'b0, 1'b0), 0);
+    push_word(make_word(200, 2, 1'b0, 1'b0), 0);
+    push_tones(201, 507, 1'b0, 1'b0, 0);
+    wait_running();
+    drain();
+    expect_after_line(1, 2);
+    reg_expect(STATUS, 32'hA);
+    push_tones(508, 508, 1'b0, 1'b0, 0);
+    drain();
+    reg_expect(STATUS, 32'h9);
+    push_tones(509, TONES - 1, 1'b0, 1'b1, 0);
+    drain();
+    reg_expect(STATUS, 32'h1);
+
+    start_case("line_swap_resume_past_tone_508_taken_at_the_end");
+    push_tones(0, 509, 1'b1, 1'b0, 0);
+    push_word(make_word(510, 0, 1'b0, 1'b0), 0);
+    drain();
+    reg_write(CONTROL, line_bits(4'b0100) | 32'h1);
+    push_word(make_word(510, 1, 1'b0, 1'b0), 0);
+    push_word(make_word(510, 2, 1'b0, 1'b0), 0);
+    push_word(make_word(511, 0, 1'b0, 1'b0), 0);
+    push_word(make_word(511, 1, 1'b0, 1'b0), 0);
+    wait_running();
+    drain();
+    expect_after_line(1, 2);
+    reg_expect(STATUS, 32'hB);
+    push_word(make_word(511, 2, 1'b0, 1'b1), 0);
+    drain();
+    reg_expect(STATUS, 32'h0);
+
+    start_case("line_swap_new_sweep_taken_before_its_first_word");
+    push_tones(0, 50, 1'b1, 1'b0, 0);
+    drain();
+    reg_write(CONTROL, line_bits(4'b1000) | 32'h1);
+    push_sweep(1562 + 7);
+    wait_running();
+    drain();
+    expect_after_line(1, 9);
+    reg_expect(STATUS, 32'h1);
+    reg_expect(ORDER_ERRORS, 32'd0);
+  endtask
+
+  // REINIT with LINE_REINIT bits is the full initialization, and so is a REINIT after a line initialization
+  task automatic test_line_reinit();
+    cycle_limit = 40000;
+    start_case("line_reinit_setup_table_1_active_swap_pending");
+    distinct_tables();
+    push_tones(0, 200, 1'b1, 1'b0, 0);
+    drain();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hB);
+
+    start_case("line_reinit_with_line_bits_in_one_write");
+    reg_write(P_INIT, 32'h2345);
+    reg_write(Q_INIT, 32'h0011);
+    reg_write(R_INIT, 32'h0222);
+    reg_write(CONTROL, 32'h2 | line_bits(4'b0001));
+    wait_running();
+    reg_expect(STATUS, 32'h8);
+    push_sweep(1562 + 7);
+    drain();
+
+    start_case("line_reinit_every_bit_in_one_write_while_idle");
+    load_shadow(0, 8);
+    reg_write(CONTROL, 32'h3F);
+    wait_running();
+    reg_expect(STATUS, 32'h0);
+    push_sweep(1562 + 7);
+    drain();
+
+    start_case("line_reinit_after_a_line_initialization");
+    load_shadow(0, 8);
+    load_shadow(300, 8);
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'h1);
+    reg_write(CONTROL, line_bits(4'b0110));
+    wait_running();
+    reg_expect(STATUS, 32'h1);
+    reg_write(CONTROL, 32'h2);
+    wait_running();
+    reg_expect(STATUS, 32'h0);
+    push_sweep(1562 + 7);
+    drain();
+
+    start_case("line_reinit_control_write_without_requests");
+    reg_write(CONTROL, 32'hFFFF_FFC0);
+    wait_cycles(100);
+    reg_expect(STATUS, 32'h0);
+    push_sweep(1562);
+    drain();
+  endtask
+
+  // The first ingress word after a line initialization
+  task automatic test_line_ingress();
+    cycle_limit = 12000;
+    start_case("line_ingress_first_word_after_the_end");
+    push_sweep(1562);
+    drain();
+    reg_write(CONTROL, line_bits(4'b1111));
+    push_sweep(1560);
+    wait_running();
+    drain();
+    expect_after_line(1, 2);
+  endtask
+
+  // Sustained sweeps with a line initialization between two of them
+  task automatic test_line_workload();
+    int tags [6];
+    cycle_limit = 16000;
+    start_case("line_workload");
+    worst_sweep = 0;
+    background_rate = 10;
+    for (int i = 0; i < 3; i++)
+      push_sweep(1562);
+    wait_accepted(300);
+    load_shadow(0, 16);
+    reg_check(P_INIT);
+    wait_accepted(SWEEP_WORDS + 600);
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hA);
+    wait_ingress();
+    reg_write(CONTROL, line_bits(4'b0101));
+    push_sweep(1560);
+    for (int i = 0; i < 2; i++)
+      push_sweep(1562);
+    wait_running();
+    wait_accepted(4 * SWEEP_WORDS + 300);
+    reg_check(STATUS);
+    drain();
+    reg_check(ORDER_ERRORS);
+    reg_check(SATURATIONS);
+    $display("FIGURE sweep_cycles %0d", worst_sweep);
+  endtask
+
+  // A core reset during a line initialization, and while one waits, is followed by the full initialization
+  task automatic test_line_reset();
+    longint base;
+    cycle_limit = 30000;
+    start_case("line_reset_setup_table_1_active_swap_pending");
+    distinct_tables();
+    reg_write(P_INIT, 32'h0123);
+    push_tones(0, 150, 1'b1, 1'b0, 0);
+    drain();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, 32'hB);
+
+    start_case("line_reset_during_the_line_initialization");
+    reg_write(CONTROL, line_bits(4'b0010));
+    wait_cycles(200);
+    core_reset_at(0.4, 4);
+    wait_running();
+    reg_expect(STATUS, 32'h0);
+    reg_check(P_INIT);
+    push_sweep(1562 + 7);
+    drain();
+
+    start_case("line_reset_while_the_line_initialization_waits");
+    reg_write(P_INIT, 32'h0321);
+    distinct_tables();
+    base = accepted_count;
+    push_tones(0, 20, 1'b1, 1'b0, 0);
+    push_repeats(21, 0, 10);
+    wait_accepted(base + 21 * SLOTS + 3);
+    reg_write(CONTROL, line_bits(4'b1000));
+    if (expected.size() == 0)
+      fail("the drain ended before the core reset");
+    core_reset_at(0.4, 4);
+    wait_running();
+    reg_expect(STATUS, 32'h0);
+    reg_check(P_INIT);
+    push_sweep(1562 + 7);
+    drain();
+  endtask
