// Gated register chain

module bvct_trk_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 2,
    parameter ROWS  = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire [DEPTH-1:0] load,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Rows replace the chain from three stages on
    localparam BUFFERED = (ROWS != 0) && (DEPTH >= 3);
    localparam STAGES   = BUFFERED ? 0 : DEPTH;

    genvar i;
    genvar j;

    // Register chain
    wire [WIDTH*(STAGES+1)-1:0] chain;

    assign chain[WIDTH-1:0] = d;

    generate
        for (i = 0; i < STAGES; i = i + 1) begin : step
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

    // Row buffer
    // Row j is written when the pointer selects it and read back DEPTH - 1
    // edges later, when the pointer has come round to it again, so the output
    // register takes the word that the chain's last stage would hold.
    generate
        if (BUFFERED) begin : buffer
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

            assign merged[WIDTH-1:0] = {WIDTH{1'b0}};

            for (j = 0; j < DEPTH - 1; j = j + 1) begin : row
                wire             row_clk;
                reg  [WIDTH-1:0] data;

                bvct_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load[0] & select[j]),
                    .test_enable (scan_en),
                    .gated_clk   (row_clk)
                );

                always @(posedge row_clk) begin
                    data <= d;
                end

                // Select by AND-OR on the one-hot pointer
                assign merged[WIDTH*(j+1) +: WIDTH] = merged[WIDTH*j +: WIDTH] | (data & {WIDTH{select[j]}});
            end

            bvct_trk_stage #(
                .WIDTH (WIDTH)
            ) u_out (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (load[DEPTH-1]),
                .d       (merged[WIDTH*(DEPTH-1) +: WIDTH]),
                .q       (q)
            );
        end else begin : no_buffer
            assign q = chain[WIDTH*DEPTH +: WIDTH];
        end
    endgenerate

endmodule
