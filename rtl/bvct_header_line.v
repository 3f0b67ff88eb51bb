// Header delay line

module bvct_header_line #(
    parameter WIDTH = 12,
    parameter DEPTH = 23
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg  [DEPTH-2:0]       select;
    wire [WIDTH*DEPTH-1:0] merged;

    // Advance the pointer every cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= {{(DEPTH-2){1'b0}}, 1'b1};
        end else begin
            select <= {select[DEPTH-3:0], select[DEPTH-2]};
        end
    end

    // Rows, one written a cycle
    // The pointer comes back to a row DEPTH - 1 edges after writing it, so
    // the output register reads the word written that many edges before.
    assign merged[WIDTH-1:0] = {WIDTH{1'b0}};

    genvar j;
    generate
        for (j = 0; j < DEPTH - 1; j = j + 1) begin : row
            wire             row_clk;
            reg  [WIDTH-1:0] data;

            bvct_clock_gate u_gate (
                .clk         (clk),
                .enable      (select[j]),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                data <= d;
            end

            // Select by AND-OR on the one-hot pointer
            assign merged[WIDTH*(j+1) +: WIDTH] = merged[WIDTH*j +: WIDTH] | (data & {WIDTH{select[j]}});
        end
    endgenerate

    // Output register
    always @(posedge clk) begin
        q <= merged[WIDTH*(DEPTH-1) +: WIDTH];
    end

endmodule
