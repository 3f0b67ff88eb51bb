// Bitterling-VCT bench cases

  localparam int SWEEP_WORDS = TONES * SLOTS;

  task automatic announce(input string name, input longint count);
    wait_accepted(count);
    start_case(name);
  endtask

  // Drop queued and offered words while rst_n is asserted
  function automatic void flush_ingress();
    items.delete();
    offering = 1'b0;
    idle_left = 0;
  endfunction

  task automatic write_nowait(input logic [7:0] address, input logic [31:0] data, input logic [2:0] outcome,
                              input bit immediate, output int id);
    ring_send(make_frame(NODE, OP_WRITE, 2'd0, address, data), outcome, DATA_ANY, 32'd0, immediate, 1'b0, 0, id);
  endtask

  task automatic read_nowait(input logic [7:0] address, input logic [2:0] outcome, input bit immediate,
                             output int id, input logic [1:0] data_mode = DATA_MODEL);
    ring_send(make_frame(NODE, OP_READ, 2'd0, address, 32'd0), outcome, data_mode, 32'd0, immediate, 1'b0, 0, id);
  endtask

  task automatic forward_nowait(input frame_t frame, input longint not_before, output int id);
    ring_send(frame, EXPECT_AUTO, DATA_ANY, 32'd0, 1'b1, 1'b0, not_before, id);
  endtask

  task automatic expect_status(input int id, input int want, input string what);
    int status;
    logic [31:0] data;
    ring_wait(id, status, data);
    if (status != want)
      fail($sformatf("%s: ring outcome %0d, expected %0d", what, status, want));
  endtask

  task automatic report_outcome(input int id);
    int status;
    logic [31:0] data;
    ring_wait(id, status, data);
    case (status)
      STATUS_ACCEPTED: $display("request answered accepted in ring cycle %0d", result_label[id % RESULTS]);
      STATUS_REFUSED: $display("request answered not accepted in ring cycle %0d", result_label[id % RESULTS]);
      default: $display("request lost in the reset");
    endcase
  endtask

  task automatic core_reset_at(input real delay, input int cycles);
    #(delay);
    rst_n = 1'b0;
    flush_ingress();
    wait_cycles(cycles);
    @(negedge clk);
    #1.3;
    rst_n = 1'b1;
    #0.01;
  endtask

  task automatic ring_reset_at(input real delay, input int cycles);
    #(delay);
    ring_rst_n = 1'b0;
    wait_ring_cycles(cycles);
    #3.1;
    ring_rst_n = 1'b1;
    #0.01;
  endtask

  // Sustained back-to-back sweeps for throughput and power
  task automatic test_workload();
    cycle_limit = 16000;
    start_case("workload");
    background_rate = 10;
    for (int i = 0; i < 8; i++)
      push_sweep(1562);

    wait_accepted(300);
    load_shadow(0, 16);
    load_shadow(300, 8);
    reg_check(P_INIT);

    wait_accepted(2 * SWEEP_WORDS + 600);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hA);

    wait_accepted(3 * SWEEP_WORDS + 300);
    reg_expect(STATUS, 32'h9);
    load_shadow(4, 8);

    wait_accepted(5 * SWEEP_WORDS + 300);
    reg_check(TABLE_ADDRESS);

    drain();
    reg_check(ORDER_ERRORS);
    reg_check(SATURATIONS);
    $display("FIGURE sweep_cycles %0d", worst_sweep);
  endtask

  // Gaps in in_valid and back-pressure
  task automatic test_gaps();
    int tag;
    int index;
    longint base;
    cycle_limit = 12000;

    start_case("gaps_random_valid");
    push_tones(0, TONES - 1, 1'b1, 1'b1, new_tag(4000), 25, 4);
    drain();

    start_case("gaps_100_105_121_to_123");
    tag = new_tag(1560 + 5 + 2 * 3);
    index = 0;
    for (int tone = 0; tone < TONES; tone++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (index == 100 || index == 104)
          push_idle(1);
        if (index == 119)
          push_idle(3);
        push_word(make_word(tone, slot, tone == 0 && slot == 0, tone == TONES - 1 && slot == 2), tag);
        index++;
      end
    drain();

    start_case("gaps_single_cycle_every_word");
    for (int tone = 0; tone < 40; tone++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        push_word(make_word(tone, slot, tone == 0 && slot == 0, 1'b0), 0);
        push_idle(1 + (tone + slot) % 3);
      end
    drain();

    start_case("backpressure_cut_short");
    base = ready_low_edges;
    push_tones(0, 9, 1'b1, 1'b0, 0);
    push_tones(0, 30, 1'b1, 1'b0, 0);
    push_tones(0, 3, 1'b1, 1'b0, 0);
    push_tones(0, 60, 1'b1, 1'b0, 0, 30, 2);
    wait_ingress();
    if (ready_low_edges == base)
      fail("in_ready never went low under back-pressure");
    drain();

    start_case("backpressure_toggle_valid");
    push_tones(0, 5, 1'b1, 1'b0, 0);
    for (int tone = 0; tone < 20; tone++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        push_word(make_word(tone, slot, tone == 0 && slot == 0, 1'b0), 0);
        if (slot == 1)
          push_idle(1);
      end
    push_tones(20, TONES - 1, 1'b0, 1'b1, 0, 10, 2);
    drain();
    reg_expect(ORDER_ERRORS, 32'd0);
  endtask

  // DR3: sweeps started after idle in each rotation phase
  task automatic test_phases();
    cycle_limit = 14000;
    start_case("dr3_first_sweep");
    push_sweep(1562);
    for (int k = 0; k < 3; k++) begin
      push_idle(40 + k);
      push_sweep(1560);
    end
    for (int k = 0; k < 3; k++) begin
      push_idle(1 + k);
      push_sweep(1562);
    end
    for (int k = 0; k < 3; k++)
      announce($sformatf("dr3_after_idle_phase_%0d", k), (k + 1) * SWEEP_WORDS);
    for (int k = 0; k < 3; k++)
      announce($sformatf("dr3_with_write_backs_in_flight_phase_%0d", k), (k + 4) * SWEEP_WORDS);
    drain();
    reg_expect(ORDER_ERRORS, 32'd0);
  endtask

  // DR2: sweeps cut short and restarted
  task automatic test_cutshort();
    longint base;
    cycle_limit = 8000;
    start_case("dr2_distinct_groups");
    load_shadow(0, 8);
    load_shadow(100, 8);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'h1);

    base = accepted_count;
    push_tones(0, 0, 1'b1, 1'b0, 0);
    push_tones(0, 2, 1'b1, 1'b0, 0);
    push_tones(0, 5, 1'b1, 1'b0, 0);
    push_tones(0, 100, 1'b1, 1'b0, 0);
    push_idle(30);
    push_tones(0, TONES - 1, 1'b1, 1'b1, new_tag(1560 + 26));
    announce("dr2_cut_after_1_tone", base);
    announce("dr2_cut_after_3_tones", base + 3);
    announce("dr2_cut_after_6_tones", base + 12);
    announce("dr2_stop_at_tone_100_idle_30_restart", base + 30 + 303);
    drain();
    reg_expect(ORDER_ERRORS, 32'd0);
    reg_expect(STATUS, 32'h1);
  endtask

  // Queue words in sweep order whose first lines estimate the top of the range
  function automatic void push_clipping_words(input int start, input int count, input int lines);
    int values [8];
    int position;
    for (int part = 0; part < 8; part++)
      values[part] = part < 2 * lines ? COEFFICIENT_MAX : 0;
    for (int i = start; i < start + count; i++) begin
      position = i % SWEEP_WORDS;
      push_word(pack_ingress(values, position / SLOTS, position % SLOTS, position == 0,
                             position == SWEEP_WORDS - 1), 0);
    end
  endfunction

  // Order errors and ORDER_ERRORS
  task automatic test_order();
    cycle_limit = 28000;
    start_case("order_wrong_successor_and_repeated_word");
    for (int tone = 0; tone < TONES; tone++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (tone == 10 && slot == 1)
          continue;
        push_word(make_word(tone, slot, tone == 0 && slot == 0, tone == TONES - 1 && slot == 2), 0);
        if (tone == 20 && slot == 1)
          push_word(make_word(tone, slot, 1'b0, 1'b0), 0);
      end
    drain();
    reg_expect(ORDER_ERRORS, 32'd2);

    start_case("order_missing_first_flag");
    push_tones(0, 30, 1'b0, 1'b0, 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd3);

    start_case("order_misplaced_last_flag");
    push_word(make_word(31, 0, 1'b0, 1'b1), 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd4);

    start_case("order_slot_3");
    push_word(make_word(5, 3, 1'b0, 1'b0), 0);
    push_tones(0, 4, 1'b1, 1'b0, 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd5);

    start_case("order_missing_last_flag");
    push_tones(5, TONES - 1, 1'b0, 1'b0, 0);
    push_tones(0, 3, 1'b1, 1'b0, 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd6);
    reg_check(ORDER_ERRORS);

    start_case("order_errors_clear");
    reg_write(ORDER_ERRORS, 32'hFFFF);
    reg_expect(ORDER_ERRORS, 32'd0);
    push_word(make_word(9, 0, 1'b0, 1'b0), 0);
    push_word(make_word(9, 0, 1'b0, 1'b0), 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd2);
    reg_expect(SATURATIONS, 32'd0);
    reg_write(SATURATIONS, 32'd1);
    reg_expect(SATURATIONS, 32'd0);

    start_case("order_first_flag_off_tone_0");
    push_tones(0, 2, 1'b1, 1'b0, 0);
    push_word(make_word(7, 0, 1'b1, 1'b0), 0);
    push_word(make_word(7, 1, 1'b0, 1'b0), 0);
    drain();
    reg_expect(ORDER_ERRORS, 32'd3);

    // With R at 0 the gain is 1, so a line estimated at the top clips on every update
    start_case("saturations_below_the_ceiling");
    reg_write(R_INIT, 32'd0);
    reg_write(CONTROL, 32'h2);
    wait_running();
    reg_write(SATURATIONS, 32'd0);
    push_clipping_words(0, 16383, 4);
    drain();
    reg_expect(SATURATIONS, 32'd65532);

    start_case("saturations_step_over_the_ceiling");
    push_clipping_words(16383, 1, 4);
    drain();
    reg_expect(SATURATIONS, 32'hFFFF);

    start_case("saturations_held_at_the_ceiling");
    push_clipping_words(16384, 2, 4);
    drain();
    reg_expect(SATURATIONS, 32'hFFFF);
    reg_write(SATURATIONS, 32'd0);
    reg_expect(SATURATIONS, 32'd0);
  endtask

  // DR6: table swaps against sweep boundaries
  task automatic test_swap();
    longint base;
    int id;
    cycle_limit = 24000;

    start_case("dr6_swap_idle_before_first_sweep");
    load_shadow(0, 16);
    load_shadow(400, 8);
    load_shadow(508, 4);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'h1);
    base = accepted_count;
    push_sweep(1560 + 9);
    push_tones(0, 508, 1'b1, 1'b0, new_tag(100000));
    push_word(make_word(509, 0, 1'b0, 1'b0), 0);

    wait_accepted(base + 30);
    load_shadow(0, 8);
    load_shadow(508, 4);

    start_case("dr6_swap_mid_sweep");
    wait_accepted(base + 300 * SLOTS);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);

    start_case("dr6_table_data_refused_while_pending");
    reg_write(TABLE_DATA, 32'hDEAD_BEEF, EXPECT_REFUSE);
    reg_check(TABLE_ADDRESS);

    start_case("dr6_second_swap_changes_nothing");
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);

    start_case("dr6_table_data_accepted_after_swap");
    wait_accepted(base + SWEEP_WORDS + 100);
    reg_expect(STATUS, 32'h8);
    reg_write(TABLE_ADDRESS, 32'd4);
    reg_write(TABLE_DATA, 32'h0001_0002);
    reg_expect(TABLE_ADDRESS, 32'd5);

    start_case("dr6_swap_after_tone_508_back_to_back");
    wait_ingress();
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hA);
    reg_write(TABLE_DATA, 32'h5555_AAAA, EXPECT_REFUSE);
    push_word(make_word(509, 1, 1'b0, 1'b0), 0);
    push_word(make_word(509, 2, 1'b0, 1'b0), 0);
    push_tones(510, TONES - 1, 1'b0, 1'b1, 0);
    push_sweep(1560 + 9);
    wait_accepted(base + 3 * SWEEP_WORDS - 200);
    reg_expect(STATUS, 32'h9);
    drain();

    start_case("dr6_swap_idle_between_sweeps");
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'h0);
    push_tones(0, 40, 1'b1, 1'b0, 0);
    drain();

    start_case("reinit_drops_pending_swap_and_takes_new_values");
    push_tones(0, 300, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 20);
    reg_write(P_INIT, 32'h0000_7FFF);
    reg_write(Q_INIT, 32'h0000_0003);
    reg_write(R_INIT, 32'h0000_2000);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hA);
    reg_write(CONTROL, 32'h2);
    items.delete();
    wait_running();
    reg_expect(STATUS, 32'h0, 32'h7);
    reg_check(P_INIT);
    reg_write(ORDER_ERRORS, 32'd0);
    push_tones(0, 60, 1'b1, 1'b0, 0);
    drain();
    reg_write(CONTROL, 32'h1);
    reg_check(STATUS);
    push_tones(0, 8, 1'b1, 1'b0, 0);
    drain();
    reg_check(STATUS);

    // End the sweep, so that each swap below is taken at once
    push_word(make_word(TONES - 1, 2, 1'b0, 1'b1), 0);
    drain();

    // Move a short burst one cycle later each time against a write sent at a fixed ring cycle,
    // so that the swap and REINIT arrive at every cycle around the last write-backs
    for (int k = 0; k < 12; k++) begin
      start_case($sformatf("reinit_and_swap_as_write_backs_land_%0d", k));
      @(posedge ring_clk);
      #1.0;
      push_idle(k + 1);
      push_tones(0, 3, 1'b0, 1'b0, 0);
      reinit_in_flight = 1'b1;
      ring_send(make_frame(NODE, OP_WRITE, 2'd0, CONTROL, 32'h3), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0,
                ring_cycle + 6, id);
      expect_status(id, STATUS_ACCEPTED, "swap and REINIT in one write");
      wait_running();
    end
    reg_expect(STATUS, 32'h0);
  endtask

  // Register ring node
  task automatic test_ring();
    int id;
    int first;
    int second;
    int status;
    logic [31:0] data;
    cycle_limit = 12000;

    start_case("ring_reset_values");
    reg_check(CONTROL);
    reg_check(STATUS);
    reg_check(P_INIT);
    reg_check(Q_INIT);
    reg_check(R_INIT);
    reg_check(TABLE_ADDRESS);
    reg_check(TABLE_DATA);
    reg_check(ORDER_ERRORS);
    reg_check(SATURATIONS);
    reg_check(OVERRUNS);
    reg_check(8'h09);
    reg_check(8'h0F);
    reg_check(8'h11);
    reg_check(8'hFF);

    start_case("ring_write_read");
    reg_write(P_INIT, 32'hFFFF_1234);
    reg_check(P_INIT);
    reg_write(Q_INIT, 32'hABCD_0001);
    reg_check(Q_INIT);
    reg_write(R_INIT, 32'h0000_5678);
    reg_check(R_INIT);
    reg_write(TABLE_ADDRESS, 32'hFFFF_FFFF);
    reg_check(TABLE_ADDRESS);
    reg_write(TABLE_DATA, 32'h1234_5678);
    reg_expect(TABLE_ADDRESS, 32'd0);
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_expect(8'h20, 32'd0);
    reg_write(CONTROL, 32'd0);
    reg_expect(STATUS, 32'd0);

    start_case("ring_forward_other_frames");
    push_sweep(1562);
    for (int node = 0; node < 16; node++)
      for (int op = 0; op < 4; op++)
        if (node != 3 || op == 0 || op == 3)
          forward_nowait(make_frame(node[3:0], op[1:0], op[1:0], 8'(node * 16 + op), next_random()), 0, id);
    forward_nowait(48'hFFFF_FFFF_FFFF, 0, id);
    forward_nowait(48'h0, 0, id);
    expect_status(id, STATUS_FORWARDED, "last forwarded frame");

    start_case("ring_responses_on_a_busy_ring");
    background_rate = 70;
    for (int i = 0; i < 6; i++) begin
      reg_check(P_INIT);
      reg_write(TABLE_ADDRESS, 32'(i * 7));
    end
    background_rate = 0;
    wait_ring_idle();

    start_case("ring_back_to_back_to_node_3");
    read_nowait(P_INIT, EXPECT_ACCEPT, 1'b0, first);
    read_nowait(Q_INIT, EXPECT_REFUSE, 1'b1, second);
    expect_status(first, STATUS_ACCEPTED, "first of two back-to-back requests");
    expect_status(second, STATUS_REFUSED, "second of two back-to-back requests");
    for (int gap = 1; gap <= 3; gap++) begin
      read_nowait(P_INIT, EXPECT_ACCEPT, 1'b0, first);
      for (int i = 0; i < gap; i++)
        forward_nowait(make_frame(4'd9, OP_WRITE, 2'd0, 8'(gap), next_random()), 0, id);
      write_nowait(TABLE_ADDRESS, 32'd77, EXPECT_REFUSE, 1'b1, second);
      expect_status(first, STATUS_ACCEPTED, "request ahead of a close second one");
      expect_status(second, STATUS_REFUSED, "request while the previous is unanswered");
    end
    reg_check(TABLE_ADDRESS);
    wait_ring_cycles(4);
    reg_check(OVERRUNS);

    start_case("ring_overruns_answered_in_own_slot");
    read_nowait(P_INIT, EXPECT_ACCEPT, 1'b0, first);
    read_nowait(OVERRUNS, EXPECT_AUTO, 1'b1, second);
    expect_status(second, STATUS_ACCEPTED, "OVERRUNS read while a request is pending");
    expect_status(first, STATUS_ACCEPTED, "request ahead of an OVERRUNS read");
    write_nowait(OVERRUNS, 32'hFFFF_FFFF, EXPECT_AUTO, 1'b0, id);
    expect_status(id, STATUS_ACCEPTED, "OVERRUNS write");
    reg_check(OVERRUNS);

    start_case("ring_requests_12_cycles_apart");
    for (int i = 0; i < 8; i++)
      read_nowait(R_INIT, EXPECT_ACCEPT, 1'b0, id);
    expect_status(id, STATUS_ACCEPTED, "last paced request");
    drain();

    start_case("dr5_frame_during_reinit");
    reg_write(CONTROL, 32'h2);
    wait_cycles(100);
    read_nowait(P_INIT, EXPECT_REFUSE, 1'b1, first);
    forward_nowait(make_frame(4'd1, OP_READ, 2'd0, 8'h02, 32'h600D_CAFE), 0, id);
    expect_status(first, STATUS_REFUSED, "request during initialization");
    expect_status(id, STATUS_FORWARDED, "frame for another node during initialization");
    wait_running();
    reg_check(P_INIT);

    start_case("dr5_frame_during_core_reset");
    push_tones(0, 100, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 50);
    background_rate = 30;
    fork
      core_reset_at(0.0, 60);
      begin
        wait_cycles(40);
        read_nowait(Q_INIT, EXPECT_REFUSE, 1'b1, first);
        expect_status(first, STATUS_REFUSED, "request while rst_n is asserted");
      end
    join
    wait_cycles(200);
    read_nowait(Q_INIT, EXPECT_REFUSE, 1'b1, second);
    expect_status(second, STATUS_REFUSED, "request during initialization after rst_n");
    wait_running();
    background_rate = 0;
    reg_check(Q_INIT);
    reg_check(OVERRUNS);
  endtask

  // DR1 and reset behaviour
  task automatic test_reset();
    int id;
    int first;
    int tag;
    cycle_limit = 14000;

    start_case("dr1_core_reset_mid_traffic_half_loaded_shadow");
    background_rate = 20;
    push_tones(0, 400, 1'b1, 1'b0, 0);
    reg_write(P_INIT, 32'h1111);
    reg_write(R_INIT, 32'h0);
    load_shadow(0, 10);
    wait_accepted(600);
    write_nowait(TABLE_DATA, 32'h7777_7777, EXPECT_EITHER, 1'b0, id);
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    wait_ring_cycles(2);
    core_reset_at(0.77, 10);

    start_case("reset_ingress_and_ring_frame_first_cycle_after");
    while (core_cycle < release_edge)
      @(posedge clk);
    tag = new_tag(1562);
    push_tones(0, TONES - 1, 1'b1, 1'b1, tag);
    read_nowait(P_INIT, EXPECT_REFUSE, 1'b1, first);
    expect_status(first, STATUS_REFUSED, "ring frame in the first cycle after rst_n ends");

    start_case("dr1_first_sweep_after_reset_bit_exact");
    wait_running();
    drain();
    reg_check(P_INIT);
    reg_check(R_INIT);
    reg_expect(TABLE_ADDRESS, 32'd0);
    reg_expect(STATUS, 32'd0);

    start_case("dr1_shadow_table_discarded");
    reg_write(CONTROL, 32'h1);
    push_tones(0, 30, 1'b1, 1'b0, 0);
    drain();
    reg_expect(STATUS, 32'h9);

    start_case("ring_reset_mid_traffic");
    push_tones(0, 400, 1'b1, 1'b0, 0);
    read_nowait(P_INIT, EXPECT_ACCEPT, 1'b0, first);
    read_nowait(Q_INIT, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "back-to-back request ahead of the ring reset");
    background_rate = 30;
    wait_ring_cycles(6);
    read_nowait(R_INIT, EXPECT_EITHER, 1'b0, first);
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    wait_ring_cycles(3);
    background_rate = 0;
    ring_reset(10);

    start_case("ring_frame_first_cycle_after_ring_reset");
    forward_nowait(make_frame(4'd6, OP_WRITE, 2'd0, 8'h01, 32'h1), ring_r2 - 1, id);
    read_nowait(Q_INIT, EXPECT_AUTO, 1'b1, id);
    read_nowait(R_INIT, EXPECT_REFUSE, 1'b1, first);
    forward_nowait(make_frame(4'd6, OP_WRITE, 2'd0, 8'h04, 32'h4), 0, id);
    expect_status(first, STATUS_REFUSED, "request in the first ring cycle after the ring reset");
    expect_status(id, STATUS_FORWARDED, "frame in the second ring cycle after the ring reset");
    read_nowait(P_INIT, EXPECT_ACCEPT, 1'b1, first);
    forward_nowait(make_frame(4'd7, OP_READ, 2'd0, 8'h02, 32'h2), 0, id);
    expect_status(first, STATUS_ACCEPTED, "request in the third ring cycle after the ring reset");
    expect_status(id, STATUS_FORWARDED, "frame in the fourth ring cycle after the ring reset");
    reg_check(OVERRUNS);
    drain();

    start_case("both_resets_mid_traffic");
    background_rate = 20;
    push_tones(0, 200, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 100);
    fork
      core_reset_at(0.3, 12);
      ring_reset_at(0.3, 4);
    join
    wait_running();
    background_rate = 0;
    push_tones(0, 20, 1'b1, 1'b0, 0);
    reg_check(P_INIT);
    reg_check(OVERRUNS);
    drain();

    start_case("core_reset_minimum_length");
    reg_write(Q_INIT, 32'h2222);
    push_tones(0, 50, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 40);
    core_reset_at(0.4, 3);
    wait_running();
    reg_check(Q_INIT);
    push_tones(0, 10, 1'b1, 1'b0, 0);
    drain();

    start_case("ring_reset_minimum_length");
    read_nowait(P_INIT, EXPECT_ACCEPT, 1'b0, first);
    read_nowait(P_INIT, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "refusal ahead of the minimum ring reset");
    wait_ring_cycles(12);
    reg_check(OVERRUNS);
    ring_reset(3);
    wait_ring_cycles(3);
    reg_check(OVERRUNS);

    start_case("both_resets_minimum_length");
    reg_write(R_INIT, 32'h3333);
    push_tones(0, 30, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 20);
    fork
      core_reset_at(0.9, 3);
      ring_reset_at(0.9, 3);
    join
    wait_running();
    reg_check(R_INIT);
    reg_check(OVERRUNS);
    push_tones(0, 30, 1'b1, 1'b0, 0);
    drain();
  endtask

  // Core reset across one ring-to-core handshake
  task automatic test_crossing_core();
    int id;
    logic [31:0] value;
    cycle_limit = 14000;
    background_rate = 15;
    for (int k = 0; k < 14; k++) begin
      start_case($sformatf("crossing_core_reset_at_ring_cycle_%0d", k));
      push_tones(0, 20, 1'b1, 1'b0, 0);
      wait_accepted(accepted_count + 10);
      @(posedge ring_clk);
      #1.0;
      ring_send(make_frame(NODE, OP_WRITE, 2'd0, TABLE_ADDRESS, 32'(k + 1)), EXPECT_EITHER, DATA_ANY, 32'd0,
                1'b1, 1'b1, 0, id);
      @(posedge ring_clk);
      core_reset_at(0.7 + 41.37 * k, 3);
      report_outcome(id);
      wait_running();
      wait_ring_idle();
      reg_read(TABLE_ADDRESS, value);
      if (value != 0)
        fail($sformatf("TABLE_ADDRESS reads %0d after rst_n, so a write in the crossing landed after the core reset", value));
      drain();
    end

    // Hold the core in reset until the ring side sees it, so the core never answers
    start_case("crossing_core_reset_held_past_the_answer");
    push_tones(0, 20, 1'b1, 1'b0, 0);
    wait_accepted(accepted_count + 10);
    @(posedge ring_clk);
    #1.0;
    ring_send(make_frame(NODE, OP_WRITE, 2'd0, TABLE_ADDRESS, 32'd99), EXPECT_EITHER, DATA_ANY, 32'd0,
              1'b1, 1'b1, 0, id);
    @(posedge ring_clk);
    core_reset_at(0.7 + 41.37, 60);
    report_outcome(id);
    wait_running();
    wait_ring_idle();
    drain();
    background_rate = 0;
  endtask

  // Ring reset, and both resets, across one handshake
  task automatic test_crossing_ring();
    int id;
    int status;
    logic [31:0] value;
    logic [31:0] previous_value;
    cycle_limit = 14000;
    background_rate = 15;
    for (int i = 0; i < 3; i++)
      push_sweep(1562);
    for (int k = 0; k < 28; k++) begin
      start_case($sformatf("crossing_ring_reset_at_half_cycle_%0d", k));
      previous_value = model_table_address;
      wait_ring_idle();
      wait_ring_cycles(12);
      @(posedge ring_clk);
      #1.0;
      ring_send(make_frame(NODE, OP_WRITE, 2'd0, TABLE_ADDRESS, 32'(k + 100)), EXPECT_EITHER, DATA_ANY, 32'd0,
                1'b1, 1'b1, 0, id);
      @(posedge ring_clk);
      ring_reset_at(0.9 + 20.29 * k, 3);
      wait_ring_cycles(14);
      report_outcome(id);
      reg_read(TABLE_ADDRESS, value);
      if (value != previous_value && value != 32'(k + 100))
        fail($sformatf("TABLE_ADDRESS reads %h after a ring reset, neither %h nor %h", value, previous_value, k + 100));
      model_table_address = int'(value);
    end
    drain();
    for (int k = 0; k < 8; k++) begin
      start_case($sformatf("crossing_both_resets_at_ring_cycle_%0d", k));
      push_tones(0, 20, 1'b1, 1'b0, 0);
      wait_ring_idle();
      wait_ring_cycles(12);
      @(posedge ring_clk);
      #1.0;
      ring_send(make_frame(NODE, OP_WRITE, 2'd0, TABLE_ADDRESS, 32'(k + 1)), EXPECT_EITHER, DATA_ANY, 32'd0,
                1'b1, 1'b1, 0, id);
      @(posedge ring_clk);
      fork
        core_reset_at(0.7 + 41.37 * k, 3);
        ring_reset_at(0.7 + 41.37 * k, 3);
      join
      wait_running();
      wait_ring_idle();
      reg_expect(TABLE_ADDRESS, 32'd0);
      drain();
    end
    background_rate = 0;
  endtask

  // Play one tests/cases script
  task automatic run_script(input string name);
    logic [191:0] line;
    logic [3:0] kind;
    int id;
    int status;
    logic [31:0] data;
    logic [31:0] want;
    int count;
    item_t item;

    for (int i = 0; i < SCRIPT_LINES; i++)
      script[i] = {4'hF, 188'd0};
    $readmemh({"tests/cases/", name, ".hex"}, script);
    $readmemh({"tests/cases/", name, "_egress.hex"}, script_egress);
    file_next = 0;
    count = 0;
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      line = script[i];
      kind = line[191:188];
      if (kind == 4'hF)
        break;
      case (kind)
        4'd0: begin
          push_idle(int'(line[187:180]));
          item = '0;
          item.file_check = 1'b1;
          item.word = line[172:0];
          items.push_back(item);
          count++;
        end
        4'd1: begin
          wait_ingress();
          if (line[39:32] == CONTROL && starts_initialization(line[31:0]))
            reinit_in_flight = 1'b1;
          ring_send(make_frame(NODE, OP_WRITE, 2'd0, line[39:32], line[31:0]),
                    line[40] ? EXPECT_REFUSE : EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0, 0, id);
          expect_status(id, line[40] ? STATUS_REFUSED : STATUS_ACCEPTED, $sformatf("%s line %0d", name, i));
        end
        4'd2: begin
          wait_ingress();
          want = model_read(line[39:32]);
          if ((want & judged_bits(line[39:32])) !== (line[31:0] & judged_bits(line[39:32])))
            fail($sformatf("bench model and tests/cases disagree on register %h: file %h, model %h",
                           line[39:32], line[31:0], want));
          reg_expect(line[39:32], line[31:0]);
        end
        4'd3: begin
          drain();
          wait_cycles(int'(line[31:0]));
        end
        4'd4: begin
          wait_running();
          wait_ring_cycles(6);
        end
        default: fail($sformatf("%s line %0d has unknown kind %0d", name, i, kind));
      endcase
    end
    drain();
    if (file_next == 0)
      fail($sformatf("tests/cases/%s gave no egress word", name));
    $display("%s: %0d ingress words, %0d egress words matched the file", name, count, file_next);
  endtask

  task automatic test_vectors();
    cycle_limit = 22000;
    start_case("vectors_extremes");
    run_script("extremes");
    start_case("vectors_mixed");
    core_reset(4);
    wait_running();
    run_script("mixed");
    start_case("vectors_rounding");
    core_reset(4);
    wait_running();
    run_script("rounding");
  endtask

  // Random mixture of traffic, gaps, errors, swaps and register accesses
  task automatic test_random();
    int tone;
    int slot;
    bit in_sweep;
    int length;
    int action;
    int id;
    cycle_limit = 14000;
    start_case("random_mixture");
    tone = 0;
    slot = 0;
    in_sweep = 1'b0;
    background_rate = random_range(0, 30);
    while (core_cycle < 11000) begin
      action = random_range(0, 99);
      if (action < 60) begin
        length = random_range(5, 400);
        for (int i = 0; i < length; i++) begin
          if (random_range(0, 99) < 15)
            push_idle(random_range(1, 4));
          push_word(make_word(tone, slot, tone == 0 && slot == 0, tone == TONES - 1 && slot == 2), 0);
          if (slot == 2) begin
            slot = 0;
            tone = (tone + 1) % TONES;
          end else begin
            slot++;
          end
        end
        wait_ingress();
      end else if (action < 70) begin
        tone = 0;
        slot = 0;
      end else if (action < 76) begin
        slot = random_range(0, 3);
        push_word(make_word(random_range(0, TONES - 1), slot, 1'b0, slot < 3 && random_range(0, 9) == 0), 0);
        slot = 0;
        tone = random_range(0, TONES - 1);
      end else if (action < 86) begin
        drain();
        case (random_range(0, 4))
          0: if (!model_pending) load_shadow(random_range(0, 500), random_range(1, 6));
          1: reg_write(CONTROL, 32'h1);
          2: reg_check(ORDER_ERRORS);
          3: reg_check(STATUS);
          default: reg_check(TABLE_ADDRESS);
        endcase
      end else if (action < 96) begin
        read_nowait(8'(random_range(0, 9)), EXPECT_AUTO, 1'b0, id, DATA_ANY);
        if (random_range(0, 1) == 0)
          read_nowait(P_INIT, EXPECT_AUTO, 1'b1, id);
      end else if (action < 98 && core_cycle < 9000) begin
        drain();
        reg_write(P_INIT, next_random());
        reg_write(Q_INIT, next_random());
        reg_write(R_INIT, next_random());
        reg_write(CONTROL, 32'h2);
        wait_running();
        tone = 0;
        slot = 0;
      end else begin
        background_rate = random_range(0, 60);
      end
    end
    drain();
    reg_check(ORDER_ERRORS);
    reg_check(SATURATIONS);
  endtask

  function automatic logic [31:0] line_bits(input logic [3:0] lines);
    return {26'd0, lines, 2'b00};
  endfunction

  // Give both tables words of their own where the line cases read, and leave table 1 active
  task automatic distinct_tables();
    for (int pass = 0; pass < 2; pass++) begin
      load_shadow(0, 8);
      load_shadow(100, 12);
      load_shadow(300, 12);
      load_shadow(500, 12);
      if (pass == 0) begin
        reg_write(CONTROL, 32'h1);
        reg_expect(STATUS, 32'h1);
      end
    end
  endtask

  // Check when the first word after the last line initialization was accepted and issued
  task automatic expect_after_line(input int accept, input int issue);
    if (line_first_issue < 0)
      fail("no word was issued after the line initialization");
    else if (line_first_accept != accept || line_first_issue != issue)
      fail($sformatf("first word after the line initialization accepted %0d and issued %0d cycles after in_ready rose, expected %0d and %0d",
                     line_first_accept, line_first_issue, accept, issue));
  endtask

  // Queue repeats of one word, each an order error that waits for the write-backs, to stretch a drain
  function automatic void push_repeats(input int tone, input int slot, input int count);
    for (int i = 0; i < count; i++)
      push_word(make_word(tone, slot, 1'b0, 1'b0), 0);
  endfunction

  // E1 and E2: line initializations between sweeps, with table 1 active and a swap pending
  task automatic test_line_between();
    longint base;
    cycle_limit = 30000;
    start_case("line_between_setup_table_1_active");
    distinct_tables();
    push_sweep(1562);
    drain();

    start_case("line_between_keeps_table_select_and_group_0");
    reg_write(CONTROL, line_bits(4'b0010));
    push_sweep(1562);
    wait_running();
    drain();
    expect_after_line(1, 2);
    reg_expect(STATUS, 32'h1);

    // The swap waits for the sweep's end, which comes while the line initialization waits for the drain
    start_case("line_between_holds_a_swap_pending_at_the_sweep_end");
    base = accepted_count;
    push_tones(0, 510, 1'b1, 1'b0, 0);
    wait_ingress();
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);
    push_word(make_word(511, 0, 1'b0, 1'b0), 0);
    push_word(make_word(511, 1, 1'b0, 1'b0), 0);
    push_repeats(511, 1, 8);
    push_word(make_word(511, 2, 1'b0, 1'b1), 0);
    wait_accepted(base + SWEEP_WORDS + 8);
    reg_write(CONTROL, line_bits(4'b0100));
    push_sweep(1562 + 7);
    wait_running();
    drain();
    if (last_flag_issue <= reinit_edge)
      fail("the sweep ended before the line initialization was requested");
    expect_after_line(1, 8);
    reg_expect(STATUS, 32'h0);
    reg_expect(ORDER_ERRORS, 32'd8);
  endtask

  // E1 and E2: line initializations of sweeps cut short, followed by a new sweep and by an in-order resume
  task automatic test_line_cut();
    cycle_limit = 30000;
    start_case("line_cut_setup_table_1_active");
    distinct_tables();

    start_case("line_cut_new_sweep_fetches_group_0");
    push_tones(0, 100, 1'b1, 1'b0, 0);
    push_word(make_word(101, 0, 1'b0, 1'b0), 0);
    push_word(make_word(101, 1, 1'b0, 1'b0), 0);
    drain();
    reg_write(CONTROL, line_bits(4'b0100));
    push_tones(0, 301, 1'b1, 1'b0, 0);
    push_word(make_word(302, 0, 1'b0, 1'b0), 0);
    wait_running();
    drain();
    expect_after_line(1, 8);
    reg_expect(STATUS, 32'h9);

    start_case("line_cut_in_order_resume_keeps_the_swap_and_group_words");
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);
    reg_write(CONTROL, line_bits(4'b0001));
    push_word(make_word(302, 1, 1'b0, 1'b0), 0);
    push_word(make_word(302, 2, 1'b0, 1'b0), 0);
    push_tones(303, 507, 1'b0, 1'b0, 0);
    wait_running();
    reg_expect(STATUS, 32'hB);
    drain();
    expect_after_line(1, 2);

    start_case("line_cut_resume_takes_the_swap_at_tone_508");
    push_tones(508, 508, 1'b0, 1'b0, 0);
    drain();
    reg_expect(STATUS, 32'h8);
    push_tones(509, TONES - 1, 1'b0, 1'b1, 0);
    drain();
    reg_expect(STATUS, 32'h0);

    start_case("line_cut_new_sweep_on_table_0");
    push_sweep(1562);
    drain();
    reg_expect(STATUS, 32'h0);
    reg_expect(ORDER_ERRORS, 32'd0);
  endtask

  // E3: ring requests while a line initialization waits or runs are refused, and pass when retried
  task automatic test_line_refused();
    int id;
    longint base;
    cycle_limit = 20000;
    start_case("line_refused_while_waiting_for_the_drain");
    base = accepted_count;
    push_tones(0, 40, 1'b1, 1'b0, 0);
    push_repeats(41, 0, 10);
    wait_accepted(base + 41 * SLOTS + 3);
    reg_write(CONTROL, line_bits(4'b0110));
    read_nowait(P_INIT, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "read while the line initialization waits");
    if (expected.size() == 0)
      fail("the read was answered after the drain, not while the line initialization waited");

    start_case("line_refused_while_running");
    wait_cycles(200);
    write_nowait(CONTROL, line_bits(4'b1111), EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "line initialization request during a line initialization");
    wait_ring_cycles(3);
    write_nowait(CONTROL, 32'h2, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "REINIT during a line initialization");
    wait_ring_cycles(3);
    write_nowait(CONTROL, 32'h1, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "SWAP during a line initialization");
    wait_ring_cycles(3);
    write_nowait(P_INIT, 32'h1234, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "P_INIT write during a line initialization");
    wait_ring_cycles(3);
    write_nowait(TABLE_DATA, 32'h5A5A_A5A5, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "TABLE_DATA write during a line initialization");
    wait_ring_cycles(3);
    read_nowait(STATUS, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "STATUS read during a line initialization");
    wait_ring_cycles(3);
    read_nowait(OVERRUNS, EXPECT_AUTO, 1'b1, id);
    expect_status(id, STATUS_ACCEPTED, "OVERRUNS read during a line initialization");
    wait_running();
    reg_check(OVERRUNS);

    start_case("line_refused_requests_retried");
    reg_check(STATUS);
    reg_check(TABLE_ADDRESS);
    reg_write(P_INIT, 32'h1234);
    reg_check(P_INIT);
    reg_write(TABLE_DATA, 32'h5A5A_A5A5);
    reg_check(TABLE_ADDRESS);
    reg_write(CONTROL, line_bits(4'b1001));
    wait_running();
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hA);
    push_sweep(1562 + 7);
    drain();
    reg_check(OVERRUNS);
    reg_expect(ORDER_ERRORS, 32'd9);
    reg_write(CONTROL, 32'h2);
    wait_running();
    reg_expect(STATUS, 32'h0);
    push_sweep(1562);
    drain();
  endtask

  // E4: SWAP and LINE_REINIT in one write, idle, before an in-order resume and before a new sweep
  task automatic test_line_swap();
    cycle_limit = 40000;
    start_case("line_swap_setup_table_1_active");
    distinct_tables();
    push_sweep(1562);
    drain();

    start_case("line_swap_idle_taken_at_the_end");
    reg_write(CONTROL, line_bits(4'b0001) | 32'h1);
    push_sweep(1562 + 7);
    wait_running();
    reg_expect(STATUS, 32'h8);
    drain();
    expect_after_line(1, 8);

    start_case("line_swap_in_order_resume_taken_at_tone_508");
    push_tones(0, 199, 1'b1, 1'b0, 0);
    push_word(make_word(200, 0, 1'b0, 1'b0), 0);
    drain();
    reg_write(CONTROL, line_bits(4'b0010) | 32'h1);
    push_word(make_word(200, 1, 1'b0, 1'b0), 0);
    push_word(make_word(200, 2, 1'b0, 1'b0), 0);
    push_tones(201, 507, 1'b0, 1'b0, 0);
    wait_running();
    drain();
    expect_after_line(1, 2);
    reg_expect(STATUS, 32'hA);
    push_tones(508, 508, 1'b0, 1'b0, 0);
    drain();
    reg_expect(STATUS, 32'h9);
    push_tones(509, TONES - 1, 1'b0, 1'b1, 0);
    drain();
    reg_expect(STATUS, 32'h1);

    start_case("line_swap_resume_past_tone_508_taken_at_the_end");
    push_tones(0, 509, 1'b1, 1'b0, 0);
    push_word(make_word(510, 0, 1'b0, 1'b0), 0);
    drain();
    reg_write(CONTROL, line_bits(4'b0100) | 32'h1);
    push_word(make_word(510, 1, 1'b0, 1'b0), 0);
    push_word(make_word(510, 2, 1'b0, 1'b0), 0);
    push_word(make_word(511, 0, 1'b0, 1'b0), 0);
    push_word(make_word(511, 1, 1'b0, 1'b0), 0);
    wait_running();
    drain();
    expect_after_line(1, 2);
    reg_expect(STATUS, 32'hB);
    push_word(make_word(511, 2, 1'b0, 1'b1), 0);
    drain();
    reg_expect(STATUS, 32'h0);

    start_case("line_swap_new_sweep_taken_before_its_first_word");
    push_tones(0, 50, 1'b1, 1'b0, 0);
    drain();
    reg_write(CONTROL, line_bits(4'b1000) | 32'h1);
    push_sweep(1562 + 7);
    wait_running();
    drain();
    expect_after_line(1, 9);
    reg_expect(STATUS, 32'h1);
    reg_expect(ORDER_ERRORS, 32'd0);
  endtask

  // REINIT with LINE_REINIT bits is the full initialization, and so is a REINIT after a line initialization
  task automatic test_line_reinit();
    cycle_limit = 40000;
    start_case("line_reinit_setup_table_1_active_swap_pending");
    distinct_tables();
    push_tones(0, 200, 1'b1, 1'b0, 0);
    drain();
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);

    start_case("line_reinit_with_line_bits_in_one_write");
    reg_write(P_INIT, 32'h2345);
    reg_write(Q_INIT, 32'h0011);
    reg_write(R_INIT, 32'h0222);
    reg_write(CONTROL, 32'h2 | line_bits(4'b0001));
    wait_running();
    reg_expect(STATUS, 32'h8);
    push_sweep(1562 + 7);
    drain();

    start_case("line_reinit_every_bit_in_one_write_while_idle");
    load_shadow(0, 8);
    reg_write(CONTROL, 32'h3F);
    wait_running();
    reg_expect(STATUS, 32'h0);
    push_sweep(1562 + 7);
    drain();

    start_case("line_reinit_after_a_line_initialization");
    load_shadow(0, 8);
    load_shadow(300, 8);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'h1);
    reg_write(CONTROL, line_bits(4'b0110));
    wait_running();
    reg_expect(STATUS, 32'h1);
    reg_write(CONTROL, 32'h2);
    wait_running();
    reg_expect(STATUS, 32'h0);
    push_sweep(1562 + 7);
    drain();

    start_case("line_reinit_control_write_without_requests");
    reg_write(CONTROL, 32'hFFFF_FFC0);
    wait_cycles(100);
    reg_expect(STATUS, 32'h0);
    push_sweep(1562);
    drain();
  endtask

  // The first ingress word after a line initialization
  task automatic test_line_ingress();
    cycle_limit = 12000;
    start_case("line_ingress_first_word_after_the_end");
    push_sweep(1562);
    drain();
    reg_write(CONTROL, line_bits(4'b1111));
    push_sweep(1560);
    wait_running();
    drain();
    expect_after_line(1, 2);
  endtask

  // Sustained sweeps with a line initialization between two of them
  task automatic test_line_workload();
    int tags [6];
    cycle_limit = 16000;
    start_case("line_workload");
    worst_sweep = 0;
    background_rate = 10;
    for (int i = 0; i < 3; i++)
      push_sweep(1562);
    wait_accepted(300);
    load_shadow(0, 16);
    reg_check(P_INIT);
    wait_accepted(SWEEP_WORDS + 600);
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hA);
    wait_ingress();
    reg_write(CONTROL, line_bits(4'b0101));
    push_sweep(1560);
    for (int i = 0; i < 2; i++)
      push_sweep(1562);
    wait_running();
    wait_accepted(4 * SWEEP_WORDS + 300);
    reg_check(STATUS);
    drain();
    reg_check(ORDER_ERRORS);
    reg_check(SATURATIONS);
    $display("FIGURE sweep_cycles %0d", worst_sweep);
  endtask

  // A core reset during a line initialization, and while one waits, is followed by the full initialization
  task automatic test_line_reset();
    longint base;
    cycle_limit = 30000;
    start_case("line_reset_setup_table_1_active_swap_pending");
    distinct_tables();
    reg_write(P_INIT, 32'h0123);
    push_tones(0, 150, 1'b1, 1'b0, 0);
    drain();
    reg_write(CONTROL, 32'h1);
    reg_expect(STATUS, 32'hB);

    start_case("line_reset_during_the_line_initialization");
    reg_write(CONTROL, line_bits(4'b0010));
    wait_cycles(200);
    core_reset_at(0.4, 4);
    wait_running();
    reg_expect(STATUS, 32'h0);
    reg_check(P_INIT);
    push_sweep(1562 + 7);
    drain();

    start_case("line_reset_while_the_line_initialization_waits");
    reg_write(P_INIT, 32'h0321);
    distinct_tables();
    base = accepted_count;
    push_tones(0, 20, 1'b1, 1'b0, 0);
    push_repeats(21, 0, 10);
    wait_accepted(base + 21 * SLOTS + 3);
    reg_write(CONTROL, line_bits(4'b1000));
    if (expected.size() == 0)
      fail("the drain ended before the core reset");
    core_reset_at(0.4, 4);
    wait_running();
    reg_expect(STATUS, 32'h0);
    reg_check(P_INIT);
    push_sweep(1562 + 7);
    drain();
  endtask

  // Clip flags
  localparam int CLIP_READ = 0;
  localparam int CLIP_COUNT = 1;
  localparam int CLIP_CLEAR = 2;
  localparam int CLIP_COUNT_WRITE = 3;
  localparam int CLIP_CLEAR_ODD = 4;
  localparam int CLIP_BACK = 32;
  localparam int CLIP_FIRST_DELAY = 16;
  localparam int CLIP_DELAY_MAX = 64;
  localparam int CLIP_PASSES = 2;
  localparam int CLIP_STEPS = 24;
  localparam longint CLIP_RING_PERIOD_PS = 40000;
  localparam int CLIP_RING_LOOKS = 4000;

  int clip_position;
  longint clip_class;
  bit clip_class_set;
  longint clip_avoid_class;
  longint clip_label;
  longint clip_theta_ps;

  // Times of the last rising edges of both clocks, and the clk period in ps
  longint clip_core_edge_ps;
  longint clip_core_period_ps;
  longint clip_ring_edge_ps;

  always @(posedge clk) begin
    if (clip_core_edge_ps > 0)
      clip_core_period_ps = now_ps() - clip_core_edge_ps;
    clip_core_edge_ps = now_ps();
  end

  always @(posedge ring_clk)
    clip_ring_edge_ps = now_ps();

  // Queue one sweep-order word that clips the chosen lines, even lines in the real part and odd ones in the imaginary
  function automatic void push_clip_word(input logic [3:0] lines);
    int values [8];
    for (int line = 0; line < LINES; line++) begin
      values[2 * line] = (lines[line] && line % 2 == 0) ? COEFFICIENT_MAX : 0;
      values[2 * line + 1] = (lines[line] && line % 2 == 1) ? COEFFICIENT_MAX : 0;
    end
    push_word(pack_ingress(values, clip_position / SLOTS, clip_position % SLOTS, clip_position == 0,
                           clip_position == SWEEP_WORDS - 1), 0);
    clip_position = (clip_position + 1) % SWEEP_WORDS;
  endfunction

  // Make the gain 1 with R at 0, so that a line estimated at the top clips
  task automatic clip_setup();
    reg_write(R_INIT, 32'd0);
    reg_write(CONTROL, 32'h2);
    wait_running();
    clip_position = 0;
  endtask

  // Hold the model to the flags that the case expects, then read STATUS against it
  task automatic expect_clipped(input logic [3:0] want);
    if (clipped_open() != 4'd0 || clipped_may1 !== want)
      fail($sformatf("bench model holds clip flags %b (open %b), the case expects %b",
                     clipped_may1, clipped_open(), want));
    reg_check(STATUS);
  endtask

  // Leave exactly the flags of the chosen lines set
  task automatic clip_only(input logic [3:0] lines);
    reg_write(STATUS, 32'h0000_00F0);
    push_clip_word(lines);
    drain();
    expect_clipped(lines);
  endtask

  // Flags of each line, their clears, and what keeps and clears them
  task automatic test_clip_flags();
    int id;
    int status;
    logic [31:0] value;
    cycle_limit = 20000;
    start_case("clip_reset_value");
    expect_clipped(4'b0000);
    clip_setup();

    for (int line = 0; line < LINES; line++) begin
      start_case($sformatf("clip_line_%0d_alone", line));
      push_clip_word(4'b0000);
      push_clip_word(4'b0001 << line);
      push_clip_word(4'b0000);
      drain();
      expect_clipped(4'b0001 << line);
      reg_check(SATURATIONS);
      reg_write(STATUS, 32'h0000_00F0);
      expect_clipped(4'b0000);
    end

    start_case("clip_lines_with_others");
    push_clip_word(4'b0101);
    drain();
    expect_clipped(4'b0101);
    push_clip_word(4'b0110);
    drain();
    expect_clipped(4'b0111);
    push_clip_word(4'b1001);
    push_clip_word(4'b1111);
    drain();
    expect_clipped(4'b1111);
    reg_check(SATURATIONS);

    for (int line = 0; line < LINES; line++) begin
      start_case($sformatf("clip_clear_of_line_%0d_keeps_the_others", line));
      clip_only(4'b1111);
      reg_write(STATUS, 32'h10 << line);
      expect_clipped(4'b1111 & ~(4'b0001 << line));
    end

    start_case("clip_clear_of_two_lines");
    clip_only(4'b1111);
    reg_write(STATUS, 32'h0000_00A0);
    expect_clipped(4'b0101);

    start_case("clip_writes_with_bits_7_to_4_clear");
    clip_only(4'b1011);
    reg_write(STATUS, 32'h0000_0000);
    expect_clipped(4'b1011);
    reg_write(STATUS, 32'h0000_000F);
    expect_clipped(4'b1011);
    reg_write(STATUS, 32'hFFFF_FF0F);
    expect_clipped(4'b1011);
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_clipped(4'b0000);

    start_case("clip_kept_by_reinit");
    clip_only(4'b0110);
    reg_write(CONTROL, 32'h2);
    wait_running();
    expect_clipped(4'b0110);

    start_case("clip_kept_by_line_initialization");
    reg_write(CONTROL, line_bits(4'b1111));
    wait_running();
    expect_clipped(4'b0110);
    reg_write(CONTROL, line_bits(4'b0100));
    wait_running();
    expect_clipped(4'b0110);

    start_case("clip_kept_by_saturations_write");
    reg_write(SATURATIONS, 32'h0000_FFFF);
    reg_expect(SATURATIONS, 32'd0);
    expect_clipped(4'b0110);

    // A read's data field is not a write
    start_case("clip_kept_by_reads_with_data");
    ring_access(OP_READ, STATUS, 32'hFFFF_FFFF, EXPECT_ACCEPT, DATA_MODEL, 32'd0, status, value);
    if (status != STATUS_ACCEPTED)
      fail("STATUS read with data not accepted");
    ring_access(OP_READ, SATURATIONS, 32'hFFFF_FFFF, EXPECT_ACCEPT, DATA_MODEL, 32'd0, status, value);
    if (status != STATUS_ACCEPTED)
      fail("SATURATIONS read with data not accepted");
    expect_clipped(4'b0110);

    start_case("clip_kept_by_clears_refused_during_initializations");
    reg_write(CONTROL, 32'h2);
    wait_cycles(200);
    write_nowait(STATUS, 32'h0000_00F0, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "STATUS clear during a REINIT");
    wait_running();
    expect_clipped(4'b0110);
    reg_write(CONTROL, line_bits(4'b0010));
    wait_cycles(200);
    write_nowait(STATUS, 32'h0000_00F0, EXPECT_REFUSE, 1'b1, id);
    expect_status(id, STATUS_REFUSED, "STATUS clear during a line initialization");
    wait_running();
    expect_clipped(4'b0110);

    // Write back the flags that a read returned, as software does
    start_case("clip_set_between_read_and_clear");
    clip_only(4'b0001);
    reg_read(STATUS, value);
    push_clip_word(4'b0100);
    drain();
    reg_write(STATUS, value & 32'h0000_00F0);
    expect_clipped(4'b0100);

    start_case("clip_cleared_by_core_reset");
    clip_only(4'b1111);
    core_reset(4);
    wait_running();
    expect_clipped(4'b0000);
  endtask

  // Flags set while SATURATIONS steps over and stays at its ceiling
  task automatic test_clip_ceiling();
    cycle_limit = 26000;
    start_case("clip_ceiling_approach");
    clip_setup();
    for (int i = 0; i < 16383; i++)
      push_clip_word(4'b1111);
    drain();
    reg_expect(SATURATIONS, 32'd65532);
    expect_clipped(4'b1111);

    start_case("clip_below_the_ceiling");
    clip_only(4'b0011);
    reg_expect(SATURATIONS, 32'd65534);

    start_case("clip_step_over_the_ceiling");
    clip_only(4'b1100);
    reg_expect(SATURATIONS, 32'hFFFF);

    for (int line = 0; line < LINES; line++) begin
      start_case($sformatf("clip_line_%0d_at_the_ceiling", line));
      clip_only(4'b0001 << line);
      reg_expect(SATURATIONS, 32'hFFFF);
    end

    start_case("clip_every_line_at_the_ceiling");
    clip_only(4'b1111);
    reg_expect(SATURATIONS, 32'hFFFF);
    reg_write(SATURATIONS, 32'd0);
    reg_expect(SATURATIONS, 32'd0);
    expect_clipped(4'b1111);
  endtask

  // Phase classes of a ring_clk edge against clk
  // A request taken at the ring_clk edge of cycle L reaches the register file a fixed number of clk
  // edges after the first clk edge that follows, as long as no edge of clk (rising or falling)
  // coincides with that ring_clk edge or with one of the next CLIP_RING_REACH ring_clk edges, which
  // the crossing may wait for. The phase theta of the edge after the last rising edge of clk, in ps,
  // decides it: the points where an edge coincides cut the clk period into arcs, and every ring_clk
  // edge whose phase lies inside one arc, or exactly on one point, is of one class. Within a class,
  // the distance from the request's ring_clk edge to the access counts the same clk edges every time.
  localparam int CLIP_RING_REACH = 4;

  function automatic longint clip_mod(input longint value, input longint modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  // The class of a phase: the cut point above it for a phase inside an arc, or -1 - theta on a point
  function automatic longint clip_class_of(input longint theta, output longint width);
    longint period;
    longint cut;
    longint above;
    longint below;
    longint best_above;
    longint best_below;
    period = clip_core_period_ps;
    best_above = period + 1;
    best_below = period + 1;
    width = 0;
    for (int reach = 0; reach <= CLIP_RING_REACH; reach++)
      for (int half = 0; half < 2; half++) begin
        cut = clip_mod(-reach * CLIP_RING_PERIOD_PS + half * (period / 2), period);
        if (cut == theta)
          return -1 - theta;
        above = clip_mod(cut - theta, period);
        below = clip_mod(theta - cut, period);
        if (above < best_above)
          best_above = above;
        if (below < best_below)
          best_below = below;
      end
    width = best_above + best_below;
    return clip_mod(theta + best_above, period);
  endfunction

  // Choose the ring cycle of a trial's request: the first free one, far enough ahead for the clip
  // word, whose ring_clk edge has the pass's class. The first trial of a pass sets the class,
  // taking an arc at least a sixteenth of the clk period wide and other than the one to avoid.
  function automatic longint clip_choose_label();
    longint first;
    longint edge_ps;
    longint theta;
    longint cls;
    longint width;
    first = ring_cycle + 2;
    if (last_accepted_label + 12 > first)
      first = last_accepted_label + 12;
    if (ring_r2 + 3 > first)
      first = ring_r2 + 3;
    while (clip_ring_edge_ps + (first - ring_cycle) * CLIP_RING_PERIOD_PS <
           now_ps() + longint'(CLIP_BACK + 3) * clip_core_period_ps)
      first++;
    for (longint label = first; label < first + CLIP_RING_LOOKS; label++) begin
      edge_ps = clip_ring_edge_ps + (label - ring_cycle) * CLIP_RING_PERIOD_PS;
      theta = clip_mod(edge_ps - clip_core_edge_ps, clip_core_period_ps);
      cls = clip_class_of(theta, width);
      if (clip_class_set ? cls == clip_class
                         : (cls >= 0 && cls != clip_avoid_class && 16 * width >= clip_core_period_ps) ||
                           label >= first + CLIP_RING_LOOKS / 2) begin
        if (!clip_class_set) begin
          clip_class = cls;
          clip_class_set = 1'b1;
        end
        clip_theta_ps = theta;
        return label;
      end
    end
    return -1;
  endfunction

  // Send one request after a word that clips, and tell whether the clip came before the request
  // reached the register file. The word is taken delay - CLIP_BACK clk cycles after the first rising
  // edge of clk that follows the request's ring_clk edge. flag_edge returns the rising edge of clk,
  // counted from that same first edge, at which the clip set its flags, as the bench saw it.
  // Read trials clip all four lines. A clear trial clips lines 0 and 2, or 1 and 3, with all four
  // flags set, so the other two must be cleared whatever the timing. A SATURATIONS write must leave
  // the flags set.
  task automatic clip_trial(input int kind, input int delay, output bit early, output int flag_edge);
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] lines;
    int count;
    longint label;
    longint edge_ps;
    longint first_edge_ps;
    longint accept_ps;
    longint set_ps;
    int line;
    int id;
    int status;

    // Start every clip word on slot 0 of an empty block
    while (clip_position % SLOTS != 0)
      push_clip_word(4'b0000);
    drain();
    if (kind == CLIP_READ)
      reg_write(STATUS, 32'h0000_00F0);
    wait_ring_idle();
    count = model_saturations;

    @(negedge ring_clk);
    label = clip_choose_label();
    if (label < 0) begin
      fail($sformatf("no ring_clk edge of phase class %0d within %0d cycles", clip_class, CLIP_RING_LOOKS));
      early = 1'b0;
      flag_edge = -1;
      return;
    end
    edge_ps = clip_ring_edge_ps + (label - ring_cycle) * CLIP_RING_PERIOD_PS;
    first_edge_ps = edge_ps - clip_theta_ps + clip_core_period_ps;
    accept_ps = first_edge_ps + longint'(delay - CLIP_BACK) * clip_core_period_ps;
    case (kind)
      CLIP_READ: ring_send(make_frame(NODE, OP_READ, 2'd0, STATUS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0, 1'b0,
                           label, id);
      CLIP_COUNT: ring_send(make_frame(NODE, OP_READ, 2'd0, SATURATIONS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0,
                            1'b0, label, id);
      CLIP_CLEAR, CLIP_CLEAR_ODD: ring_send(make_frame(NODE, OP_WRITE, 2'd0, STATUS, 32'h0000_00F0), EXPECT_ACCEPT,
                                            DATA_ANY, 32'd0, 1'b0, 1'b0, label, id);
      default: ring_send(make_frame(NODE, OP_WRITE, 2'd0, SATURATIONS, 32'd0), EXPECT_ACCEPT, DATA_ANY, 32'd0, 1'b0,
                         1'b0, label, id);
    endcase

    // Queue the word at the rising edge of clk before the one that takes it
    while (now_ps() < accept_ps - clip_core_period_ps)
      @(posedge clk);
    if (now_ps() != accept_ps - clip_core_period_ps)
      fail($sformatf("the clip word missed its edge at %0d ps (now %0d ps)", accept_ps - clip_core_period_ps, now_ps()));
    case (kind)
      CLIP_CLEAR: lines = 4'b0101;
      CLIP_CLEAR_ODD: lines = 4'b1010;
      default: lines = 4'b1111;
    endcase
    push_clip_word(lines);
    ring_wait(id, status, data);
    if (status != STATUS_ACCEPTED || last_accepted_label != label)
      fail($sformatf("request not accepted in ring cycle %0d", label));
    drain();

    // Find the edge at which the word set the flag of its first clipped line
    flag_edge = -1;
    line = kind == CLIP_CLEAR_ODD ? 1 : 0;
    if (clipped_set_times[line].size() > 0) begin
      set_ps = clipped_set_times[line][clipped_set_times[line].size() - 1];
      if (set_ps > accept_ps)
        flag_edge = int'((set_ps - first_edge_ps) / clip_core_period_ps);
    end
    if (flag_edge < 0)
      fail("the bench saw no flag set by the clip word");

    case (kind)
      CLIP_READ: value = data;
      CLIP_COUNT: begin
        if (data != count && data != count + 4)
          fail($sformatf("SATURATIONS read %0d, expected %0d or %0d", data, count, count + 4));
        value = data == count + 4 ? 32'hF0 : 32'h0;
      end
      CLIP_CLEAR: begin
        reg_read(STATUS, value);
        if (value[5] !== 1'b0 || value[7] !== 1'b0)
          fail($sformatf("a clear near a clip of lines 0 and 2 left the flags of lines 1 and 3 at %b%b",
                         value[7], value[5]));
        value = ~{24'd0, {2{value[6], value[4]}}, 4'd0};
      end
      CLIP_CLEAR_ODD: begin
        reg_read(STATUS, value);
        if (value[4] !== 1'b0 || value[6] !== 1'b0)
          fail($sformatf("a clear near a clip of lines 1 and 3 left the flags of lines 0 and 2 at %b%b",
                         value[6], value[4]));
        value = ~{24'd0, {2{value[7], value[5]}}, 4'd0};
      end
      default: begin
        reg_read(STATUS, value);
        if (value[7:4] !== 4'b1111)
          fail($sformatf("a SATURATIONS write near a clip left the clip flags at %b", value[7:4]));

        // Clear the counter again, since the write and the clip's count meet at an edge the bench cannot see
        reg_write(SATURATIONS, 32'd0);
      end
    endcase
    if (value[7:4] != 4'b0000 && value[7:4] != 4'b1111)
      fail($sformatf("the lines clipped in one word disagree: %b", value[7:4]));
    early = value[4];
    if (trace)
      $display("trace: clip kind %0d delay %0d ring cycle %0d phase %0d ps class %0d flag edge %0d early %0d", kind,
               delay, label, clip_theta_ps, clip_class, flag_edge, early);
  endtask

  function automatic string clip_side(input bit early);
    return early ? "before" : "after";
  endfunction

  // A set and a clear in one cycle, and the counter's edge, against reads in one phase class
  // The bench cannot see the edge at which a ring access reaches the register file. Within one
  // phase class of the request's ring_clk edge, a clip word taken a given number of clk cycles after
  // that edge meets the access at the same edge in every trial, so a STATUS read, a SATURATIONS read
  // and a clear must all find the clip on the same side of the access. Each delay is read before
  // and after the other two and judged only when both reads agree.
  // Each pass searches for the access: it steps the clip one clk cycle later while the clip comes
  // before the access and one earlier while it comes after, until three judged delays in a row
  // show delay d on one side, d + 1 (or d - 1) on the other and d again on its first side. The
  // later of the two delays then puts the clip at the edge of the access, where the clear must
  // leave the flag set. The second pass takes another phase class where one exists. The search
  // does not depend on the clk period or on the phase of ring_clk, and the test fails if a pass does
  // not close within CLIP_STEPS delays or leaves delays 0 to CLIP_DELAY_MAX.
  task automatic test_clip_timing();
    bit read_early;
    bit count_early;
    bit clear_early;
    bit read_again_early;
    int judged;
    int unjudged;
    int crossings;
    int delay;
    int steps;
    int seen;
    int seen_delay [3];
    bit seen_early [3];
    int steps_allowed;
    bit write_early;
    bit clear_odd_early;
    int clear_odd_edge;
    int read_edge;
    int count_edge;
    int clear_edge;
    int write_edge;
    int read_again_edge;
    cycle_limit = 60000;
    // +clip_steps=N cuts each pass short, to see the test fail when a pass does not close
    steps_allowed = CLIP_STEPS;
    void'($value$plusargs("clip_steps=%d", steps_allowed));
    start_case("clip_timing_setup");
    clip_setup();
    clip_avoid_class = -1;
    judged = 0;
    unjudged = 0;
    crossings = 0;
    for (int pass = 0; pass < CLIP_PASSES; pass++) begin
      if (pass == 0)
        delay = CLIP_FIRST_DELAY;
      clip_class_set = 1'b0;
      seen = 0;
      steps = 0;
      forever begin
        if (steps == steps_allowed) begin
          fail($sformatf("pass %0d found no edge where the clip meets the access within %0d delays", pass, steps_allowed));
          break;
        end
        steps++;
        start_case($sformatf("clip_timing_pass_%0d_step_%0d_delay_%0d", pass, steps, delay));
        clip_trial(CLIP_READ, delay, read_early, read_edge);
        clip_trial(CLIP_COUNT, delay, count_early, count_edge);
        clip_trial(CLIP_CLEAR, delay, clear_early, clear_edge);
        clip_trial(CLIP_COUNT_WRITE, delay, write_early, write_edge);
        clip_trial(CLIP_CLEAR_ODD, delay, clear_odd_early, clear_odd_edge);
        clip_trial(CLIP_READ, delay, read_again_early, read_again_edge);
        $display("clip %s the STATUS read, %s the SATURATIONS read, %s the clears, %s the second read, flags at edge %0d (phase class %0d, last phase %0d ps of %0d)",
                 clip_side(read_early), clip_side(count_early), clear_early == clear_odd_early ? clip_side(clear_early) : "on both sides of",
                 clip_side(read_again_early), read_edge, clip_class, clip_theta_ps, clip_core_period_ps);

        // Judge a delay only where every trial set its flags at the same edge and both reads agree
        if (count_edge != read_edge || clear_edge != read_edge || write_edge != read_edge ||
            clear_odd_edge != read_edge || read_again_edge != read_edge || read_early != read_again_early) begin
          unjudged++;
          continue;
        end
        judged++;
        if (count_early != read_early)
          fail($sformatf("SATURATIONS took the clip %s the access, the flag %s it",
                         clip_side(count_early), clip_side(read_early)));
        if ((clear_early || clear_odd_early) && !read_early)
          fail("a clear in the cycle of a set removed the flag");
        else if (clear_early != read_early || clear_odd_early != read_early)
          fail("a clear left a flag that was set before it");

        // Keep the last three judged delays and close the pass on d, d + 1 or d - 1, d
        seen_delay[0] = seen_delay[1];
        seen_early[0] = seen_early[1];
        seen_delay[1] = seen_delay[2];
        seen_early[1] = seen_early[2];
        seen_delay[2] = read_edge;
        seen_early[2] = read_early;
        if (seen < 3)
          seen++;
        if (seen == 3 && seen_delay[0] == seen_delay[2] && seen_early[0] == seen_early[2] &&
            seen_early[1] != seen_early[0] && seen_delay[1] == seen_delay[0] + (seen_early[0] ? 1 : -1)) begin
          crossings++;
          $display("pass %0d: the clip met the access at its edge at flag edge %0d, and came before it at flag edge %0d (phase class %0d)",
                   pass, seen_early[0] ? seen_delay[1] : seen_delay[0], seen_early[0] ? seen_delay[0] : seen_delay[1],
                   clip_class);
          clip_avoid_class = clip_class;
          break;
        end
        delay += read_early ? 1 : -1;
        if (delay < 0 || delay > CLIP_DELAY_MAX) begin
          fail($sformatf("pass %0d: the access lies outside the clip delays 0 to %0d", pass, CLIP_DELAY_MAX));
          break;
        end
      end
    end
    $display("%0d delays judged, %0d left unjudged, %0d crossings of the access in %0d passes", judged, unjudged,
             crossings, CLIP_PASSES);
    if (crossings != CLIP_PASSES)
      fail("a pass found no set and clear in one cycle");
  endtask
