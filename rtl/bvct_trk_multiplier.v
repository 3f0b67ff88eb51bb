// Gain multiplier

module bvct_trk_multiplier #(
    parameter GAIN_WIDTH     = 17,
    parameter OPERAND_WIDTH  = 21,
    parameter OPERAND_SIGNED = 1,
    parameter ADDEND_WIDTH   = 20,
    parameter FRACTION_WIDTH = 16,
    parameter RESULT_WIDTH   = 22
) (
    input  wire                            clk,
    input  wire                            scan_en,
    input  wire [2:0]                      load,
    input  wire [GAIN_WIDTH-1:0]           gain,
    input  wire [OPERAND_WIDTH-1:0]        operand,
    input  wire signed [ADDEND_WIDTH-1:0]  addend,
    output wire signed [RESULT_WIDTH-1:0]  result
);

    // The result is floor((gain * operand + addend * 2^F + 2^(F-1)) / 2^F).
    // Each stage adds the rows of one slice of the gain and drops the bits
    // below the next slice, which only their carries still needed.

    // Signed width of the operand rows
    localparam ROW_WIDTH = OPERAND_SIGNED ? OPERAND_WIDTH : OPERAND_WIDTH + 1;

    // Slices of the gain
    localparam SLICE     = (GAIN_WIDTH + 2) / 3;
    localparam TOP_SLICE = GAIN_WIDTH - 2 * SLICE;
    localparam TAIL      = FRACTION_WIDTH - 2 * SLICE;

    // Reach of the addend above each dropped slice
    localparam LOW_REACH = ADDEND_WIDTH + FRACTION_WIDTH - SLICE;
    localparam MID_REACH = ADDEND_WIDTH + FRACTION_WIDTH - 2 * SLICE;

    // Accumulator widths, one more bit where addend and rows reach alike
    localparam LOW_WIDTH = (LOW_REACH == ROW_WIDTH) ? ROW_WIDTH + 2 :
                           (LOW_REACH > ROW_WIDTH)  ? LOW_REACH + 1 :
                                                      ROW_WIDTH + 1;
    localparam MID_WIDTH = (MID_REACH == ROW_WIDTH) ? ROW_WIDTH + 2 :
                           (MID_REACH > ROW_WIDTH)  ? MID_REACH + 1 :
                                                      ROW_WIDTH + 1;

    localparam LOW_SUM_WIDTH  = LOW_WIDTH + SLICE;
    localparam MID_SUM_WIDTH  = MID_WIDTH + SLICE;
    localparam HIGH_SUM_WIDTH = (RESULT_WIDTH + TAIL > MID_WIDTH) ? RESULT_WIDTH + TAIL : MID_WIDTH;

    wire signed [LOW_WIDTH-1:0]     low_sum_kept;
    wire [OPERAND_WIDTH-1:0]        low_operand;
    wire [GAIN_WIDTH-SLICE-1:0]     low_gain;
    wire signed [MID_WIDTH-1:0]     mid_sum_kept;
    wire [OPERAND_WIDTH-1:0]        mid_operand;
    wire [TOP_SLICE-1:0]            mid_gain;

    // Extend an unsigned operand by a zero sign
    wire signed [ROW_WIDTH-1:0] low_row  = {{(ROW_WIDTH-OPERAND_WIDTH){1'b0}}, operand};
    wire signed [ROW_WIDTH-1:0] mid_row  = {{(ROW_WIDTH-OPERAND_WIDTH){1'b0}}, low_operand};
    wire signed [ROW_WIDTH-1:0] high_row = {{(ROW_WIDTH-OPERAND_WIDTH){1'b0}}, mid_operand};

    // Add the first slice, the addend and the rounding half
    wire signed [SLICE:0]             low_slice   = {1'b0, gain[SLICE-1:0]};
    wire signed [LOW_SUM_WIDTH-1:0]   low_product = low_slice * low_row;
    wire signed [LOW_SUM_WIDTH-1:0]   addend_row  = {{(LOW_SUM_WIDTH-ADDEND_WIDTH-FRACTION_WIDTH){addend[ADDEND_WIDTH-1]}},
                                                     addend, 1'b1, {(FRACTION_WIDTH-1){1'b0}}};
    wire signed [LOW_SUM_WIDTH-1:0]   low_sum     = low_product + addend_row;

    bvct_trk_stage #(
        .WIDTH (LOW_WIDTH + OPERAND_WIDTH + GAIN_WIDTH - SLICE)
    ) u_low (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load[0]),
        .d       ({low_sum[LOW_SUM_WIDTH-1:SLICE], operand, gain[GAIN_WIDTH-1:SLICE]}),
        .q       ({low_sum_kept, low_operand, low_gain})
    );

    // Add the middle slice
    wire signed [SLICE:0]           mid_slice   = {1'b0, low_gain[SLICE-1:0]};
    wire signed [MID_SUM_WIDTH-1:0] mid_product = mid_slice * mid_row;
    wire signed [MID_SUM_WIDTH-1:0] mid_carried = {{(MID_SUM_WIDTH-LOW_WIDTH){low_sum_kept[LOW_WIDTH-1]}}, low_sum_kept};
    wire signed [MID_SUM_WIDTH-1:0] mid_sum     = mid_product + mid_carried;

    bvct_trk_stage #(
        .WIDTH (MID_WIDTH + OPERAND_WIDTH + TOP_SLICE)
    ) u_mid (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load[1]),
        .d       ({mid_sum[MID_SUM_WIDTH-1:SLICE], low_operand, low_gain[GAIN_WIDTH-SLICE-1:SLICE]}),
        .q       ({mid_sum_kept, mid_operand, mid_gain})
    );

    // Add the top slice and keep the result bits.
    // Sums wrap at the result width, which the caller sizes to hold the result.
    wire signed [TOP_SLICE:0]        high_slice   = {1'b0, mid_gain};
    wire signed [HIGH_SUM_WIDTH-1:0] high_product = high_slice * high_row;
    wire signed [HIGH_SUM_WIDTH-1:0] high_carried = {{(HIGH_SUM_WIDTH-MID_WIDTH){mid_sum_kept[MID_WIDTH-1]}}, mid_sum_kept};
    wire signed [HIGH_SUM_WIDTH-1:0] high_sum     = high_product + high_carried;

    bvct_trk_stage #(
        .WIDTH (RESULT_WIDTH)
    ) u_high (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load[2]),
        .d       (high_sum[RESULT_WIDTH+TAIL-1:TAIL]),
        .q       (result)
    );

endmodule
