// Gated pipeline register

module bvct_trk_stage #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    bvct_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        q <= d;
    end

endmodule
