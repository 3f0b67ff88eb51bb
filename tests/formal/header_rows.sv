// Header row buffer against the release chain

module header_rows #(
    parameter WIDTH = 2,
    parameter DEPTH = 23,
    parameter AFTER = DEPTH - 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d
);

    wire first;
    wire edge_now;

    clock_frame #(
        .WIDTH (WIDTH)
    ) u_frame (
        .clk      (clk),
        .rst_n    (rst_n),
        .inputs   (d),
        .first    (first),
        .edge_now (edge_now)
    );

    // Mark the stages written since the last reset, as line_valid does for a
    // header issued on every edge
    reg [DEPTH-1:0] written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= {DEPTH{1'b0}};
        end else begin
            written <= {written[DEPTH-2:0], 1'b1};
        end
    end

    // Both designs in functional mode
    wire [WIDTH-1:0] q_chain;
    wire [WIDTH-1:0] q_rows;

    release_header_line #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_chain (
        .clk     (clk),
        .scan_en (1'b0),
        .d       (d),
        .q       (q_chain)
    );

    bvct_header_line #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_rows (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (1'b0),
        .d       (d),
        .q       (q_rows)
    );

    // Compare the outputs once the last stage holds a header written after the reset
    always @(*) begin
        if (!first && written[AFTER]) begin
            assert (q_rows == q_chain);
        end
    end

endmodule
