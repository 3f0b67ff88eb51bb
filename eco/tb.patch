--- a/tb/bvct_tb.sv
+++ b/tb/bvct_tb.sv
@@ -49,6 +49,7 @@
     logic [7:0] tag;
     bit first;
     bit last;
+    logic [3:0] clipped;
     int seq;
   } expected_t;
 
@@ -226,6 +227,14 @@
   longint swap_taken_ps;
   bit model_line_hold;
 
+  // Clip flags, as the register holds them after each egress word and accepted write
+  logic [3:0] model_clipped;
+  logic [3:0] clipped_unsure;
+  longint clipped_set_ps [LINES];
+  longint clipped_rise_ps [LINES];
+  longint clipped_reads;
+  longint clipped_unjudged;
+
   function automatic void model_initialize();
     logic [31:0] table_word;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -267,6 +276,8 @@
     model_table_address = 0;
     model_order_errors = 0;
     model_saturations = 0;
+    model_clipped = 4'd0;
+    clipped_unsure = 4'd0;
     model_initialize();
   endfunction
 
@@ -298,7 +309,7 @@
 
   // Update the model with one accepted word
   function automatic void model_accept(input ingress_t word, output egress_t egress, output bit has_egress,
-                                       output bit order_error, output bit first_waits);
+                                       output bit order_error, output bit first_waits, output logic [3:0] clipped);
     int tone;
     int slot;
     bit first;
@@ -342,6 +353,7 @@
     end
 
     egress = '0;
+    clipped = 4'd0;
     has_egress = slot < SLOTS;
     if (has_egress) begin
       table_select = model_sweep ? model_sweep_table : model_active;
@@ -357,6 +369,7 @@
         model_variance[index] = new_variance;
         if (saturated && model_saturations < 'hFFFF)
           model_saturations++;
+        clipped[line] = saturated;
         egress[32 * line +: 16] = y_real[15:0];
         egress[32 * line + 16 +: 16] = y_imaginary[15:0];
       end
@@ -373,7 +386,7 @@
 
   function automatic logic [31:0] model_read(input logic [7:0] address);
     case (address)
-      STATUS: return {28'd0, model_sweep, 1'b0, model_pending, model_active[0]};
+      STATUS: return {24'd0, model_clipped, model_sweep, 1'b0, model_pending, model_active[0]};
       P_INIT: return model_p_init;
       Q_INIT: return model_q_init;
       R_INIT: return model_r_init;
@@ -384,6 +397,55 @@
     endcase
   endfunction
 
+  // Set the flags of an egress word's clipped lines, which the register takes at the next edge
+  function automatic void set_clipped(input logic [3:0] lines);
+    longint set_ps;
+    set_ps = now_ps() + longint'(clock_period * 500.0);
+    for (int line = 0; line < LINES; line++)
+      if (lines[line]) begin
+        if (!model_clipped[line] || clipped_unsure[line])
+          clipped_rise_ps[line] = set_ps;
+        model_clipped[line] = 1'b1;
+        clipped_unsure[line] = 1'b0;
+        clipped_set_ps[line] = set_ps;
+      end
+  endfunction
+
+  // Clear the flags written with 1, from the answer of an accepted STATUS write
+  // A flag set after the write was sent may have been set at or after the clear, so it is
+  // left unjudged until the next set or clear decides it.
+  function automatic void clear_clipped(input logic [3:0] lines, input longint sent_ps);
+    for (int line = 0; line < LINES; line++)
+      if (lines[line]) begin
+        if (model_clipped[line] && clipped_set_ps[line] >= sent_ps) begin
+          clipped_unsure[line] = 1'b1;
+        end else begin
+          model_clipped[line] = 1'b0;
+          clipped_unsure[line] = 1'b0;
+        end
+      end
+  endfunction
+
+  // Check the clip flags of every accepted STATUS read
+  // A flag that rose after the read was sent may be seen either way.
+  function automatic void check_clipped(input ring_record_t record, input logic [31:0] data);
+    for (int line = 0; line < LINES; line++) begin
+      if (clipped_unsure[line] || (model_clipped[line] && clipped_rise_ps[line] >= record.time_ps)) begin
+        clipped_unjudged++;
+        continue;
+      end
+      if (data[4 + line] !== model_clipped[line])
+        fail($sformatf("STATUS read %h: the clip flag of victim line %0d (bit %0d) is %0d, expected %0d",
+                       data, line, 4 + line, data[4 + line], model_clipped[line]));
+    end
+    clipped_reads++;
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
@@ -506,12 +568,13 @@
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
 
@@ -540,6 +603,7 @@
       entry.tag = item.tag;
       entry.first = item.word[171];
       entry.last = item.word[172];
+      entry.clipped = clipped;
       entry.seq = sequence_number;
       sequence_number++;
       refetch_next = 1'b0;
@@ -590,6 +654,8 @@
         fail($sformatf("egress word for tone %0d slot %0d: expected %h, got %h",
                        entry.tone, entry.slot, entry.word, eg_data));
       end
+      set_clipped(entry.clipped);
+
       // Infer the issue edge, which the egress edge follows by 23 cycles
       issue = core_cycle - 23;
       bound = issue_bound(entry, base);
@@ -863,7 +929,7 @@
     return EXPECT_EITHER;
   endfunction
 
-  function automatic void apply_write(input frame_t frame);
+  function automatic void apply_write(input frame_t frame, input longint sent_ps);
     logic [31:0] data;
     bit line_request;
     data = frame[31:0];
@@ -904,20 +970,25 @@
       end
       ORDER_ERRORS: model_order_errors = 0;
       SATURATIONS: model_saturations = 0;
+      STATUS: clear_clipped(data[7:4], sent_ps);
       default: ;
     endcase
   endfunction
 
   function automatic void check_read_data(input ring_record_t record, input logic [31:0] data);
     logic [31:0] want;
+    logic [31:0] judged;
+    if (record.item.frame[39:32] == STATUS)
+      check_clipped(record, data);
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
@@ -1028,7 +1099,7 @@
           if (aw.item.frame[43:42] == OP_READ && !aw_crossed_reset)
             check_read_data(aw, frame[31:0]);
           if (aw.item.frame[43:42] == OP_WRITE && !aw_crossed_reset)
-            apply_write(aw.item.frame);
+            apply_write(aw.item.frame, aw.time_ps);
           finish_result(aw.item.id, STATUS_ACCEPTED, frame[31:0], label);
         end
       end else begin
@@ -1391,6 +1462,9 @@
       "line_ingress": test_line_ingress();
       "line_workload": test_line_workload();
       "line_reset": test_line_reset();
+      "clip_flags": test_clip_flags();
+      "clip_ceiling": test_clip_ceiling();
+      "clip_timing": test_clip_timing();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1501,6 +1575,8 @@
     refusals_seen = 0;
     swap_request_ps = 0;
     swap_taken_ps = 0;
+    clipped_reads = 0;
+    clipped_unjudged = 0;
     model_reset();
 
     $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);
@@ -1540,6 +1616,8 @@
       fail("egress words missing at the end");
     $display("checked %0d egress words, %0d ring frames, %0d not-accepted answers, in_ready low on %0d edges",
              egress_count, ring_frames_checked, refusals_seen, ready_low_edges);
+    $display("checked the clip flags at %0d STATUS reads, %0d flags left unjudged while they rose or were cleared",
+             clipped_reads, clipped_unjudged);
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
@@ -1256,3 +1256,305 @@
     push_sweep(1562 + 7);
     drain();
   endtask
+
+  // Clip flags
+  localparam int CLIP_READ = 0;
+  localparam int CLIP_COUNT = 1;
+  localparam int CLIP_CLEAR = 2;
+  localparam int CLIP_RING_AHEAD = 5;
+  localparam int CLIP_DELAY_FIRST = 0;
+  localparam int CLIP_DELAY_LAST = 6;
+
+  int clip_position;
+  longint clip_ring_start;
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
+    if (clipped_unsure != 4'd0 || model_clipped !== want)
+      fail($sformatf("bench model holds clip flags %b (unjudged %b), the case expects %b",
+                     model_clipped, clipped_unsure, want));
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
+  // Send one request in the sweep's ring phase, after a word that clips every line, and tell whether
+  // the clip came before the request reached the register file
+  task automatic clip_trial(input int kind, input int delay, output bit early);
+    logic [7:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    int count;
+    longint ring_start;
+    int id;
+    int status;
+
+    // Start every clip word on slot 0 of an empty block, so that it leaves 24 cycles after it is taken
+    while (clip_position % SLOTS != 0)
+      push_clip_word(4'b0000);
+    drain();
+    if (kind == CLIP_READ)
+      reg_write(STATUS, 32'h0000_00F0);
+    wait_ring_idle();
+    count = model_saturations;
+
+    do
+      @(negedge ring_clk);
+    while ((ring_cycle - clip_ring_start) % 5 != 0);
+    ring_start = ring_cycle;
+    push_idle(delay);
+    push_clip_word(4'b1111);
+    address = kind == CLIP_COUNT ? SATURATIONS : STATUS;
+    ring_send(make_frame(NODE, kind == CLIP_CLEAR ? OP_WRITE : OP_READ, 2'd0, address,
+                         kind == CLIP_CLEAR ? 32'h0000_00F0 : 32'd0),
+              EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0, ring_start + CLIP_RING_AHEAD, id);
+    ring_wait(id, status, data);
+    if (status != STATUS_ACCEPTED || last_accepted_label != ring_start + CLIP_RING_AHEAD)
+      fail($sformatf("request not accepted in ring cycle %0d", ring_start + CLIP_RING_AHEAD));
+    drain();
+
+    case (kind)
+      CLIP_READ: value = data;
+      CLIP_COUNT: begin
+        if (data != count && data != count + 4)
+          fail($sformatf("SATURATIONS read %0d, expected %0d or %0d", data, count, count + 4));
+        value = data == count + 4 ? 32'hF0 : 32'h0;
+      end
+      default: begin
+        reg_read(STATUS, value);
+        value = ~value;
+      end
+    endcase
+    if (value[7:4] != 4'b0000 && value[7:4] != 4'b1111)
+      fail($sformatf("the four lines clipped in one word disagree: %b", value[7:4]));
+    early = value[4];
+    if (trace)
+      $display("trace: clip kind %0d delay %0d egress %0d from ring start %0d early %0d", kind, delay,
+               last_egress_edge, ring_start, early);
+  endtask
+
+  function automatic string clip_side(input bit early);
+    return early ? "before" : "after";
+  endfunction
+
+  // A set and a clear in one cycle, and the counter's edge, against reads at the same ring phase
+  // The bench cannot see the edge at which a ring access reaches the register file. A request sent
+  // at one phase of ring_clk reaches it a fixed number of clk cycles after a word pushed at that
+  // phase, so a STATUS read, a SATURATIONS read and a clear must all find the clip on the same side
+  // of the access. The clocks are not in an exact ratio (clk runs at 8.334 ns in 1 ps steps), which
+  // moves that number by one about every 50 us, so each delay is read before and after the other
+  // two and judged only when both reads agree.
+  task automatic test_clip_timing();
+    bit read_early;
+    bit count_early;
+    bit clear_early;
+    bit read_again_early;
+    int judged;
+    int crossings;
+    bit previous_judged;
+    bit previous_early;
+    cycle_limit = 60000;
+    start_case("clip_timing_setup");
+    clip_setup();
+    @(negedge ring_clk);
+    clip_ring_start = ring_cycle;
+    judged = 0;
+    crossings = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      previous_judged = 1'b0;
+      previous_early = 1'b0;
+      for (int delay = CLIP_DELAY_FIRST; delay <= CLIP_DELAY_LAST; delay++) begin
+        start_case($sformatf("clip_timing_pass_%0d_delay_%0d", pass, delay));
+        clip_trial(CLIP_READ, delay, read_early);
+        clip_trial(CLIP_COUNT, delay, count_early);
+        clip_trial(CLIP_CLEAR, delay, clear_early);
+        clip_trial(CLIP_READ, delay, read_again_early);
+        $display("clip %s the STATUS read, %s the SATURATIONS read, %s the clear, %s the second read",
+                 clip_side(read_early), clip_side(count_early), clip_side(clear_early), clip_side(read_again_early));
+        if (read_early != read_again_early) begin
+          previous_judged = 1'b0;
+          continue;
+        end
+        judged++;
+        if (count_early != read_early)
+          fail($sformatf("SATURATIONS took the clip %s the access, the flag %s it",
+                         clip_side(count_early), clip_side(read_early)));
+        if (clear_early && !read_early)
+          fail("a clear in the cycle of a set removed the flag");
+        else if (clear_early != read_early)
+          fail("a clear left a flag that was set before it");
+        if (previous_judged && previous_early && !read_early)
+          crossings++;
+        previous_judged = 1'b1;
+        previous_early = read_early;
+      end
+    end
+    $display("%0d delays judged, %0d crossings of the access", judged, crossings);
+    if (crossings == 0)
+      fail("no judged pair of delays crossed the access");
+  endtask
