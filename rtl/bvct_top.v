// Bitterling-VCT top level

module bvct_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [172:0] in_data,

    output wire         eg_valid,
    output wire [139:0] eg_data,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Reset synchronizers
    wire core_rst_n;
    wire ring_domain_rst_n;

    bvct_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    bvct_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (ring_domain_rst_n)
    );

    // Ingress
    wire         hold_next;
    wire         consume;
    wire         head_valid;
    wire [172:0] head_data;
    wire         head_error;
    wire         order_error;

    bvct_ingress u_ingress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .hold_next   (hold_next),
        .consume     (consume),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_error  (head_error),
        .order_error (order_error)
    );

    // Sequencer
    wire [15:0]  p_init;
    wire [15:0]  q_init;
    wire [15:0]  r_init;
    wire         swap_request;
    wire         reinit_request;
    wire         line_request;
    wire [3:0]   line_mask;
    wire         swap_pending;
    wire         init_busy;
    wire         init_ending;
    wire         sweep_active;
    wire         table_read;
    wire [8:0]   table_read_address;
    wire [31:0]  table_read_data;
    wire         table_init;
    wire         table_init_write;
    wire [8:0]   table_init_address;
    wire [31:0]  table_init_data;
    wire         table_init_start;
    wire         table_swap;
    wire [3:0]   bc_valid;
    wire [3:0]   bc_init;
    wire [35:0]  bc_tone;
    wire [7:0]   bc_slot;
    wire [159:0] bc_estimate;
    wire [63:0]  bc_q;
    wire [63:0]  bc_r;
    wire         header_valid;
    wire [8:0]   header_tone;
    wire [1:0]   header_slot;
    wire         header_last;

    bvct_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_error         (head_error),
        .consume            (consume),
        .hold_next          (hold_next),
        .p_init             (p_init),
        .q_init             (q_init),
        .r_init             (r_init),
        .swap_request       (swap_request),
        .reinit_request     (reinit_request),
        .line_request       (line_request),
        .line_mask          (line_mask),
        .swap_pending       (swap_pending),
        .init_busy          (init_busy),
        .init_ending        (init_ending),
        .sweep_active       (sweep_active),
        .table_read         (table_read),
        .table_read_address (table_read_address),
        .table_read_data    (table_read_data),
        .table_init         (table_init),
        .table_init_write   (table_init_write),
        .table_init_address (table_init_address),
        .table_init_data    (table_init_data),
        .table_init_start   (table_init_start),
        .table_swap         (table_swap),
        .bc_valid           (bc_valid),
        .bc_init            (bc_init),
        .bc_tone            (bc_tone),
        .bc_slot            (bc_slot),
        .bc_estimate        (bc_estimate),
        .bc_q               (bc_q),
        .bc_r               (bc_r),
        .header_valid       (header_valid),
        .header_tone        (header_tone),
        .header_slot        (header_slot),
        .header_last        (header_last)
    );

    // Drift and noise table
    wire        active_table;
    wire [8:0]  table_address;
    wire        table_write;
    wire [31:0] table_data;

    bvct_qr_table u_qr_table (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .read_enable  (table_read),
        .read_address (table_read_address),
        .read_data    (table_read_data),
        .init_active  (table_init),
        .init_write   (table_init_write),
        .init_address (table_init_address),
        .init_data    (table_init_data),
        .init_start   (table_init_start),
        .ring_write   (table_write),
        .ring_address (table_address),
        .ring_data    (table_data),
        .swap         (table_swap),
        .active_table (active_table)
    );

    // Tracker partitions
    wire [3:0]   rt_valid;
    wire [127:0] rt_coefficient;
    wire [3:0]   rt_saturated;
    wire [7:0]   chain_0;
    wire [7:0]   chain_1;
    wire [7:0]   chain_2;

    bvct_trk u_trk0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bc_valid       (bc_valid[0]),
        .bc_init        (bc_init[0]),
        .bc_tone        (bc_tone[8:0]),
        .bc_slot        (bc_slot[1:0]),
        .bc_estimate    (bc_estimate[39:0]),
        .bc_q           (bc_q[15:0]),
        .bc_r           (bc_r[15:0]),
        .rt_valid       (rt_valid[0]),
        .rt_coefficient (rt_coefficient[31:0]),
        .rt_saturated   (rt_saturated[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[7:0]),
        .scan_out       (chain_0)
    );

    bvct_trk u_trk1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bc_valid       (bc_valid[1]),
        .bc_init        (bc_init[1]),
        .bc_tone        (bc_tone[17:9]),
        .bc_slot        (bc_slot[3:2]),
        .bc_estimate    (bc_estimate[79:40]),
        .bc_q           (bc_q[31:16]),
        .bc_r           (bc_r[31:16]),
        .rt_valid       (rt_valid[1]),
        .rt_coefficient (rt_coefficient[63:32]),
        .rt_saturated   (rt_saturated[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (chain_0),
        .scan_out       (chain_1)
    );

    bvct_trk u_trk2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bc_valid       (bc_valid[2]),
        .bc_init        (bc_init[2]),
        .bc_tone        (bc_tone[26:18]),
        .bc_slot        (bc_slot[5:4]),
        .bc_estimate    (bc_estimate[119:80]),
        .bc_q           (bc_q[47:32]),
        .bc_r           (bc_r[47:32]),
        .rt_valid       (rt_valid[2]),
        .rt_coefficient (rt_coefficient[95:64]),
        .rt_saturated   (rt_saturated[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (chain_1),
        .scan_out       (chain_2)
    );

    bvct_trk u_trk3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bc_valid       (bc_valid[3]),
        .bc_init        (bc_init[3]),
        .bc_tone        (bc_tone[35:27]),
        .bc_slot        (bc_slot[7:6]),
        .bc_estimate    (bc_estimate[159:120]),
        .bc_q           (bc_q[63:48]),
        .bc_r           (bc_r[63:48]),
        .rt_valid       (rt_valid[3]),
        .rt_coefficient (rt_coefficient[127:96]),
        .rt_saturated   (rt_saturated[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (chain_2),
        .scan_out       (scan_out[7:0])
    );

    // Pass the ring chain straight through
    assign scan_out[8] = scan_in[8];

    // Egress
    wire [2:0] saturation_increment;
    wire [3:0] clip_event;

    bvct_egress u_egress (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .rt_valid             (rt_valid),
        .rt_coefficient       (rt_coefficient),
        .rt_saturated         (rt_saturated),
        .header_valid         (header_valid),
        .header_tone          (header_tone),
        .header_slot          (header_slot),
        .header_last          (header_last),
        .eg_valid             (eg_valid),
        .eg_data              (eg_data),
        .saturation_increment (saturation_increment),
        .clip_event           (clip_event)
    );

    // Register ring
    wire        start;
    wire [7:0]  start_address;
    wire        start_write;
    wire [31:0] start_data;
    wire        done;
    wire        request;
    wire        answered;
    wire [7:0]  held_address;
    wire        held_write;
    wire [31:0] held_data;
    wire        core_ready_synced;
    wire        swap_pending_synced;
    wire [15:0] answer_data;
    wire        answer_refused;
    wire        access;
    wire [7:0]  access_address;
    wire        access_write;
    wire [31:0] access_data;
    wire [15:0] response_data;
    wire        response_refused;
    wire        core_ready;

    bvct_ring_node u_ring_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_domain_rst_n),
        .scan_en             (scan_en),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .start               (start),
        .start_address       (start_address),
        .start_write         (start_write),
        .start_data          (start_data),
        .done                (done),
        .request             (request),
        .answered            (answered),
        .held_address        (held_address),
        .held_write          (held_write),
        .held_data           (held_data),
        .core_ready_synced   (core_ready_synced),
        .swap_pending_synced (swap_pending_synced),
        .answer_data         (answer_data),
        .answer_refused      (answer_refused)
    );

    bvct_ring_crossing u_ring_crossing (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_domain_rst_n),
        .scan_en             (scan_en),
        .start               (start),
        .start_address       (start_address),
        .start_write         (start_write),
        .start_data          (start_data),
        .done                (done),
        .request             (request),
        .answered            (answered),
        .held_address        (held_address),
        .held_write          (held_write),
        .held_data           (held_data),
        .core_ready_synced   (core_ready_synced),
        .swap_pending_synced (swap_pending_synced),
        .answer_data         (answer_data),
        .answer_refused      (answer_refused),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .access              (access),
        .access_address      (access_address),
        .access_write        (access_write),
        .access_data         (access_data),
        .response_data       (response_data),
        .response_refused    (response_refused),
        .core_ready          (core_ready),
        .swap_pending        (swap_pending)
    );

    // Register file
    bvct_registers u_registers (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .access               (access),
        .access_address       (access_address),
        .access_write         (access_write),
        .access_data          (access_data),
        .response_data        (response_data),
        .response_refused     (response_refused),
        .active_table         (active_table),
        .swap_pending         (swap_pending),
        .init_busy            (init_busy),
        .init_ending          (init_ending),
        .sweep_active         (sweep_active),
        .order_error          (order_error),
        .saturation_increment (saturation_increment),
        .clip_event           (clip_event),
        .p_init               (p_init),
        .q_init               (q_init),
        .r_init               (r_init),
        .table_address        (table_address),
        .table_write          (table_write),
        .table_data           (table_data),
        .swap_request         (swap_request),
        .reinit_request       (reinit_request),
        .line_request         (line_request),
        .line_mask            (line_mask),
        .core_ready           (core_ready)
    );

endmodule
