// Register ring node

module bvct_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // Crossing
    output wire        start,
    output wire [7:0]  start_address,
    output wire        start_write,
    output wire [31:0] start_data,
    output wire        done,
    input  wire        request,
    input  wire        answered,
    input  wire [7:0]  held_address,
    input  wire        held_write,
    input  wire [31:0] held_data,
    input  wire        core_ready_synced,
    input  wire        swap_pending_synced,
    input  wire [15:0] answer_data,
    input  wire        answer_refused
);

    localparam [3:0] NODE            = 4'd3;
    localparam [1:0] OP_WRITE        = 2'd1;
    localparam [1:0] OP_READ         = 2'd2;
    localparam [1:0] OP_RESPONSE     = 2'd3;
    localparam [7:0] ADDRESS_DATA    = 8'h06;
    localparam [7:0] ADDRESS_OVERRUN = 8'h10;

    // Refuse requests for two cycles after reset
    // The acknowledge synchronizer restarts from zero with the ring reset and
    // shows the core's real level only after two edges, so no request may
    // start before then. Other frames are forwarded at once.
    reg [1:0] live;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            live <= 2'b00;
        end else begin
            live <= {live[0], 1'b1};
        end
    end

    // Input register
    reg        frame_valid;
    reg [47:0] frame;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        frame <= ring_in_data;
    end

    // Decode requests for this node
    wire [3:0]  frame_node    = frame[47:44];
    wire [1:0]  frame_op      = frame[43:42];
    wire [7:0]  frame_address = frame[39:32];
    wire [31:0] frame_data    = frame[31:0];

    wire is_request   = frame_valid & (frame_node == NODE) & ((frame_op == OP_WRITE) | (frame_op == OP_READ));
    wire is_write     = (frame_op == OP_WRITE);
    wire is_local     = (frame_address == ADDRESS_OVERRUN);
    wire busy         = request | answered;
    wire blocked      = is_write & (frame_address == ADDRESS_DATA) & swap_pending_synced;
    wire refuse       = is_request & ~is_local & (busy | ~core_ready_synced | blocked | ~live[1]);
    wire local_access = is_request & is_local;

    assign start         = is_request & ~is_local & ~refuse;
    assign start_address = frame_address;
    assign start_write   = is_write;
    assign start_data    = frame_data;

    // Send the pending answer in the first free slot
    // A core that went into reset without acknowledging never will, so the
    // request is answered not accepted.
    wire        answer_ready  = request & (answered | ~core_ready_synced);
    wire        answer_status = ~answered | answer_refused;
    wire [31:0] answer_word   = held_write ? held_data : (answered ? {16'd0, answer_data} : 32'd0);

    assign done = answer_ready & ~frame_valid;

    // Overrun counter
    // The gated clock also runs in reset, so that a simulator that sees no
    // falling reset edge still loads the reset value.
    reg  [15:0] overruns;
    wire        overruns_clear = local_access & is_write;
    wire        overruns_count = (refuse | (done & answer_status)) & (overruns != 16'hffff);
    wire        overruns_clk;

    bvct_clock_gate u_gate_overruns (
        .clk         (ring_clk),
        .enable      (overruns_clear | overruns_count | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (overruns_clk)
    );

    always @(posedge overruns_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            overruns <= 16'd0;
        end else if (overruns_clear) begin
            overruns <= 16'd0;
        end else begin
            overruns <= overruns + 16'd1;
        end
    end

    // Output register
    wire [31:0] local_word   = is_write ? frame_data : {16'd0, overruns};
    wire [31:0] refused_word = is_write ? frame_data : 32'd0;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (frame_valid & ~start) | done;
        end
    end

    always @(posedge ring_clk) begin
        if (local_access) begin
            ring_out_data <= {NODE, OP_RESPONSE, 2'd0, frame_address, local_word};
        end else if (refuse) begin
            ring_out_data <= {NODE, OP_RESPONSE, 2'd1, frame_address, refused_word};
        end else if (frame_valid) begin
            ring_out_data <= frame;
        end else begin
            ring_out_data <= {NODE, OP_RESPONSE, 1'b0, answer_status, held_address, answer_word};
        end
    end

endmodule
