// Gain divider

module bvct_trk_divider #(
    parameter QUOTIENT_WIDTH = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [8:0]              load,
    input  wire [15:0]             dividend,
    input  wire [16:0]             divisor,
    input  wire [18:0]             divisor_triple,
    output wire [QUOTIENT_WIDTH:0] gain
);

    // Stage counts; an odd width takes one bit in a radix-2 first stage
    localparam STEPS     = (QUOTIENT_WIDTH + 1) / 2;
    localparam LEAD_BITS = QUOTIENT_WIDTH - 2 * (STEPS - 1);
    localparam PADDING   = 9 - STEPS;
    localparam FIELDS    = 17 + 17 + 19 + 2;

    // Remainder, divisor and its triple entering each digit stage
    wire [16:0] remainder [0:STEPS-1];
    wire [16:0] single    [0:STEPS-1];
    wire [18:0] triple    [0:STEPS-1];
    wire        equal     [0:STEPS-1];
    wire        unity     [0:STEPS-1];

    // Quotient bits leaving stage i sit at i*LEAD_BITS + i*(i-1)
    wire [(STEPS-1)*(LEAD_BITS+STEPS-2)-1:0] quotient;

    wire [QUOTIENT_WIDTH:0] gain_next;
    wire [QUOTIENT_WIDTH:0] gain_first;

    // The array needs the dividend below the divisor. Equal operands (R = 0) give 2^W,
    // or 0 when both are 0, and are decided beside it.
    assign remainder[0] = {1'b0, dividend};
    assign single[0]    = divisor;
    assign triple[0]    = divisor_triple;
    assign equal[0]     = ({1'b0, dividend} == divisor);
    assign unity[0]     = equal[0] & (|dividend);

    genvar i;
    generate
        for (i = 0; i < STEPS - 1; i = i + 1) begin : digit_stage
            localparam BITS_OUT = LEAD_BITS + 2 * i;
            localparam OFFSET   = i * LEAD_BITS + i * (i - 1);

            wire [16:0]         next_remainder;
            wire [BITS_OUT-1:0] next_quotient;

            if (i == 0 && LEAD_BITS == 1) begin : radix2
                wire [17:0] doubled  = {remainder[i], 1'b0};
                wire [18:0] less_one = {1'b0, doubled} - {2'b00, single[i]};

                // Keep a difference only when it fits the remainder
                wire fits_one = ~|less_one[18:17];

                assign next_remainder = fits_one ? less_one[16:0] : doubled[16:0];
                assign next_quotient  = fits_one;
            end else begin : radix4
                wire [18:0] shifted    = {remainder[i], 2'b00};
                wire [19:0] less_one   = {1'b0, shifted} - {3'b000, single[i]};
                wire [19:0] less_two   = {1'b0, shifted} - {2'b00, single[i], 1'b0};
                wire [19:0] less_three = {1'b0, shifted} - {1'b0, triple[i]};

                // Test the top three bits rather than the sign alone.
                // While the remainder is below the divisor, a non-negative difference
                // overflows 17 bits only when a larger multiple also fits, and the
                // priority below then takes that one.
                wire fits_one   = ~|less_one[19:17];
                wire fits_two   = ~|less_two[19:17];
                wire fits_three = ~|less_three[19:17];

                wire [1:0] digit = fits_three ? 2'd3 :
                                   fits_two   ? 2'd2 :
                                   fits_one   ? 2'd1 :
                                                2'd0;

                assign next_remainder = fits_three ? less_three[16:0] :
                                        fits_two   ? less_two[16:0]   :
                                        fits_one   ? less_one[16:0]   :
                                                     shifted[16:0];

                if (i == 0) begin : first
                    assign next_quotient = digit;
                end else begin : later
                    assign next_quotient = {quotient[OFFSET-BITS_OUT+2 +: BITS_OUT-2], digit};
                end
            end

            bvct_trk_stage #(
                .WIDTH (FIELDS + BITS_OUT)
            ) u_stage (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (load[i]),
                .d       ({equal[i], unity[i], triple[i], single[i], next_remainder, next_quotient}),
                .q       ({equal[i+1], unity[i+1], triple[i+1], single[i+1], remainder[i+1],
                           quotient[OFFSET +: BITS_OUT]})
            );
        end
    endgenerate

    // Take the last digit by compare alone, no remainder follows
    localparam LAST        = STEPS - 1;
    localparam LAST_BITS   = LEAD_BITS + 2 * (LAST - 1);
    localparam LAST_OFFSET = (LAST - 1) * LEAD_BITS + (LAST - 1) * (LAST - 2);

    wire [18:0] last_shifted = {remainder[LAST], 2'b00};
    wire        above_one    = last_shifted >= {2'b00, single[LAST]};
    wire        above_two    = last_shifted >= {1'b0, single[LAST], 1'b0};
    wire        above_three  = last_shifted >= triple[LAST];

    wire [1:0] last_digit = above_three ? 2'd3 :
                            above_two   ? 2'd2 :
                            above_one   ? 2'd1 :
                                          2'd0;

    wire [QUOTIENT_WIDTH-1:0] last_quotient = {quotient[LAST_OFFSET +: LAST_BITS], last_digit};

    // Replace the array's result when dividend and divisor are equal
    assign gain_next = {unity[LAST], last_quotient & {QUOTIENT_WIDTH{~equal[LAST]}}};

    bvct_trk_stage #(
        .WIDTH (QUOTIENT_WIDTH + 1)
    ) u_gain (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load[LAST]),
        .d       (gain_next),
        .q       (gain_first)
    );

    // Pad narrow widths so the latency stays nine stages
    generate
        if (PADDING > 0) begin : pad
            bvct_trk_delay #(
                .WIDTH (QUOTIENT_WIDTH + 1),
                .DEPTH (PADDING)
            ) u_pad (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .load    (load[8:STEPS]),
                .d       (gain_first),
                .q       (gain)
            );
        end else begin : no_pad
            assign gain = gain_first;
        end
    endgenerate

endmodule
