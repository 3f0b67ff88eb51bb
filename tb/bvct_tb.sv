// Bitterling-VCT top-level testbench

`timescale 1ns / 1ps

module bvct_tb;

  import bvct_tb_pkg::*;

  localparam int RING_SLOTS = 256;
  localparam int RESULTS = 1024;
  localparam int TAGS = 256;
  localparam int SCRIPT_LINES = 4096;

  localparam logic [2:0] EXPECT_AUTO = 3'd0;
  localparam logic [2:0] EXPECT_ACCEPT = 3'd1;
  localparam logic [2:0] EXPECT_REFUSE = 3'd2;
  localparam logic [2:0] EXPECT_EITHER = 3'd3;

  localparam logic [1:0] DATA_MODEL = 2'd0;
  localparam logic [1:0] DATA_EXPLICIT = 2'd1;
  localparam logic [1:0] DATA_ANY = 2'd2;

  localparam int STATUS_ACCEPTED = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_LOST = 2;
  localparam int STATUS_FORWARDED = 3;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_INIT = 1;
  localparam int PHASE_RUNNING = 2;
  localparam int PHASE_REINIT = 3;

  typedef struct packed {
    bit idle;
    logic [15:0] count;
    logic [7:0] tag;
    bit file_check;
    ingress_t word;
  } item_t;

  typedef struct packed {
    egress_t word;
    longint accept;
    logic [8:0] tone;
    logic [1:0] slot;
    bit waits;
    bit after_slot3;
    bit refetch;
    logic [7:0] tag;
    bit first;
    bit last;
    logic [3:0] clipped;
    int seq;
  } expected_t;

  typedef struct packed {
    frame_t frame;
    logic [2:0] expect_outcome;
    logic [1:0] data_mode;
    logic [31:0] expected;
    logic [31:0] mask;
    bit immediate;
    bit relaxed;
    longint not_before;
    int id;
  } ring_item_t;

  typedef struct packed {
    ring_item_t item;
    longint label;
    longint time_ps;
    bit lost;
    bit dropped;
    logic [3:0] clipped_may0;
    logic [3:0] clipped_may1;
  } ring_record_t;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic in_valid;
  logic in_ready;
  ingress_t in_data;
  logic eg_valid;
  egress_t eg_data;
  logic ring_in_valid;
  frame_t ring_in_data;
  logic ring_out_valid;
  frame_t ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  bvct_top dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .in_valid      (in_valid),
      .in_ready      (in_ready),
      .in_data       (in_data),
      .eg_valid      (eg_valid),
      .eg_data       (eg_data),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // Run settings
  bit trace;
  string test_name;
  int unsigned seed;
  real clock_period;
  longint cycle_limit;
  bit checks_on;

  // Clocks
  initial begin
    string text;
    clock_period = 8.333;
    if ($value$plusargs("period_ns=%s", text))
      clock_period = text.atoreal();
    clk = 1'b0;
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  // Start the ring clock at an odd offset so the two clocks never line up
  // +ring_offset_ns moves that first edge, and with it the phase of ring_clk against clk.
  initial begin
    string text;
    real ring_offset;
    ring_offset = 3.717;
    if ($value$plusargs("ring_offset_ns=%s", text))
      ring_offset = text.atoreal();
    if (ring_offset < 0.0 || ring_offset >= 40.0)
      $fatal(1, "ring_offset_ns %0.3f lies outside one ring_clk period", ring_offset);
    ring_clk = 1'b0;
    #(ring_offset);
    forever begin
      #20.0;
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle;
  longint ring_cycle;

  initial begin
    core_cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // The time in ps. $realtime goes through a real variable: Verilator drops the fraction of a ns
  // where $realtime stands inside a wider expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Failure and progress
  // Keep running after a failure only when asked, to see what follows it
  int failures;
  bit keep_going;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, ring cycle %0d, %0t)", reason, core_cycle, ring_cycle, $realtime);
    failures++;
    if (!keep_going || failures > 20)
      $fatal(1, "%s", reason);
  endfunction

  function automatic void start_case(input string name);
    $display("CASE %s (core cycle %0d)", name, core_cycle);
  endfunction

  // Draw bench random numbers
  int unsigned random_state;
  int unsigned junk_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic ingress_t next_junk();
    ingress_t value;
    for (int i = 0; i < 6; i++) begin
      junk_state ^= junk_state << 13;
      junk_state ^= junk_state >> 17;
      junk_state ^= junk_state << 5;
      value[32 * i +: 29] = junk_state[28:0];
    end
    return value;
  endfunction

  // Model state
  int model_real [ENTRIES];
  int model_imaginary [ENTRIES];
  int model_variance [ENTRIES];
  logic [31:0] model_table [2][TONES];
  int model_active;
  int model_sweep_table;
  bit model_pending;
  bit model_sweep;
  bit model_group0_taken;
  bit model_has_previous;
  bit model_clean_end;
  int model_previous_tone;
  int model_previous_slot;
  int model_p_init;
  int model_q_init;
  int model_r_init;
  int model_table_address;
  int model_order_errors;
  int model_saturations;
  longint swap_request_ps;
  longint swap_taken_ps;
  bit model_line_hold;

  // Clip flags: the values that each flag may hold now, after every set, clear and reset
  // seen so far. A flag may hold both values only where a set met a clear at a distance
  // that the ports do not fix; the next STATUS read then decides it.
  logic [3:0] clipped_may0;
  logic [3:0] clipped_may1;
  logic [3:0] clipped_due;
  int clipped_due_epoch;
  longint clipped_set_times [LINES][$];
  longint clipped_lost_until [LINES];
  longint clipped_answers;
  longint clipped_judged_one;
  longint clipped_judged_two;
  longint clipped_decided;

  function automatic void model_initialize();
    logic [31:0] table_word;
    for (int i = 0; i < ENTRIES; i++) begin
      model_real[i] = 0;
      model_imaginary[i] = 0;
      model_variance[i] = model_p_init;
    end
    table_word = {model_r_init[15:0], model_q_init[15:0]};
    for (int i = 0; i < TONES; i++) begin
      model_table[0][i] = table_word;
      model_table[1][i] = table_word;
    end
    model_active = 0;
    model_sweep_table = 0;
    model_pending = 1'b0;
    model_line_hold = 1'b0;
  endfunction

  // Restart chosen victim lines
  function automatic void model_initialize_lines(input logic [3:0] lines);
    for (int line = 0; line < LINES; line++)
      if (lines[line])
        for (int i = line * TONES * SLOTS; i < (line + 1) * TONES * SLOTS; i++) begin
          model_real[i] = 0;
          model_imaginary[i] = 0;
          model_variance[i] = model_p_init;
        end
  endfunction

  // Clear the sweep state, which only rst_n does
  function automatic void model_reset();
    model_sweep = 1'b0;
    model_group0_taken = 1'b0;
    model_has_previous = 1'b0;
    model_clean_end = 1'b0;
    model_p_init = 'h4000;
    model_q_init = 'h0040;
    model_r_init = 'h0400;
    model_table_address = 0;
    model_order_errors = 0;
    model_saturations = 0;
    clipped_may0 = 4'b1111;
    clipped_may1 = 4'd0;
    clipped_due = 4'd0;
    model_initialize();
  endfunction

  function automatic void model_take_swap();
    if (model_pending) begin
      model_active ^= 1;
      model_pending = 1'b0;
      swap_taken_ps = now_ps();
    end
  endfunction

  function automatic bit model_in_order(input int tone, input int slot, input bit first, input bit last);
    int next_tone;
    int next_slot;
    if (slot > 2)
      return 1'b0;
    if (last != (tone == TONES - 1 && slot == 2))
      return 1'b0;
    if (first)
      return tone == 0 && slot == 0;
    if (!model_has_previous || model_previous_slot > 2)
      return 1'b0;
    if (model_previous_tone == TONES - 1 && model_previous_slot == 2)
      return 1'b0;
    next_tone = (model_previous_slot == 2) ? model_previous_tone + 1 : model_previous_tone;
    next_slot = (model_previous_slot == 2) ? 0 : model_previous_slot + 1;
    return tone == next_tone && slot == next_slot;
  endfunction

  // Update the model with one accepted word
  function automatic void model_accept(input ingress_t word, output egress_t egress, output bit has_egress,
                                       output bit order_error, output bit first_waits, output logic [3:0] clipped);
    int tone;
    int slot;
    bit first;
    bit last;
    int previous_group;
    int table_select;
    int index;
    logic [31:0] table_word;
    int new_real;
    int new_imaginary;
    int new_variance;
    int y_real;
    int y_imaginary;
    bit saturated;

    tone = int'(word[168:160]);
    slot = int'(word[170:169]);
    first = word[171];
    last = word[172];

    order_error = !model_in_order(tone, slot, first, last);
    first_waits = first && !model_clean_end;
    model_clean_end = last && !order_error;
    if (order_error && model_order_errors < 'hFFFF)
      model_order_errors++;
    previous_group = model_has_previous ? model_previous_tone / 4 : -1;
    model_has_previous = 1'b1;
    model_previous_tone = tone;
    model_previous_slot = slot;

    if (first) begin
      model_take_swap();
      model_sweep = 1'b1;
      model_sweep_table = model_active;
      model_group0_taken = 1'b0;
    end

    if (model_sweep && tone / 4 == GROUPS - 1 && previous_group != GROUPS - 1) begin
      model_take_swap();
      model_group0_taken = 1'b1;
    end

    egress = '0;
    clipped = 4'd0;
    has_egress = slot < SLOTS;
    if (has_egress) begin
      table_select = model_sweep ? model_sweep_table : model_active;
      for (int line = 0; line < LINES; line++) begin
        index = (line * TONES + tone) * SLOTS + slot;
        table_word = model_table[table_select][4 * (tone / 4) + line];
        kalman_update(model_real[index], model_imaginary[index], model_variance[index],
                      int'(table_word[15:0]), int'(table_word[31:16]),
                      estimate_part(word, line, 0), estimate_part(word, line, 1),
                      new_real, new_imaginary, new_variance, y_real, y_imaginary, saturated);
        model_real[index] = new_real;
        model_imaginary[index] = new_imaginary;
        model_variance[index] = new_variance;
        if (saturated && model_saturations < 'hFFFF)
          model_saturations++;
        clipped[line] = saturated;
        egress[32 * line +: 16] = y_real[15:0];
        egress[32 * line + 16 +: 16] = y_imaginary[15:0];
      end
      egress[136:128] = word[168:160];
      egress[138:137] = word[170:169];
      egress[139] = last;
    end

    if (last) begin
      model_sweep = 1'b0;
      model_take_swap();
    end
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      STATUS: return {24'd0, clipped_may1, model_sweep, 1'b0, model_pending, model_active[0]};
      P_INIT: return model_p_init;
      Q_INIT: return model_q_init;
      R_INIT: return model_r_init;
      TABLE_ADDRESS: return model_table_address;
      ORDER_ERRORS: return model_order_errors;
      SATURATIONS: return model_saturations;
      default: return 32'd0;
    endcase
  endfunction

  // The ports fix the edge at which a ring access reaches the register file only to lie after
  // the ring_clk edge that takes the request and before the one that sends its response.
  localparam longint RING_HALF_PS = 20000;

  // Set the flags of an egress word's clipped lines: the register takes them at the next
  // rising edge of clk, unless rst_n comes first
  function automatic void schedule_clipped(input logic [3:0] lines);
    clipped_due |= lines;
    clipped_due_epoch = reset_epoch;
  endfunction

  always @(posedge clk) begin
    if (clipped_due != 4'd0) begin
      if (rst_n === 1'b1 && clipped_due_epoch == reset_epoch)
        for (int line = 0; line < LINES; line++)
          if (clipped_due[line]) begin
            clipped_may0[line] = now_ps() <= clipped_lost_until[line];
            clipped_may1[line] = 1'b1;
            clipped_set_times[line].push_back(now_ps());
            // Keep the sets that a request still in flight can meet
            while (clipped_set_times[line].size() > 0 && clipped_set_times[line][0] < now_ps() - 20000000)
              void'(clipped_set_times[line].pop_front());
          end
      clipped_due = 4'd0;
    end
  end

  // Tell whether a line's flag was set at an edge from low to high, both included
  function automatic bit clipped_set_between(input int line, input longint low, input longint high);
    for (int i = clipped_set_times[line].size() - 1; i >= 0; i--) begin
      if (clipped_set_times[line][i] < low)
        return 1'b0;
      if (clipped_set_times[line][i] <= high)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The flags that may be open: both values possible
  function automatic logic [3:0] clipped_open();
    return clipped_may0 & clipped_may1;
  endfunction

  // Clear the flags written with 1, from the answer of an accepted STATUS write. The clear
  // acts at one edge after the request was taken and before its answer left. A set before
  // that window was cleared, a set after it stands, and a set inside it may meet the clear
  // in its own cycle, where the set wins, or come before it: either value may follow, and
  // the next STATUS read decides which.
  function automatic void clear_clipped(input logic [3:0] lines, input longint sent_ps, input longint answer_ps);
    longint low;
    longint high;
    low = sent_ps + RING_HALF_PS;
    high = answer_ps - RING_HALF_PS;
    for (int line = 0; line < LINES; line++)
      if (lines[line]) begin
        if (clipped_set_between(line, high, answer_ps + 1000000)) begin
          clipped_may0[line] = 1'b0;
          clipped_may1[line] = 1'b1;
        end else if (clipped_set_between(line, low + 1, high - 1)) begin
          clipped_may0[line] = 1'b1;
          clipped_may1[line] = 1'b1;
        end else begin
          clipped_may0[line] = 1'b1;
          clipped_may1[line] = 1'b0;
        end
      end
  endfunction

  // A STATUS write whose answer a ring reset lost may have cleared its flags or not. A request
  // that had already crossed can still reach the register file a few clk edges after the reset,
  // so a set in the next two ring cycles may be cleared as well.
  function automatic void clear_clipped_lost(input logic [3:0] lines);
    clipped_may0 |= lines;
    for (int line = 0; line < LINES; line++)
      if (lines[line])
        clipped_lost_until[line] = now_ps() + 2 * 2 * RING_HALF_PS;
  endfunction

  // Judge every clip flag of every accepted STATUS read. The read sees the flags as they stood
  // at one edge after the request was taken and before its answer left: a set before that
  // window is seen, a set after it is not, and a set inside it may be seen or not. The value
  // read then holds every later read until the next set or clear. A read that crossed a core
  // reset may also see the flags cleared by it.
  function automatic void check_clipped(input ring_record_t record, input logic [31:0] data, input bit crossed_reset,
                                        input longint answer_ps);
    longint low;
    longint high;
    bit may0;
    bit may1;
    bit set_inside;
    string allowed;
    low = record.time_ps + RING_HALF_PS;
    high = answer_ps - RING_HALF_PS;
    for (int line = 0; line < LINES; line++) begin
      may0 = record.clipped_may0[line];
      may1 = record.clipped_may1[line];
      if (clipped_set_between(line, record.time_ps, low)) begin
        may0 = 1'b0;
        may1 = 1'b1;
      end
      set_inside = clipped_set_between(line, low + 1, high - 1);
      if (set_inside)
        may1 = 1'b1;
      if (crossed_reset)
        may0 = 1'b1;
      if (may0 && may1)
        clipped_judged_two++;
      else
        clipped_judged_one++;
      if (!(data[4 + line] === 1'b0 && may0 || data[4 + line] === 1'b1 && may1)) begin
        if (may0 && may1)
          allowed = "0 or 1";
        else
          allowed = may1 ? "1" : "0";
        fail($sformatf("STATUS read %h: the clip flag of victim line %0d (bit %0d) is %b, the ports allow %s",
                       data, line, 4 + line, data[4 + line], allowed));
      end

      // Hold later reads to what this one saw, unless a set since the request was taken stands over it
      if (!crossed_reset && !clipped_set_between(line, low + 1, answer_ps + 1000000) &&
          clipped_may0[line] && clipped_may1[line] && (data[4 + line] === 1'b0 || data[4 + line] === 1'b1)) begin
        clipped_may0[line] = data[4 + line] === 1'b0;
        clipped_may1[line] = data[4 + line] === 1'b1;
        clipped_decided++;
      end
    end
  endfunction

  // Leave the clip flags out where a STATUS value is compared whole
  function automatic logic [31:0] judged_bits(input logic [7:0] address);
    return address == STATUS ? 32'hFFFF_FF0F : 32'hFFFF_FFFF;
  endfunction

  // Ring-side bookkeeping
  ring_item_t ring_queue[$];
  ring_record_t sent [RING_SLOTS];
  bit sent_valid [RING_SLOTS];
  bit refused_at [RING_SLOTS];
  bit result_done [RESULTS];
  int result_status [RESULTS];
  logic [31:0] result_data [RESULTS];
  longint result_label [RESULTS];
  int next_id;

  bit aw_valid;
  ring_record_t aw;
  bit aw_crossed_reset;
  bit aw_reset_early;
  longint last_accepted_label;
  longint last_answer_label;
  longint ring_r2;
  int overrun_count;
  int background_rate;
  longint ring_frames_checked;
  longint refusals_seen;

  // Core-side bookkeeping
  item_t items[$];
  expected_t expected[$];
  int phase;
  int reset_epoch;
  longint release_edge;
  longint reinit_edge;
  bit reinit_in_flight;
  longint last_egress_edge;
  longint last_accept_edge;
  longint accepted_count;
  longint test_start_cycle;
  longint egress_count;
  int sequence_number;
  bit refetch_next;
  bit refetch_after_sweep;
  bit previous_was_slot3;
  bit have_issue;
  longint last_issue;
  int last_issue_slot;
  int last_issue_group;
  longint fetch_issue;
  int fetch_group;
  longint core_busy_from_ps;
  longint core_running_from_ps;
  longint last_core_reset_ps;
  longint ready_low_edges;
  longint ready_fall_edge;
  bit ready_high;
  int ready_low_checks_edge[$];
  int ready_low_checks_seq[$];

  // Line initialization bookkeeping
  bit line_init;
  longint line_end_edge;
  bit line_first_due;
  int line_first_accept;
  int line_first_issue;
  longint last_flag_issue;

  longint sweep_first_accept [TAGS];
  int sweep_limit [TAGS];
  int sweep_measured [TAGS];
  int worst_sweep;
  int next_tag;

  egress_t script_egress [SCRIPT_LINES];
  logic [191:0] script [SCRIPT_LINES];
  int file_next;

  bit offering;
  item_t current;
  bit ready_sample;
  int sample_epoch;
  int idle_left;

  // Compute the latest issue edge allowed for a waiting word
  function automatic longint issue_bound(input expected_t entry, output longint base);
    longint bound;
    bit in_flight;
    int group;
    base = entry.accept + 1;
    if (have_issue && last_issue + 1 > base)
      base = last_issue + 1;
    bound = base;
    group = int'(entry.tone) / 4;
    if (entry.waits) begin
      if (have_issue && last_issue + 21 > bound)
        bound = last_issue + 21;
      bound = bound + (entry.refetch ? 7 : 6);
    end else begin
      in_flight = have_issue && (entry.accept + 1 < last_issue + 23);
      if (in_flight && (entry.accept + 1 > last_issue + 1 || int'(entry.slot) != (last_issue_slot + 1) % 3))
        bound = bound + 2;

      // A wait for Q and R can add two cycles for the bank while write-backs are in flight
      if (entry.refetch) begin
        bound = bound + 7 + (in_flight ? 2 : 0);
      end else if (!have_issue || (group != last_issue_group && group != (last_issue_group + 1) % GROUPS)) begin
        bound = bound + 6 + (in_flight ? 2 : 0);
      end else if (group == (fetch_group + 1) % GROUPS && bound < fetch_issue + 7) begin
        bound = fetch_issue + 7 + (in_flight ? 2 : 0);
      end
    end
    if (entry.after_slot3) begin
      if (have_issue && last_issue + 22 > bound)
        bound = last_issue + 22;
      bound = bound + 8;
    end
    return bound;
  endfunction

  function automatic void book_acceptance(input item_t item, input longint edge_number);
    expected_t entry;
    egress_t egress;
    bit has_egress;
    bit order_error;
    bit first_waits;
    bit late_refetch;
    logic [3:0] clipped;

    // A first flag takes a swap still pending, also after a sweep cut short
    late_refetch = (refetch_after_sweep || model_pending) && item.word[171];
    if (late_refetch)
      refetch_after_sweep = 1'b0;
    model_accept(item.word, egress, has_egress, order_error, first_waits, clipped);
    accepted_count++;
    last_accept_edge = edge_number;

    if (item.tag != 0 && item.word[171])
      sweep_first_accept[item.tag] = edge_number;

    if (item.file_check && has_egress) begin
      if (script_egress[file_next] !== egress)
        fail($sformatf("bench model and tests/cases disagree on egress word %0d: file %h, model %h",
                       file_next, script_egress[file_next], egress));
      file_next++;
    end

    if (trace)
      $display("trace: accept edge %0d tone %0d slot %0d first %0d last %0d error %0d waits %0d refetch %0d",
               edge_number, item.word[168:160], item.word[170:169], item.word[171], item.word[172], order_error,
               first_waits, refetch_next || late_refetch);
    if (has_egress) begin
      entry.word = egress;
      entry.accept = edge_number;
      entry.tone = item.word[168:160];
      entry.slot = item.word[170:169];
      entry.waits = order_error || first_waits;
      entry.after_slot3 = previous_was_slot3;
      entry.refetch = refetch_next || late_refetch;
      entry.tag = item.tag;
      entry.first = item.word[171];
      entry.last = item.word[172];
      entry.clipped = clipped;
      entry.seq = sequence_number;
      sequence_number++;
      refetch_next = 1'b0;
      expected.push_back(entry);
    end
    previous_was_slot3 = !has_egress;

    if (refetch_after_sweep && item.word[172]) begin
      refetch_after_sweep = 1'b0;
      refetch_next = 1'b1;
    end
  endfunction

  function automatic void request_swap();
    swap_request_ps = now_ps();
    if (model_pending)
      return;
    if (!model_sweep && !model_line_hold) begin
      model_active ^= 1;
      swap_taken_ps = now_ps();
      refetch_next = 1'b1;
    end else begin
      model_pending = 1'b1;
      if (model_group0_taken)
        refetch_after_sweep = 1'b1;
    end
  endfunction

  function automatic void check_egress();
    expected_t entry;
    longint base;
    longint bound;
    longint issue;
    int cycles;

    if (eg_valid === 1'b1) begin
      if (phase == PHASE_RESET)
        fail("eg_valid high while rst_n is asserted");
      if (expected.size() == 0)
        fail($sformatf("egress word %h with no word expected", eg_data));
      entry = expected.pop_front();
      if (eg_data !== entry.word) begin
        for (int line = 0; line < LINES; line++)
          if (eg_data[32 * line +: 32] !== entry.word[32 * line +: 32])
            $display("  victim line %0d: expected real %0d imaginary %0d, got real %0d imaginary %0d", line,
                     $signed(entry.word[32 * line +: 16]), $signed(entry.word[32 * line + 16 +: 16]),
                     $signed(eg_data[32 * line +: 16]), $signed(eg_data[32 * line + 16 +: 16]));
        fail($sformatf("egress word for tone %0d slot %0d: expected %h, got %h",
                       entry.tone, entry.slot, entry.word, eg_data));
      end
      schedule_clipped(entry.clipped);

      // Infer the issue edge, which the egress edge follows by 23 cycles
      issue = core_cycle - 23;
      bound = issue_bound(entry, base);
      if (trace)
        $display("trace: egress edge %0d tone %0d slot %0d accepted %0d stall %0d allowed %0d", core_cycle,
                 entry.tone, entry.slot, entry.accept, issue - base, bound - base);
      if (issue < base)
        fail($sformatf("egress word for tone %0d slot %0d after edge %0d, before accept edge %0d + 24 or out of order",
                       entry.tone, entry.slot, core_cycle, entry.accept));
      if (issue > bound)
        fail($sformatf("egress word for tone %0d slot %0d stalled %0d cycles, the promise allows %0d (accepted at edge %0d, left at edge %0d)",
                       entry.tone, entry.slot, issue - base, bound - base, entry.accept, core_cycle));

      // Time the first word after a line initialization
      if (line_first_due && entry.accept > line_end_edge) begin
        line_first_due = 1'b0;
        line_first_accept = int'(entry.accept - line_end_edge);
        line_first_issue = int'(issue - line_end_edge);
        $display("first word after the line initialization: tone %0d slot %0d accepted %0d and issued %0d cycles after in_ready rose",
                 entry.tone, entry.slot, line_first_accept, line_first_issue);
      end
      if (entry.last)
        last_flag_issue = issue;
      if (entry.waits || entry.refetch || !have_issue ||
          (int'(entry.tone) / 4 != last_issue_group && int'(entry.tone) / 4 != (last_issue_group + 1) % GROUPS)) begin
        fetch_issue = issue;
        fetch_group = int'(entry.tone) / 4;
      end
      have_issue = 1'b1;
      last_issue = issue;
      last_issue_slot = int'(entry.slot);
      last_issue_group = int'(entry.tone) / 4;
      last_egress_edge = core_cycle;
      egress_count++;

      while (ready_low_checks_seq.size() > 0 && ready_low_checks_seq[0] <= entry.seq) begin
        if (ready_low_checks_seq[0] == entry.seq && issue < ready_low_checks_edge[0] - 3)
          fail($sformatf("in_ready low at edge %0d while the skid buffer was empty", ready_low_checks_edge[0]));
        void'(ready_low_checks_seq.pop_front());
        void'(ready_low_checks_edge.pop_front());
      end

      if (entry.tag != 0 && entry.last) begin
        cycles = int'(core_cycle - sweep_first_accept[entry.tag] + 1);
        sweep_measured[entry.tag] = cycles;
        $display("sweep %0d took %0d cycles (limit %0d)", entry.tag, cycles, sweep_limit[entry.tag]);
        if (cycles > worst_sweep)
          worst_sweep = cycles;
        if (cycles > sweep_limit[entry.tag])
          fail($sformatf("sweep %0d took %0d cycles, more than %0d", entry.tag, cycles, sweep_limit[entry.tag]));
      end
    end else if (eg_valid !== 1'b0) begin
      fail("eg_valid unknown");
    end

    if (expected.size() > 0) begin
      bound = issue_bound(expected[0], base);
      if (core_cycle > bound + 23)
        fail($sformatf("egress word for tone %0d slot %0d (accepted at edge %0d) missing at edge %0d",
                       expected[0].tone, expected[0].slot, expected[0].accept, core_cycle));
    end
  endfunction

  // Close a line initialization, and take a swap it held at once outside a sweep
  function automatic void end_line_init();
    line_init = 1'b0;
    model_line_hold = 1'b0;
    line_end_edge = core_cycle;
    line_first_due = 1'b1;
    line_first_accept = -1;
    line_first_issue = -1;
    if (model_pending && !model_sweep) begin
      model_take_swap();
      refetch_next = 1'b1;
    end
  endfunction

  function automatic void check_phase();
    if (in_ready === 1'b0 && ready_high)
      ready_fall_edge = core_cycle;
    ready_high = in_ready === 1'b1;

    case (phase)
      PHASE_RESET: begin
        if (in_ready !== 1'b0)
          fail("in_ready not low while rst_n is asserted");
      end
      PHASE_INIT: begin
        if (in_ready === 1'b1) begin
          if (core_cycle < release_edge + 511)
            fail($sformatf("in_ready high %0d cycles after the reset release, before the initialization ends",
                           core_cycle - release_edge));
          $display("initialization done, in_ready high %0d cycles after the reset release", core_cycle - release_edge);
          phase = PHASE_RUNNING;
          core_running_from_ps = now_ps();
          refetch_next = 1'b1;
        end else if (core_cycle > release_edge + 520) begin
          fail("in_ready still low 520 cycles after the reset release");
        end
      end
      PHASE_REINIT: begin
        if (in_ready === 1'b1) begin
          if (core_cycle < reinit_edge + 400 || core_cycle < last_egress_edge + 500)
            fail($sformatf("in_ready high %0d cycles after %s, %0d after the last egress word",
                           core_cycle - reinit_edge, line_init ? "a line initialization" : "REINIT",
                           core_cycle - last_egress_edge));

          // Allow 512 initialization cycles and one to raise in_ready, after the later of the REINIT and the drain
          if (core_cycle > ready_fall_edge + 513 && core_cycle > last_egress_edge + 513)
            fail($sformatf("in_ready high %0d cycles after it fell for %s and %0d after the last egress word, more than 513 after both",
                           core_cycle - ready_fall_edge, line_init ? "a line initialization" : "REINIT",
                           core_cycle - last_egress_edge));
          if (line_init) begin
            $display("line initialization done, in_ready high %0d cycles after it fell and %0d after the last egress word",
                     core_cycle - ready_fall_edge, core_cycle - last_egress_edge);
            end_line_init();
          end else begin
            $display("REINIT done, in_ready high %0d cycles after it fell and %0d after the last egress word",
                     core_cycle - ready_fall_edge, core_cycle - last_egress_edge);
            refetch_next = 1'b1;
          end
          phase = PHASE_RUNNING;
          core_running_from_ps = now_ps();
        end else if (core_cycle > reinit_edge + 700) begin
          fail($sformatf("in_ready still low 700 cycles after %s", line_init ? "a line initialization" : "REINIT"));
        end
      end
      default: begin
        if (in_ready === 1'b0 && !reinit_in_flight) begin
          ready_low_edges++;
          if (expected.size() == 0) begin
            if (core_cycle + 1 - last_accept_edge > 40)
              fail("in_ready low with nothing in the block");
          end else begin
            ready_low_checks_edge.push_back(int'(core_cycle + 1));
            ready_low_checks_seq.push_back(expected[$].seq);
          end
        end else if (in_ready !== 1'b1 && in_ready !== 1'b0) begin
          fail("in_ready unknown");
        end
      end
    endcase
  endfunction

  // Drive ingress on the falling edge, away from the design's registers and clock gates.
  // Sample in_ready just after driving, so its value is the one the next rising edge sees.
  task automatic ingress_step();
    item_t item;
    if (offering && ready_sample && sample_epoch == reset_epoch && rst_n === 1'b1) begin
      book_acceptance(current, core_cycle);
      offering = 1'b0;
    end
    if (!offering && idle_left == 0 && items.size() > 0) begin
      item = items.pop_front();
      if (item.idle)
        idle_left = int'(item.count);
      else begin
        current = item;
        offering = 1'b1;
      end
    end
    if (!offering && idle_left > 0)
      idle_left--;
    in_valid = offering;
    in_data = offering ? current.word : next_junk();
    #0.01;
    ready_sample = (in_ready === 1'b1);
    sample_epoch = reset_epoch;
  endtask

  // Stop a test that hangs. Each test's limit is given in core cycles at the 8.333 ns
  // period. A test paced by ring_clk takes more core cycles at a shorter core period, and
  // one paced by clk takes longer at a longer period, so the watchdog fires only once
  // both the core cycles and the time of that many cycles at 8.333 ns have passed.
  localparam real WATCHDOG_PERIOD_NS = 8.333;
  longint test_start_ps;
  longint watchdog_peak;

  function automatic void watchdog();
    longint cycles;
    longint scaled;
    cycles = core_cycle - test_start_cycle;
    scaled = longint'($ceil(real'(now_ps() - test_start_ps) / (WATCHDOG_PERIOD_NS * 1000.0)));
    if (cycles < scaled)
      scaled = cycles;
    if (scaled > watchdog_peak)
      watchdog_peak = scaled;
    if (scaled > cycle_limit)
      fail($sformatf("watchdog: %0d core cycles and %0.1f us", cycle_limit, cycle_limit * WATCHDOG_PERIOD_NS / 1000.0));
  endfunction

  initial begin : core_loop
    @(negedge clk);
    forever begin
      if (checks_on) begin
        check_egress();
        check_phase();
      end
      ingress_step();
      watchdog();
      @(negedge clk);
    end
  end

  // Follow the core reset
  initial begin : core_reset_watch
    forever begin
      wait (rst_n === 1'b0);
      reset_epoch++;
      phase = PHASE_RESET;
      model_reset();
      expected.delete();
      ready_low_checks_edge.delete();
      ready_low_checks_seq.delete();
      have_issue = 1'b0;
      fetch_group = -2;
      previous_was_slot3 = 1'b0;
      refetch_after_sweep = 1'b0;
      reinit_in_flight = 1'b0;
      line_init = 1'b0;
      line_first_due = 1'b0;
      core_busy_from_ps = now_ps();
      last_core_reset_ps = now_ps();
      if (aw_valid)
        aw_crossed_reset = 1'b1;
      wait (rst_n === 1'b1);
      release_edge = core_cycle + 2;
      phase = PHASE_INIT;
    end
  end

  function automatic bit is_request(input frame_t frame);
    return frame[47:44] == NODE && (frame[43:42] == OP_WRITE || frame[43:42] == OP_READ);
  endfunction

  function automatic bit is_response_for(input frame_t frame, input frame_t request);
    if (frame[47:44] != NODE || frame[43:42] != OP_RESPONSE || frame[39:32] != request[39:32])
      return 1'b0;
    if (request[43:42] == OP_WRITE && frame[31:0] != request[31:0])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void finish_result(input int id, input int status, input logic [31:0] data, input longint label);
    if (id < 0)
      return;
    result_done[id % RESULTS] = 1'b1;
    result_status[id % RESULTS] = status;
    result_data[id % RESULTS] = data;
    result_label[id % RESULTS] = label;
  endfunction

  // Decide the answer a request must get, seen from its answer slot
  function automatic logic [2:0] required_outcome(input ring_record_t record, output string why);
    bit busy;
    bit running;
    why = "";
    if (record.item.expect_outcome != EXPECT_AUTO) begin
      why = "set by the case";
      return record.item.expect_outcome;
    end
    if (aw_valid || last_answer_label >= record.label + 1) begin
      why = "the previous accepted request was not answered";
      return EXPECT_REFUSE;
    end
    if (record.label <= ring_r2 + 2) begin
      why = "the ring side cannot see the acknowledge in the two cycles after its reset";
      return EXPECT_REFUSE;
    end
    busy = core_busy_from_ps <= record.time_ps - 200000 &&
           (core_running_from_ps < core_busy_from_ps || core_running_from_ps > record.time_ps + 100000);
    if (busy) begin
      why = "the core is in reset or initializing";
      return EXPECT_REFUSE;
    end
    running = core_running_from_ps > core_busy_from_ps && record.time_ps >= core_running_from_ps + 200000;
    if (!running)
      return EXPECT_EITHER;
    if (record.item.frame[43:42] == OP_WRITE && record.item.frame[39:32] == TABLE_DATA) begin
      if (model_pending && record.time_ps >= swap_request_ps + 480000) begin
        why = "TABLE_DATA write while a swap is pending";
        return EXPECT_REFUSE;
      end
      if (model_pending || record.time_ps < swap_taken_ps + 600000)
        return EXPECT_EITHER;
    end
    if (record.label >= last_accepted_label + 12) begin
      why = "12 or more cycles after the previous accepted request, to a running core";
      return EXPECT_ACCEPT;
    end
    return EXPECT_EITHER;
  endfunction

  function automatic void apply_write(input frame_t frame, input longint sent_ps, input longint answer_ps);
    logic [31:0] data;
    bit line_request;
    data = frame[31:0];
    case (frame[39:32])
      CONTROL: begin
        // A line initialization holds a swap requested in the same write
        line_request = !data[1] && data[5:2] != 4'd0;
        if (line_request)
          model_line_hold = 1'b1;
        if (data[0])
          request_swap();
        if (data[1]) begin
          model_initialize();
          phase = PHASE_REINIT;
          reinit_edge = core_cycle;
          reinit_in_flight = 1'b0;
          core_busy_from_ps = now_ps() + 500000;
          refetch_next = 1'b1;
          line_first_due = 1'b0;
        end else if (line_request) begin
          model_initialize_lines(data[5:2]);
          line_init = 1'b1;
          phase = PHASE_REINIT;
          reinit_edge = core_cycle;
          reinit_in_flight = 1'b0;
          core_busy_from_ps = now_ps() + 500000;
        end
      end
      P_INIT: model_p_init = int'(data[15:0]);
      Q_INIT: model_q_init = int'(data[15:0]);
      R_INIT: model_r_init = int'(data[15:0]);
      TABLE_ADDRESS: model_table_address = int'(data[8:0]);
      TABLE_DATA: begin
        if (model_pending)
          fail("TABLE_DATA write accepted while the model holds a pending swap");
        model_table[model_active ^ 1][model_table_address] = data;
        model_table_address = (model_table_address + 1) % TONES;
      end
      ORDER_ERRORS: model_order_errors = 0;
      SATURATIONS: model_saturations = 0;
      STATUS: clear_clipped(data[7:4], sent_ps, answer_ps);
      default: ;
    endcase
  endfunction

  function automatic void check_read_data(input ring_record_t record, input logic [31:0] data);
    logic [31:0] want;
    logic [31:0] judged;
    judged = judged_bits(record.item.frame[39:32]);
    case (record.item.data_mode)
      DATA_MODEL: begin
        want = model_read(record.item.frame[39:32]);
        if ((data & judged) !== (want & judged))
          fail($sformatf("read of register %h returned %h, expected %h", record.item.frame[39:32], data, want));
      end
      DATA_EXPLICIT: begin
        if ((data & record.item.mask & judged) !== (record.item.expected & record.item.mask & judged))
          fail($sformatf("read of register %h returned %h, expected %h under mask %h", record.item.frame[39:32],
                         data, record.item.expected, record.item.mask));
      end
      default: ;
    endcase
  endfunction

  // Check one ring_out slot against the frames sent two cycles before
  function automatic void ring_observe(input longint label);
    bit frame_valid;
    frame_t frame;
    bit consumed;
    ring_record_t record;
    logic [2:0] outcome;
    string why;
    int slot;
    int recent;

    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid unknown");
    frame_valid = ring_out_valid === 1'b1;
    frame = ring_out_data;
    consumed = 1'b0;
    if (trace && frame_valid)
      $display("trace: ring_out cycle %0d %h", label, frame);

    if (frame_valid && (ring_rst_n !== 1'b1 || label <= ring_r2))
      fail("ring_out_valid high during the ring reset or the two cycles after it");

    slot = int'((label - 2) % RING_SLOTS);
    if (sent_valid[slot] && sent[slot].label == label - 2) begin
      record = sent[slot];
      sent_valid[slot] = 1'b0;
      if (record.dropped) begin
        finish_result(record.item.id, STATUS_LOST, 32'd0, label);
      end else if (!is_request(record.item.frame)) begin
        if (frame_valid && frame === record.item.frame) begin
          consumed = 1'b1;
          ring_frames_checked++;
          finish_result(record.item.id, STATUS_FORWARDED, 32'd0, label);
        end else if (!record.lost) begin
          fail($sformatf("frame %h shown in ring cycle %0d not forwarded unchanged in cycle %0d (got %s)",
                         record.item.frame, label - 2, label, frame_valid ? $sformatf("%h", frame) : "nothing"));
        end else begin
          finish_result(record.item.id, STATUS_LOST, 32'd0, label);
        end
      end else if (record.item.frame[39:32] == OVERRUNS) begin
        if (frame_valid && is_response_for(frame, record.item.frame) && frame[41:40] == 2'd0) begin
          consumed = 1'b1;
          ring_frames_checked++;
          if (record.item.frame[43:42] == OP_READ) begin
            recent = int'(refused_at[(label - 3) % RING_SLOTS]) + int'(refused_at[(label - 4) % RING_SLOTS]);
            if (frame[31:16] != 16'd0 || int'(frame[15:0]) > overrun_count || int'(frame[15:0]) < overrun_count - recent)
              fail($sformatf("OVERRUNS read %0d, expected %0d", frame[31:0], overrun_count));
          end else begin
            overrun_count = 0;
          end
          finish_result(record.item.id, STATUS_ACCEPTED, frame[31:0], label);
        end else if (!record.lost) begin
          fail($sformatf("OVERRUNS access from ring cycle %0d not answered accepted in cycle %0d", label - 2, label));
        end else begin
          finish_result(record.item.id, STATUS_LOST, 32'd0, label);
        end
      end else if (frame_valid && is_response_for(frame, record.item.frame) && frame[41:40] == 2'd1) begin
        outcome = required_outcome(record, why);
        if (outcome == EXPECT_ACCEPT)
          fail($sformatf("request %h from ring cycle %0d answered not accepted, but %s",
                         record.item.frame, label - 2, why));
        consumed = 1'b1;
        ring_frames_checked++;
        refusals_seen++;
        if (overrun_count < 'hFFFF)
          overrun_count++;
        refused_at[slot] = 1'b1;
        finish_result(record.item.id, STATUS_REFUSED, frame[31:0], label);
      end else if (record.lost) begin
        finish_result(record.item.id, STATUS_LOST, 32'd0, label);
      end else begin
        outcome = required_outcome(record, why);
        if (outcome == EXPECT_REFUSE)
          fail($sformatf("request %h from ring cycle %0d not answered not accepted in cycle %0d, but %s",
                         record.item.frame, label - 2, label, why));
        aw = record;
        aw_valid = 1'b1;
        aw_crossed_reset = last_core_reset_ps >= record.time_ps - 100000;

        // A core reset before the core can sample the request leaves it no way to answer
        aw_reset_early = aw_crossed_reset && last_core_reset_ps <= record.time_ps + 65000;
        last_accepted_label = record.label;
      end
    end

    if (frame_valid && !consumed) begin
      if (aw_valid && is_response_for(frame, aw.item.frame) && label >= aw.label + (aw_crossed_reset ? 3 : 5) &&
          (frame[41:40] == 2'd0 || (frame[41:40] == 2'd1 && aw_crossed_reset))) begin
        ring_frames_checked++;
        aw_valid = 1'b0;
        if (aw_reset_early && frame[41:40] != 2'd1)
          fail($sformatf("request %h from ring cycle %0d, cut off by a core reset before it rose, answered accepted",
                         aw.item.frame, aw.label));
        last_answer_label = label;
        if (frame[41:40] == 2'd1) begin
          refusals_seen++;
          if (overrun_count < 'hFFFF)
            overrun_count++;
          finish_result(aw.item.id, STATUS_REFUSED, frame[31:0], label);
        end else begin
          if (aw.item.frame[43:42] == OP_READ && aw.item.frame[39:32] == STATUS) begin
            clipped_answers++;
            check_clipped(aw, frame[31:0], aw_crossed_reset, now_ps());
          end
          if (aw.item.frame[43:42] == OP_READ && !aw_crossed_reset)
            check_read_data(aw, frame[31:0]);
          if (aw.item.frame[43:42] == OP_WRITE && !aw_crossed_reset)
            apply_write(aw.item.frame, aw.time_ps, now_ps());
          finish_result(aw.item.id, STATUS_ACCEPTED, frame[31:0], label);
        end
      end else begin
        fail($sformatf("unexpected frame %h on ring_out in ring cycle %0d", frame, label));
      end
    end else if (aw_valid && !frame_valid) begin
      if (!aw_crossed_reset && !aw.item.relaxed && label >= aw.label + 8)
        fail($sformatf("response to request %h from ring cycle %0d not sent in free cycle %0d",
                       aw.item.frame, aw.label, label));
      if (label > aw.label + 160)
        fail($sformatf("no response to request %h from ring cycle %0d", aw.item.frame, aw.label));
    end
  endfunction

  function automatic bit ring_may_send(input ring_item_t item, input longint label);
    int previous;
    if (label < item.not_before)
      return 1'b0;
    if (item.immediate || !is_request(item.frame))
      return 1'b1;
    for (int back = 1; back <= 2; back++) begin
      previous = int'((label - back) % RING_SLOTS);
      if (sent_valid[previous] && sent[previous].label == label - back && is_request(sent[previous].item.frame))
        return 1'b0;
    end
    return !aw_valid && label >= last_accepted_label + 12 && label >= ring_r2 + 3;
  endfunction

  function automatic frame_t random_forward_frame();
    frame_t frame;
    logic [3:0] node;
    frame = {next_random(), next_random()};
    node = frame[47:44];
    if (node == NODE && (frame[43:42] == OP_WRITE || frame[43:42] == OP_READ))
      frame[47:44] = 4'd5;
    return frame;
  endfunction

  function automatic void ring_drive(input longint label);
    ring_item_t item;
    ring_record_t record;
    bit send;
    int slot;

    send = 1'b0;
    if (ring_queue.size() > 0 && ring_may_send(ring_queue[0], label)) begin
      item = ring_queue.pop_front();
      send = 1'b1;
    end else if (background_rate > 0 && random_range(1, 100) <= background_rate) begin
      item = '0;
      item.frame = random_forward_frame();
      item.id = -1;
      send = 1'b1;
    end

    slot = int'(label % RING_SLOTS);
    refused_at[slot] = 1'b0;
    sent_valid[slot] = send;
    if (send) begin
      record.item = item;
      record.label = label;
      record.time_ps = now_ps();
      record.dropped = ring_rst_n !== 1'b1 || label <= ring_r2;
      record.clipped_may0 = clipped_may0;
      record.clipped_may1 = clipped_may1;
      record.lost = 1'b0;
      sent[slot] = record;
      if (trace)
        $display("trace: ring_in cycle %0d %h%s", label, item.frame, record.dropped ? " dropped" : "");
      ring_in_valid = 1'b1;
      ring_in_data = item.frame;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {next_random(), next_random()};
    end
  endfunction

  initial begin : ring_loop
    @(negedge ring_clk);
    forever begin
      if (checks_on)
        ring_observe(ring_cycle + 1);
      ring_drive(ring_cycle + 1);
      @(negedge ring_clk);
    end
  end

  // Follow the ring reset
  initial begin : ring_reset_watch
    forever begin
      wait (ring_rst_n === 1'b0);
      // A STATUS write that the reset cuts off may have crossed and cleared its flags
      for (int i = 0; i < RING_SLOTS; i++)
        if (sent_valid[i] && sent[i].label >= ring_cycle - 1) begin
          sent[i].lost = 1'b1;
          if (is_request(sent[i].item.frame) && sent[i].item.frame[43:42] == OP_WRITE &&
              sent[i].item.frame[39:32] == STATUS)
            clear_clipped_lost(sent[i].item.frame[7:4]);
        end
      if (aw_valid) begin
        if (aw.item.frame[43:42] == OP_WRITE && aw.item.frame[39:32] == STATUS)
          clear_clipped_lost(aw.item.frame[7:4]);
        aw_valid = 1'b0;
        finish_result(aw.item.id, STATUS_LOST, 32'd0, ring_cycle);
      end
      overrun_count = 0;
      wait (ring_rst_n === 1'b1);
      ring_r2 = ring_cycle + 2;
      if (trace)
        $display("trace: ring reset released, cycles %0d and %0d dropped", ring_r2 - 1, ring_r2);
    end
  end

  // Sequencer helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void random_estimates(output int values [8]);
    int choice;
    for (int i = 0; i < 8; i++) begin
      choice = random_range(0, 19);
      if (choice == 0)
        values[i] = COEFFICIENT_MAX;
      else if (choice == 1)
        values[i] = COEFFICIENT_MIN;
      else
        values[i] = random_range(COEFFICIENT_MIN, COEFFICIENT_MAX);
    end
  endfunction

  function automatic ingress_t make_word(input int tone, input int slot, input bit first, input bit last);
    int values [8];
    random_estimates(values);
    return pack_ingress(values, tone, slot, first, last);
  endfunction

  function automatic void push_word(input ingress_t word, input int tag);
    item_t item;
    item = '0;
    item.tag = tag[7:0];
    item.word = word;
    items.push_back(item);
  endfunction

  function automatic void push_idle(input int count);
    item_t item;
    if (count <= 0)
      return;
    item = '0;
    item.idle = 1'b1;
    item.count = count[15:0];
    items.push_back(item);
  endfunction

  // Queue the words of tones first_tone to last_tone in sweep order
  function automatic void push_tones(input int first_tone, input int last_tone, input bit first_flag,
                                     input bit last_flag, input int tag, input int gap_percent = 0,
                                     input int gap_max = 3);
    for (int tone = first_tone; tone <= last_tone; tone++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (gap_percent > 0 && random_range(1, 100) <= gap_percent)
          push_idle(random_range(1, gap_max));
        push_word(make_word(tone, slot, first_flag && tone == 0 && slot == 0,
                            last_flag && tone == TONES - 1 && slot == 2), tag);
      end
  endfunction

  function automatic int new_tag(input int limit);
    next_tag++;
    if (next_tag >= TAGS)
      next_tag = 1;
    sweep_limit[next_tag] = limit;
    sweep_measured[next_tag] = 0;
    return next_tag;
  endfunction

  function automatic void push_sweep(input int limit, input int gap_percent = 0);
    push_tones(0, TONES - 1, 1'b1, 1'b1, new_tag(limit), gap_percent);
  endfunction

  task automatic wait_ingress();
    longint start;
    start = core_cycle;
    while (items.size() > 0 || offering || idle_left > 0) begin
      @(posedge clk);
      if (core_cycle - start > 20000)
        fail("ingress words not taken");
    end
  endtask

  task automatic wait_accepted(input longint count);
    longint start;
    start = core_cycle;
    while (accepted_count < count) begin
      @(posedge clk);
      if (core_cycle - start > 20000)
        fail("ingress words not taken");
    end
  endtask

  task automatic drain();
    longint start;
    wait_ingress();
    start = core_cycle;
    while (expected.size() > 0) begin
      @(posedge clk);
      if (core_cycle - start > 3000)
        fail("egress words not drained");
    end
    wait_cycles(25);
  endtask

  task automatic wait_running();
    longint start;
    start = core_cycle;
    while (phase != PHASE_RUNNING) begin
      @(posedge clk);
      if (core_cycle - start > 2000)
        fail("core not running");
    end
    wait_ring_cycles(6);
  endtask

  task automatic ring_send(input frame_t frame, input logic [2:0] outcome, input logic [1:0] data_mode,
                           input logic [31:0] expected_data, input bit immediate, input bit relaxed,
                           input longint not_before, output int id, input logic [31:0] mask = 32'hFFFFFFFF);
    ring_item_t item;
    item.frame = frame;
    item.expect_outcome = outcome;
    item.data_mode = data_mode;
    item.expected = expected_data;
    item.mask = mask;
    item.immediate = immediate;
    item.relaxed = relaxed;
    item.not_before = not_before;
    item.id = next_id;
    result_done[next_id % RESULTS] = 1'b0;
    id = next_id;
    next_id++;
    ring_queue.push_back(item);
  endtask

  task automatic ring_wait(input int id, output int status, output logic [31:0] data);
    longint start;
    start = ring_cycle;
    while (!result_done[id % RESULTS]) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400)
        fail($sformatf("ring request %0d never resolved", id));
    end
    status = result_status[id % RESULTS];
    data = result_data[id % RESULTS];
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             input logic [2:0] outcome, input logic [1:0] data_mode, input logic [31:0] expected_data,
                             output int status, output logic [31:0] read_data);
    int id;
    ring_send(make_frame(NODE, op, 2'd0, address, data), outcome, data_mode, expected_data, 1'b0, 1'b0, 0, id);
    ring_wait(id, status, read_data);
  endtask

  function automatic bit starts_initialization(input logic [31:0] data);
    return data[1] || data[5:2] != 4'd0;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [2:0] outcome = EXPECT_ACCEPT);
    int status;
    logic [31:0] read_data;
    if (address == CONTROL && starts_initialization(data))
      reinit_in_flight = 1'b1;
    ring_access(OP_WRITE, address, data, outcome, DATA_ANY, 32'd0, status, read_data);
    if (outcome == EXPECT_ACCEPT && status != STATUS_ACCEPTED)
      fail($sformatf("write of %h to register %h not accepted", data, address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int status;
    ring_access(OP_READ, address, 32'd0, EXPECT_ACCEPT, DATA_ANY, 32'd0, status, value);
    if (status != STATUS_ACCEPTED)
      fail($sformatf("read of register %h not accepted", address));
  endtask

  task automatic reg_check(input logic [7:0] address);
    int status;
    logic [31:0] value;
    ring_access(OP_READ, address, 32'd0, EXPECT_ACCEPT, DATA_MODEL, 32'd0, status, value);
    if (status != STATUS_ACCEPTED)
      fail($sformatf("read of register %h not accepted", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    int id;
    int status;
    logic [31:0] value;
    ring_send(make_frame(NODE, OP_READ, 2'd0, address, 32'd0), EXPECT_ACCEPT, DATA_EXPLICIT, want, 1'b0, 1'b0, 0,
              id, mask);
    ring_wait(id, status, value);
    if (status != STATUS_ACCEPTED)
      fail($sformatf("read of register %h not accepted", address));
  endtask

  task automatic load_shadow(input int address, input int count);
    reg_write(TABLE_ADDRESS, address);
    for (int i = 0; i < count; i++)
      reg_write(TABLE_DATA, next_random());
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    #1.3;
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    #1.3;
    rst_n = 1'b1;
  endtask

  // Release just after a rising edge so the next two ring cycles are known
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b0;
    wait_ring_cycles(cycles);
    #3.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_idle();
    longint start;
    start = ring_cycle;
    while (ring_queue.size() > 0 || aw_valid) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 2000)
        fail("ring requests not finished");
    end
    wait_ring_cycles(4);
  endtask

  `include "bvct_tb_cases.svh"

  // Run one test by name
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "gaps": test_gaps();
      "phases": test_phases();
      "cutshort": test_cutshort();
      "order": test_order();
      "swap": test_swap();
      "ring": test_ring();
      "reset": test_reset();
      "xcore": test_crossing_core();
      "xring": test_crossing_ring();
      "vectors": test_vectors();
      "random": test_random();
      "line_between": test_line_between();
      "line_cut": test_line_cut();
      "line_refused": test_line_refused();
      "line_swap": test_line_swap();
      "line_reinit": test_line_reinit();
      "line_ingress": test_line_ingress();
      "line_workload": test_line_workload();
      "line_reset": test_line_reset();
      "clip_flags": test_clip_flags();
      "clip_ceiling": test_clip_ceiling();
      "clip_timing": test_clip_timing();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Start the next test of a run from both resets
  task automatic restart();
    drain();
    background_rate = 0;
    wait_ring_idle();
    core_reset(6);
    ring_reset(3);
    wait_running();
    wait_ring_cycles(4);
    accepted_count = 0;
    test_start_cycle = core_cycle;
    test_start_ps = now_ps();
    watchdog_peak = 0;
  endtask

  // Run the selected tests
  initial begin : sequencer
    string names[$];
    int start;
    checks_on = 1'b0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    junk_state = random_state ^ 32'h5bd1e995;
    cycle_limit = 30000;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    items.delete();
    expected.delete();
    ring_queue.delete();
    for (int i = 0; i < RING_SLOTS; i++) begin
      sent_valid[i] = 1'b0;
      refused_at[i] = 1'b0;
    end
    for (int i = 0; i < RESULTS; i++)
      result_done[i] = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      sweep_first_accept[i] = 0;
      sweep_limit[i] = 0;
      sweep_measured[i] = 0;
    end
    phase = PHASE_RESET;
    reset_epoch = 0;
    release_edge = 0;
    reinit_edge = 0;
    reinit_in_flight = 1'b0;
    test_start_cycle = 0;
    test_start_ps = 0;
    watchdog_peak = 0;
    line_init = 1'b0;
    line_first_due = 1'b0;
    line_first_accept = -1;
    line_first_issue = -1;
    last_flag_issue = 0;
    last_egress_edge = 0;
    last_accept_edge = 0;
    accepted_count = 0;
    egress_count = 0;
    sequence_number = 0;
    refetch_next = 1'b1;
    refetch_after_sweep = 1'b0;
    previous_was_slot3 = 1'b0;
    have_issue = 1'b0;
    last_issue = 0;
    last_issue_slot = 0;
    last_issue_group = 0;
    fetch_issue = -100;
    fetch_group = -2;
    core_busy_from_ps = 0;
    core_running_from_ps = -1;
    last_core_reset_ps = 0;
    ready_low_edges = 0;
    ready_fall_edge = 0;
    ready_high = 1'b0;
    worst_sweep = 0;
    next_tag = 0;
    file_next = 0;
    offering = 1'b0;
    ready_sample = 1'b0;
    sample_epoch = 0;
    idle_left = 0;
    next_id = 0;
    aw_valid = 1'b0;
    aw_crossed_reset = 1'b0;
    aw_reset_early = 1'b0;
    last_accepted_label = -100;
    last_answer_label = -100;
    ring_r2 = 1000000;
    overrun_count = 0;
    background_rate = 0;
    ring_frames_checked = 0;
    refusals_seen = 0;
    swap_request_ps = 0;
    swap_taken_ps = 0;
    clipped_answers = 0;
    clipped_judged_one = 0;
    clipped_judged_two = 0;
    clipped_decided = 0;
    model_reset();

    $display("bench: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clock_period);

    // Apply both resets before judging any output
    #1;
    checks_on = 1'b1;
    wait_cycles(6);
    #1.3;
    rst_n = 1'b1;
    wait_ring_cycles(2);
    #3.1;
    ring_rst_n = 1'b1;
    wait_running();
    wait_ring_cycles(4);

    // Split a comma-separated list and run its tests in turn
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0)
        restart();
      $display("bench: running %s", names[i]);
      run_test(names[i]);
      $display("bench: %s took %0d of the watchdog's %0d core cycles", names[i], watchdog_peak, cycle_limit);
    end

    // Drain and close
    drain();
    background_rate = 0;
    wait_ring_idle();
    wait_ring_cycles(4);
    if (expected.size() != 0)
      fail("egress words missing at the end");
    $display("checked %0d egress words, %0d ring frames, %0d not-accepted answers, in_ready low on %0d edges",
             egress_count, ring_frames_checked, refusals_seen, ready_low_edges);
    $display("checked the clip flags at %0d STATUS reads: %0d flags judged, %0d against one allowed value and %0d against two, %0d open values decided by a read, %0d flags left unjudged",
             clipped_answers, clipped_judged_one + clipped_judged_two, clipped_judged_one, clipped_judged_two,
             clipped_decided, LINES * clipped_answers - clipped_judged_one - clipped_judged_two);
    if (clipped_judged_one + clipped_judged_two != LINES * clipped_answers)
      fail($sformatf("%0d clip flags left unjudged", LINES * clipped_answers - clipped_judged_one - clipped_judged_two));
    if (failures > 0)
      $fatal(1, "%0d failures", failures);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
