# Line initialization edits on release 1.0's routed top

# Read the registers that the new logic decodes
set request [net_of {u_ring_crossing.u_sync_request.stage2$_DFF_PP0_} Q]
set armed [net_of {u_ring_crossing.armed$_DFF_PP0_} Q]
set acknowledge [net_of {u_ring_crossing.acknowledge$_DFFE_PP0P_} Q]
set held_write [net_of {u_ring_crossing.held_write$_DFF_P_} Q]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [net_of "u_ring_crossing.held_address\\\[$bit\\\]\$_DFF_P_" Q]
}
for {set bit 1} {$bit < 6} {incr bit} {
    set data($bit) [net_of "u_ring_crossing.held_data\\\[$bit\\\]\$_DFF_P_" Q]
}

# The sequencer keeps init_active inverted, since it resets to 1. Its
# output has room for one more load under the fanout limit.
set reinit_pending [net_of {u_sequencer.reinit_pending$_DFFE_PP0P_} Q]
set init_next_n [net_of {u_sequencer.init_active$_DFF_PP1_} D]
add_cell eco_init_active sg13g2_inv_1 [list A [net_of {u_sequencer.init_active$_DFF_PP1_} Q] Y eco_init_active]

# Decode a write to CONTROL that the core accepts
add_cell eco_address_low sg13g2_nor4_1 [list A $address(0) B $address(1) C $address(2) D $address(3) Y eco_address_low]
add_cell eco_address_high sg13g2_nor4_1 [list A $address(4) B $address(5) C $address(6) D $address(7) Y eco_address_high]
add_cell eco_idle sg13g2_nor2_2 [list A $reinit_pending B eco_init_active Y eco_idle]
add_cell eco_access sg13g2_and4_1 [list A $request B $armed C $held_write D eco_idle X eco_access]
add_cell eco_control_n sg13g2_nand3_1 [list A eco_access B eco_address_low C eco_address_high Y eco_control_n]
add_cell eco_control sg13g2_nor2_1 [list A eco_control_n B $acknowledge Y eco_control]

# Decode REINIT and LINE_REINIT
add_cell eco_lines_any sg13g2_or4_1 [list A $data(2) B $data(3) C $data(4) D $data(5) X eco_lines_any]
add_cell eco_reinit_n sg13g2_inv_1 [list A $data(1) Y eco_reinit_n]
add_cell eco_line_request sg13g2_and3_2 [list A eco_control B eco_lines_any C eco_reinit_n X eco_line_request]
add_cell eco_request_any sg13g2_or2_1 [list A $data(1) B eco_lines_any X eco_request_any]
add_cell eco_request sg13g2_and2_2 [list A eco_control B eco_request_any X eco_request]

# Add line_only and line_skip, loaded by either request
add_cell eco_line_only_next sg13g2_mux2_1 [list A0 u_sequencer.line_only A1 eco_reinit_n S eco_request X eco_line_only_next]
add_flop {u_sequencer.line_only$_DFFE_PP0P_} eco_line_only_next u_sequencer.line_only
for {set line 0} {$line < 4} {incr line} {
    set skip "u_sequencer.line_skip\\\[$line\\\]"
    add_cell eco_line_skip${line}_value sg13g2_nor2_1 [list A $data(1) B $data([expr {$line + 2}]) Y eco_line_skip${line}_value]
    add_cell eco_line_skip${line}_next sg13g2_mux2_1 [list A0 $skip A1 eco_line_skip${line}_value S eco_request X eco_line_skip${line}_next]
    add_flop "$skip\$_DFFE_PP0P_" eco_line_skip${line}_next $skip
}

# Derive the line initialization's spans
add_cell eco_line_busy sg13g2_nor2b_2 [list A eco_idle B_N u_sequencer.line_only Y eco_line_busy]
add_cell eco_line_writing sg13g2_and2_2 [list A eco_init_active B u_sequencer.line_only X eco_line_writing]
add_cell eco_init_span_n sg13g2_nor2b_1 [list A eco_init_active B_N $init_next_n Y eco_init_span_n]
foreach half {a b} {
    add_cell eco_line_keep_$half sg13g2_nor2b_2 [list A eco_init_span_n B_N u_sequencer.line_only Y eco_line_keep_$half]
}

# Hold the ingress and start the drain on a line request
gate_pin {u_sequencer.reinit_pending$_DFFE_PP0P_} D eco_reinit_pending_next sg13g2_or2_1 {A OLD B eco_line_request X OUT}
gate_pin {u_ingress.in_ready$_DFF_PP0_} D eco_in_ready_next sg13g2_nor2b_1 {A eco_line_request B_N OLD Y OUT}

# Keep the table select and a pending swap through a line initialization
gate_pin {u_sequencer.swap_pending$_DFFE_PP0P_} D eco_swap_pending_next sg13g2_mux2_1 \
    [list A0 OLD A1 u_sequencer.swap_pending S eco_line_busy X OUT]
gate_pin {u_qr_table.active_table$_DFFE_PP0P_} D eco_active_table_next sg13g2_mux2_1 \
    [list A0 OLD A1 u_qr_table.active_table S eco_line_busy X OUT]

# Let a pending swap wait out a line initialization
# The inverter rebuffer4444 feeds exactly the swap's two decisions (at once and at tone 508).
set swap_decision [net_of rebuffer4444 Y]
add_cell eco_swap_waiting sg13g2_nor2b_1 [list A eco_line_busy B_N $swap_decision Y eco_swap_waiting]
foreach {inst pin} {_04080_ D _02762_ B_N} {
    move_pin $inst $pin eco_swap_waiting
}

# Keep the prefetched group and its tags
# Split the keep select in two halves, within the fanout limit
foreach flop [list {u_sequencer.next_tagged$_DFFE_PP1P_} {u_sequencer.next_valid$_DFFE_PP0P_}] {
    gate_pin $flop D eco_keep_[flop_stem $flop] sg13g2_mux2_1 [list A0 OLD A1 [net_of $flop Q] S eco_line_keep_a X OUT]
}
for {set bit 0} {$bit < 7} {incr bit} {
    set flop "u_sequencer.next_group\\\[$bit\\\]\$_DFFE_PP0P_"
    set half [expr {$bit < 3 ? "a" : "b"}]
    gate_pin $flop D eco_keep_next_group$bit sg13g2_mux2_1 [list A0 OLD A1 [net_of $flop Q] S eco_line_keep_$half X OUT]
}
gate_pin rebuffer2503 A eco_keep_cur_valid sg13g2_mux2_1 [list A0 OLD A1 u_sequencer.cur_valid S eco_line_keep_b X OUT]
gate_pin u_sequencer.u_gate_next.u_gate GATE eco_next_gate sg13g2_nor2b_1 {A eco_line_writing B_N OLD Y OUT}

# Write neither table in a line initialization
foreach table {0 1} {
    foreach pin {A_WEN A_MEN} {
        gate_pin u_qr_table.u_table$table.u_sram $pin eco_table${table}_[string tolower $pin] sg13g2_nor2b_2 \
            {A eco_line_writing B_N OLD Y OUT}
    }
}

# Send initialization writes only to the chosen partitions
# Each valid_q is loaded by a NAND of the inverted issue and the inverted
# initialization copy. OR-ing line_skip into the copy's input leaves the issue.
for {set line 0} {$line < 4} {incr line} {
    set skip "u_sequencer.line_skip\\\[$line\\\]"
    set valid_gate [driver_of "u_sequencer.g_broadcast\\\[$line\\\].valid_q\$_DFF_PP0_" D sg13g2_nand2_1]
    gate_pin $valid_gate B eco_valid$line sg13g2_or2_1 [list A OLD B $skip X OUT]
    gate_pin "u_sequencer.g_broadcast\\\[$line\\\].init_q\$_DFF_PP0_" D eco_init$line sg13g2_nor2b_1 \
        [list A $skip B_N OLD Y OUT]
}

# Stitch the new flops into the chain ahead of reinit_pending
stitch_before {u_sequencer.reinit_pending$_DFFE_PP0P_} [list {u_sequencer.line_only$_DFFE_PP0P_} \
    {u_sequencer.line_skip\[0\]$_DFFE_PP0P_} {u_sequencer.line_skip\[1\]$_DFFE_PP0P_} \
    {u_sequencer.line_skip\[2\]$_DFFE_PP0P_} {u_sequencer.line_skip\[3\]$_DFFE_PP0P_}]
