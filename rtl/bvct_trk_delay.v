// Gated register chain

module bvct_trk_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire [DEPTH-1:0] load,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH*(DEPTH+1)-1:0] chain;

    assign chain[WIDTH-1:0] = d;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : step
            bvct_trk_stage #(
                .WIDTH (WIDTH)
            ) u_stage (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (load[i]),
                .d       (chain[WIDTH*i +: WIDTH]),
                .q       (chain[WIDTH*(i+1) +: WIDTH])
            );
        end
    endgenerate

    assign q = chain[WIDTH*DEPTH +: WIDTH];

endmodule
