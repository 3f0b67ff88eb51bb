// Row buffer against the release chain

module delay_rows #(
    parameter WIDTH = 2,
    parameter DEPTH = 9
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [DEPTH-1:0] load,
    input  wire [WIDTH-1:0] d
);

    wire first;
    wire edge_now;
    wire chained;

    clock_frame #(
        .WIDTH (DEPTH + WIDTH)
    ) u_frame (
        .clk      (clk),
        .rst_n    (rst_n),
        .inputs   ({load, d}),
        .first    (first),
        .edge_now (edge_now)
    );

`ifdef RESET_FREE
    localparam RESET_CLEARS = 0;
`else
    localparam RESET_CLEARS = 1;
`endif

    load_chain #(
        .DEPTH        (DEPTH),
        .RESET_CLEARS (RESET_CLEARS)
    ) u_rule (
        .clk      (clk),
        .rst_n    (rst_n),
        .first    (first),
        .edge_now (edge_now),
        .load     (load),
        .holds    (chained)
    );

    // Both designs in functional mode
    wire [WIDTH-1:0] q_chain;
    wire [WIDTH-1:0] q_rows;

    release_trk_delay #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_chain (
        .clk     (clk),
        .scan_en (1'b0),
        .load    (load),
        .d       (d),
        .q       (q_chain)
    );

    bvct_trk_delay #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH),
        .ROWS  (1)
    ) u_rows (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .load    (load),
        .d       (d),
        .q       (q_rows)
    );

    // Compare the output registers on every step
    always @(*) begin
`ifndef LOADS_FREE
        assume (chained);
`endif
        if (first) begin
            assume (q_rows == q_chain);
        end else begin
            assert (q_rows == q_chain);
        end
    end

endmodule
