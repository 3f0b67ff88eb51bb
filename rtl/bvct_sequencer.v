// Sweep sequencer

module bvct_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Ingress head
    input  wire         head_valid,
    input  wire [172:0] head_data,
    input  wire         head_error,
    output wire         consume,
    output wire         hold_next,

    // Control and status
    input  wire [15:0]  p_init,
    input  wire [15:0]  q_init,
    input  wire [15:0]  r_init,
    input  wire         swap_request,
    input  wire         reinit_request,
    input  wire         line_request,
    input  wire [3:0]   line_mask,
    output reg          swap_pending,
    output wire         init_busy,
    output wire         init_ending,
    output reg          sweep_active,

    // Drift and noise table
    output wire         table_read,
    output wire [8:0]   table_read_address,
    input  wire [31:0]  table_read_data,
    output wire         table_init,
    output wire         table_init_write,
    output wire [8:0]   table_init_address,
    output wire [31:0]  table_init_data,
    output wire         table_init_start,
    output wire         table_swap,

    // Broadcast to the partitions
    output wire [3:0]   bc_valid,
    output wire [3:0]   bc_init,
    output wire [35:0]  bc_tone,
    output wire [7:0]   bc_slot,
    output wire [159:0] bc_estimate,
    output wire [63:0]  bc_q,
    output wire [63:0]  bc_r,

    // Delayed header
    output wire         header_valid,
    output wire [8:0]   header_tone,
    output wire [1:0]   header_slot,
    output wire         header_last
);

    // Head fields
    wire [8:0] head_tone   = head_data[168:160];
    wire [1:0] head_slot   = head_data[170:169];
    wire       head_first  = head_data[171];
    wire       head_last   = head_data[172];
    wire [6:0] head_group  = head_tone[8:2];
    wire       head_update = (head_slot != 2'd3);

    // Sequencer state
    reg        init_active;
    reg        init_write;
    reg [8:0]  init_address;
    reg        reinit_pending;
    reg        line_only;
    reg [3:0]  line_skip;
    reg [18:0] issued;
    reg        in_flight;
    reg [1:0]  phase;
    reg        clean_boundary;

    // Prefetch state
    reg        cur_valid;
    reg [6:0]  cur_group;
    reg        next_tagged;
    reg        next_valid;
    reg [6:0]  next_group;
    reg        fetch_active;
    reg [1:0]  fetch_count;
    reg        read_late;
    reg        fill_due;
    reg [1:0]  fill_count;

    wire init_last  = (init_address == 9'd511);
    wire fetch_busy = fetch_active | read_late | fill_due;

    // Find the head's Q and R
    wire cur_hit    = cur_valid & (cur_group == head_group);
    wire next_match = (next_group == head_group);
    wire next_hit   = next_valid & next_match;
    wire qr_ready   = ~head_update | cur_hit | next_hit;

    // Decide drain and bank rotation
    // A first flag also drains unless the previous word closed a sweep in order.
    // Otherwise the new sweep could read a tone and slot still being written back.
    wire need_drain  = head_error | (head_first & ~clean_boundary);
    wire bank_free   = ~in_flight | (head_slot == phase);
    wire order_ready = need_drain ? ~in_flight : bank_free;

    // Hold a pending swap while a line initialization waits or runs
    wire swap_ready = swap_pending & ~(line_only & init_busy);

    // Take a pending swap at once outside a sweep or before a first flag
    wire swap_due = swap_ready & (~sweep_active | (head_valid & head_first));
    wire swap_now = swap_due & ~fetch_busy;

    // Issue
    assign consume = head_valid & ~init_active & ~swap_due & qr_ready & order_ready;

    wire issue        = consume & head_update;
    wire group_change = issue & ~cur_hit;
    wire swap_at_wrap = group_change & swap_ready & (next_group == 7'd127);

    // Start a fetch for a missing group, or for group 0 when idle
    wire fetch_free  = ~fetch_busy & ~init_active & ~swap_due;
    wire head_miss   = head_valid & head_update & ~cur_hit & ~(next_tagged & next_match);
    wire start_miss  = fetch_free & head_miss;
    wire start_idle  = fetch_free & ~head_valid & ~next_tagged & ~reinit_pending;
    wire start_now   = start_miss | start_idle;
    wire [6:0] start_group = head_valid ? head_group : 7'd0;

    // Start an initialization once drained
    wire init_start = reinit_pending & ~head_valid & ~in_flight & ~fetch_busy;
    wire full_start = init_start & ~line_only;

    assign init_busy = init_active | reinit_pending;

    // Open the register ring during the last eight initialization cycles
    // The ring side sees the core's ready level through a two-stage ring_clk
    // synchronizer. Raising it early lets a request sent once in_ready is high
    // be accepted, while one crossing now still reaches the core after the end.
    assign init_ending = init_active & (init_address[8:3] == 6'h3f);

    // Close the ingress for an initialization
    wire init_request = reinit_request | line_request;

    assign hold_next = (init_active & ~init_last) | reinit_pending | init_request;

    // Table port
    assign table_read         = fetch_active | start_now;
    assign table_read_address = fetch_active ? {next_group, fetch_count} : {start_group, 2'b00};
    assign table_init         = init_active;
    assign table_init_write   = init_write;
    assign table_init_address = init_address;
    assign table_init_data    = {r_init, q_init};
    assign table_init_start   = full_start;
    assign table_swap         = swap_now | swap_at_wrap;

    // Initialization sequence
    // A line request runs the sequence as a REINIT does, but line_only keeps
    // both tables, the table select, a pending swap and the prefetched group.
    // init_write is init_active outside a line initialization, held in a
    // register of its own so that no gate follows it to the table SRAMs.
    wire init_active_next = init_start | (init_active & ~init_last);
    wire line_only_next   = ~reinit_request & (line_request | line_only);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active    <= 1'b1;
            init_write     <= 1'b1;
            init_address   <= 9'd0;
            reinit_pending <= 1'b0;
            line_only      <= 1'b0;
        end else begin
            init_active <= init_active_next;
            init_write  <= init_active_next & ~line_only_next;
            line_only   <= line_only_next;
            if (init_active) begin
                init_address <= init_address + 9'd1;
            end
            if (init_start) begin
                reinit_pending <= 1'b0;
            end else if (init_request) begin
                reinit_pending <= 1'b1;
            end
        end
    end

    // Partitions that a line initialization leaves alone
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_skip <= 4'd0;
        end else if (init_request) begin
            line_skip <= reinit_request ? 4'd0 : ~line_mask;
        end
    end

    // Swap request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
        end else if (full_start | table_swap) begin
            swap_pending <= 1'b0;
        end else if (swap_request) begin
            swap_pending <= 1'b1;
        end
    end

    // Sweep state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active   <= 1'b0;
            clean_boundary <= 1'b0;
        end else if (consume) begin
            sweep_active   <= ~head_last & (head_first | sweep_active);
            clean_boundary <= head_last & ~head_error;
        end
    end

    // Write-backs in flight and rotation phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued    <= 19'd0;
            in_flight <= 1'b0;
            phase     <= 2'd0;
        end else begin
            issued    <= {issued[17:0], issue};
            in_flight <= issue | (|issued[18:0]);
            if (issue & ~in_flight) begin
                phase <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
            end else begin
                phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            end
        end
    end

    // Fetch sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_count  <= 2'd0;
            read_late    <= 1'b0;
            fill_due     <= 1'b0;
            fill_count   <= 2'd0;
        end else begin
            if (group_change) begin
                fetch_active <= 1'b1;
                fetch_count  <= 2'd0;
            end else if (start_now) begin
                fetch_active <= 1'b1;
                fetch_count  <= 2'd1;
            end else if (fetch_active) begin
                fetch_active <= (fetch_count != 2'd3);
                fetch_count  <= fetch_count + 2'd1;
            end
            read_late <= table_read;
            fill_due  <= read_late;
            if (fill_due) begin
                fill_count <= fill_count + 2'd1;
            end
        end
    end

    // Current group tag
    wire       cur_clear      = full_start | swap_now;
    wire       cur_valid_next = ~cur_clear & (group_change | cur_valid);
    wire [6:0] cur_group_next = group_change ? next_group : cur_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
            cur_group <= 7'd0;
        end else begin
            cur_valid <= cur_valid_next;
            cur_group <= cur_group_next;
        end
    end

    // Next group tag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_tagged <= 1'b1;
            next_valid  <= 1'b0;
            next_group  <= 7'd0;
        end else if (init_start | init_active) begin
            if (full_start) begin
                next_tagged <= 1'b1;
                next_valid  <= 1'b0;
                next_group  <= 7'd0;
            end else if (init_write) begin
                next_valid <= init_last;
            end
        end else if (swap_now) begin
            next_tagged <= 1'b0;
            next_valid  <= 1'b0;
        end else if (group_change) begin
            next_valid <= 1'b0;
            next_group <= next_group + 7'd1;
        end else if (start_now) begin
            next_tagged <= 1'b1;
            next_valid  <= 1'b0;
            next_group  <= start_group;
        end else if (fill_due & (fill_count == 2'd3)) begin
            next_valid <= 1'b1;
        end
    end

    // Next group words
    // Every table word holds the initial Q and R after a full initialization,
    // so the next group is shifted full of them while the tables are written
    // instead of being read, and the first sweep starts without a fetch.
    reg [31:0] next_word_0;
    reg [31:0] next_word_1;
    reg [31:0] next_word_2;
    reg [31:0] next_word_3;
    wire       next_clk;

    bvct_clock_gate u_gate_next (
        .clk         (clk),
        .enable      ((fill_due & ~init_active) | init_write),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_word_3 <= init_active ? {r_init, q_init} : table_read_data;
        next_word_2 <= next_word_3;
        next_word_1 <= next_word_2;
        next_word_0 <= next_word_1;
    end

    // Current group words
    reg [31:0] cur_word_0;
    reg [31:0] cur_word_1;
    reg [31:0] cur_word_2;
    reg [31:0] cur_word_3;
    wire       cur_clk;

    bvct_clock_gate u_gate_cur (
        .clk         (clk),
        .enable      (group_change),
        .test_enable (scan_en),
        .gated_clk   (cur_clk)
    );

    always @(posedge cur_clk) begin
        cur_word_0 <= next_word_0;
        cur_word_1 <= next_word_1;
        cur_word_2 <= next_word_2;
        cur_word_3 <= next_word_3;
    end

    wire [127:0] cur_words  = {cur_word_3, cur_word_2, cur_word_1, cur_word_0};
    wire [127:0] next_words = {next_word_3, next_word_2, next_word_1, next_word_0};

    // Broadcast registers, one set per partition
    // Each set keeps its own copies of the current group tag and of the
    // initialization flag, so that its selects are decided next to the set and
    // not spread from the sequencer.
    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_broadcast
            reg        tag_valid;
            reg [6:0]  tag_group;
            reg        init_copy;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag_valid <= 1'b0;
                    tag_group <= 7'd0;
                    init_copy <= 1'b1;
                end else begin
                    tag_valid <= cur_valid_next;
                    tag_group <= cur_group_next;
                    init_copy <= init_active_next;
                end
            end

            // Skip the partitions outside a line initialization's lines
            wire init_here = init_copy & ~line_skip[v];

            wire        tag_hit = tag_valid & (tag_group == head_group);
            wire [31:0] qr      = tag_hit ? cur_words[32*v +: 32] : next_words[32*v +: 32];

            reg        valid_q;
            reg        init_q;
            reg [8:0]  tone_q;
            reg [1:0]  slot_q;
            reg [39:0] estimate_q;
            reg [15:0] q_q;
            reg [15:0] r_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    init_q  <= 1'b0;
                end else begin
                    valid_q <= issue | init_here;
                    init_q  <= init_here;
                end
            end

            always @(posedge clk) begin
                tone_q     <= init_copy ? init_address : head_tone;
                slot_q     <= head_slot;
                estimate_q <= head_data[40*v +: 40];
                q_q        <= init_copy ? p_init : qr[15:0];
                r_q        <= qr[31:16];
            end

            assign bc_valid[v]             = valid_q;
            assign bc_init[v]              = init_q;
            assign bc_tone[9*v +: 9]       = tone_q;
            assign bc_slot[2*v +: 2]       = slot_q;
            assign bc_estimate[40*v +: 40] = estimate_q;
            assign bc_q[16*v +: 16]        = q_q;
            assign bc_r[16*v +: 16]        = r_q;
        end
    endgenerate

    // Header delay line
    // The line's output holds the header of the update whose broadcast
    // registers were loaded 22 edges earlier, so it meets the returns at the
    // egress register.
    reg  [22:0] line_valid;
    wire [11:0] line_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 23'd0;
        end else begin
            line_valid <= {line_valid[21:0], issue};
        end
    end

    bvct_header_line #(
        .WIDTH (12),
        .DEPTH (23)
    ) u_header_line (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .d       ({head_last, head_slot, head_tone}),
        .q       (line_output)
    );

    assign header_valid = line_valid[22];
    assign header_last  = line_output[11];
    assign header_slot  = line_output[10:9];
    assign header_tone  = line_output[8:0];

endmodule
