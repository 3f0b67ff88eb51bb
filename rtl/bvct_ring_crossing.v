// Ring to core crossing

module bvct_ring_crossing (
    // Ring side
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [7:0]  start_address,
    input  wire        start_write,
    input  wire [31:0] start_data,
    input  wire        done,
    output reg         request,
    output wire        answered,
    output reg  [7:0]  held_address,
    output reg         held_write,
    output reg  [31:0] held_data,
    output wire        core_ready_synced,
    output wire        swap_pending_synced,
    output reg  [15:0] answer_data,
    output reg         answer_refused,

    // Core side
    input  wire        clk,
    input  wire        rst_n,
    output wire        access,
    output wire [7:0]  access_address,
    output wire        access_write,
    output wire [31:0] access_data,
    input  wire [15:0] response_data,
    input  wire        response_refused,
    input  wire        core_ready,
    input  wire        swap_pending
);

    // Raise the request, drop it once the answer has left
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (done) begin
            request <= 1'b0;
        end
    end

    // Hold the request data while the request is high
    wire held_clk;

    bvct_clock_gate u_gate_held (
        .clk         (ring_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_address <= start_address;
        held_write   <= start_write;
        held_data    <= start_data;
    end

    // Synchronize the core's levels into the ring domain
    reg acknowledge;

    bvct_sync u_sync_acknowledge (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (answered)
    );

    bvct_sync u_sync_core_ready (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_ready),
        .data_out (core_ready_synced)
    );

    bvct_sync u_sync_swap_pending (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (swap_pending),
        .data_out (swap_pending_synced)
    );

    // Synchronize the request into the core domain
    wire request_synced;

    bvct_sync u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Acknowledge on the core side
    // After a core reset a request still high belongs to the old handshake.
    // Serve nothing until the request has been seen low.
    reg armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!request_synced) begin
            armed       <= 1'b1;
            acknowledge <= 1'b0;
        end else if (armed) begin
            acknowledge <= 1'b1;
        end
    end

    assign access         = request_synced & armed & ~acknowledge;
    assign access_address = held_address;
    assign access_write   = held_write;
    assign access_data    = held_data;

    // Hold the answer while the acknowledge is high
    wire answer_clk;

    bvct_clock_gate u_gate_answer (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_data    <= response_data;
        answer_refused <= response_refused;
    end

endmodule
