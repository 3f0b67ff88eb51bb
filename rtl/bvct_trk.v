// Tracker partition

module bvct_trk #(
    parameter QUOTIENT_WIDTH = 18
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bc_valid,
    input  wire        bc_init,
    input  wire [8:0]  bc_tone,
    input  wire [1:0]  bc_slot,
    input  wire [39:0] bc_estimate,
    input  wire [15:0] bc_q,
    input  wire [15:0] bc_r,
    output wire        rt_valid,
    output wire [31:0] rt_coefficient,
    output wire        rt_saturated,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam GAIN_WIDTH = QUOTIENT_WIDTH + 1;

    // Bit k rises k + 1 cycles after the input register; bit 19 marks the write-back
    reg        issue_valid;
    reg [19:0] pipe_valid;

    wire       writing_back = pipe_valid[19];

    // Input register
    wire        issue_init;
    wire [8:0]  issue_tone;
    wire [1:0]  issue_slot;
    wire [39:0] issue_estimate;
    wire [15:0] issue_q;
    wire [15:0] issue_r;

    bvct_trk_stage #(
        .WIDTH (84)
    ) u_issue (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (bc_valid),
        .d       ({bc_init, bc_tone, bc_slot, bc_estimate, bc_q, bc_r}),
        .q       ({issue_init, issue_tone, issue_slot, issue_estimate, issue_q, issue_r})
    );

    // Valid chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            pipe_valid  <= 20'd0;
        end else begin
            issue_valid <= bc_valid;
            pipe_valid  <= {pipe_valid[18:0], issue_valid & ~issue_init};
        end
    end

    // Banks
    // Fills come only while no write-back is in flight, so a due write-back owns the data bus.
    wire        issue_update = issue_valid & ~issue_init;
    wire        issue_fill   = issue_valid & issue_init;
    wire [8:0]  write_tone;
    wire [1:0]  write_slot;
    wire [55:0] write_word;
    wire [63:0] bank_write_data = writing_back ? {8'h00, write_word} : {8'h00, issue_q, 40'd0};
    wire [63:0] bank0_read_data;
    wire [63:0] bank1_read_data;
    wire [63:0] bank2_read_data;

    wire reading0 = issue_update & (issue_slot == 2'd0);
    wire reading1 = issue_update & (issue_slot == 2'd1);
    wire reading2 = issue_update & (issue_slot == 2'd2);
    wire writing0 = writing_back & (write_slot == 2'd0);
    wire writing1 = writing_back & (write_slot == 2'd1);
    wire writing2 = writing_back & (write_slot == 2'd2);

    bvct_bank_ram u_bank0 (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (reading0),
        .write_enable (writing0 | issue_fill),
        .address      (writing0 ? write_tone : issue_tone),
        .write_data   (bank_write_data),
        .read_data    (bank0_read_data)
    );

    bvct_bank_ram u_bank1 (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (reading1),
        .write_enable (writing1 | issue_fill),
        .address      (writing1 ? write_tone : issue_tone),
        .write_data   (bank_write_data),
        .read_data    (bank1_read_data)
    );

    bvct_bank_ram u_bank2 (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (reading2),
        .write_enable (writing2 | issue_fill),
        .address      (writing2 ? write_tone : issue_tone),
        .write_data   (bank_write_data),
        .read_data    (bank2_read_data)
    );

    // Bank read stage
    wire [8:0]  read_tone;
    wire [1:0]  read_slot;
    wire [39:0] read_estimate;
    wire [15:0] read_q;
    wire [15:0] read_r;

    bvct_trk_stage #(
        .WIDTH (83)
    ) u_read (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (issue_update),
        .d       ({issue_tone, issue_slot, issue_estimate, issue_q, issue_r}),
        .q       ({read_tone, read_slot, read_estimate, read_q, read_r})
    );

    // Read registers, one beside each macro
    wire [55:0] captured_word0;
    wire [55:0] captured_word1;
    wire [55:0] captured_word2;

    bvct_trk_stage #(
        .WIDTH (56)
    ) u_capture0 (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[0] & (read_slot == 2'd0)),
        .d       (bank0_read_data[55:0]),
        .q       (captured_word0)
    );

    bvct_trk_stage #(
        .WIDTH (56)
    ) u_capture1 (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[0] & (read_slot == 2'd1)),
        .d       (bank1_read_data[55:0]),
        .q       (captured_word1)
    );

    bvct_trk_stage #(
        .WIDTH (56)
    ) u_capture2 (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[0] & (read_slot == 2'd2)),
        .d       (bank2_read_data[55:0]),
        .q       (captured_word2)
    );

    wire [8:0]  captured_tone;
    wire [1:0]  captured_slot;
    wire [39:0] captured_estimate;
    wire [15:0] captured_q;
    wire [15:0] captured_r;

    bvct_trk_stage #(
        .WIDTH (83)
    ) u_captured (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[0]),
        .d       ({read_tone, read_slot, read_estimate, read_q, read_r}),
        .q       ({captured_tone, captured_slot, captured_estimate, captured_q, captured_r})
    );

    // Transport stage
    wire [55:0] selected_word = (captured_slot == 2'd0) ? captured_word0 :
                                (captured_slot == 2'd1) ? captured_word1 :
                                                          captured_word2;

    wire [55:0] moved_word;
    wire [8:0]  moved_tone;
    wire [1:0]  moved_slot;
    wire [39:0] moved_estimate;
    wire [15:0] moved_q;
    wire [15:0] moved_r;

    bvct_trk_stage #(
        .WIDTH (139)
    ) u_moved (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[1]),
        .d       ({selected_word, captured_tone, captured_slot, captured_estimate, captured_q, captured_r}),
        .q       ({moved_word, moved_tone, moved_slot, moved_estimate, moved_q, moved_r})
    );

    // Prior stage
    wire [15:0] variance       = moved_word[55:40];
    wire [19:0] coefficient_im = moved_word[39:20];
    wire [19:0] coefficient_re = moved_word[19:0];
    wire [19:0] estimate_im    = moved_estimate[39:20];
    wire [19:0] estimate_re    = moved_estimate[19:0];

    wire [16:0] drifted             = {1'b0, variance} + {1'b0, moved_q};
    wire [15:0] prior               = drifted[16] ? 16'hffff : drifted[15:0];
    wire [16:0] innovation_variance = {1'b0, prior} + {1'b0, moved_r};

    // Form 3S from P1 and R so it does not wait for S
    wire [18:0] innovation_variance_triple = {2'b00, prior} + {1'b0, prior, 1'b0} +
                                             {3'b000, moved_r} + {2'b00, moved_r, 1'b0};

    wire [20:0] innovation_re = {estimate_re[19], estimate_re} - {coefficient_re[19], coefficient_re};
    wire [20:0] innovation_im = {estimate_im[19], estimate_im} - {coefficient_im[19], coefficient_im};

    wire [15:0] prior_p1;
    wire [16:0] prior_s;
    wire [18:0] prior_s_triple;
    wire [20:0] prior_innovation_re;
    wire [20:0] prior_innovation_im;
    wire [19:0] prior_coefficient_re;
    wire [19:0] prior_coefficient_im;
    wire [8:0]  prior_tone;
    wire [1:0]  prior_slot;

    bvct_trk_stage #(
        .WIDTH (145)
    ) u_prior (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[2]),
        .d       ({prior, innovation_variance, innovation_variance_triple, innovation_re, innovation_im,
                   coefficient_re, coefficient_im, moved_tone, moved_slot}),
        .q       ({prior_p1, prior_s, prior_s_triple, prior_innovation_re, prior_innovation_im,
                   prior_coefficient_re, prior_coefficient_im, prior_tone, prior_slot})
    );

    // Gain divide
    wire [GAIN_WIDTH-1:0] gain;

    bvct_trk_divider #(
        .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
    ) u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .load           (pipe_valid[11:3]),
        .dividend       (prior_p1),
        .divisor        (prior_s),
        .divisor_triple (prior_s_triple),
        .gain           (gain)
    );

    wire [20:0] divided_innovation_re;
    wire [20:0] divided_innovation_im;
    wire [19:0] divided_coefficient_re;
    wire [19:0] divided_coefficient_im;
    wire [15:0] divided_p1;
    wire [8:0]  divided_tone;
    wire [1:0]  divided_slot;

    bvct_trk_delay #(
        .WIDTH (109),
        .DEPTH (9),
        .ROWS  (1)
    ) u_divided (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (pipe_valid[11:3]),
        .d       ({prior_innovation_re, prior_innovation_im, prior_coefficient_re, prior_coefficient_im,
                   prior_p1, prior_tone, prior_slot}),
        .q       ({divided_innovation_re, divided_innovation_im, divided_coefficient_re, divided_coefficient_im,
                   divided_p1, divided_tone, divided_slot})
    );

    // Gain multiply, with x added in so the products come out as x'
    wire [19:0] updated_re;
    wire [19:0] updated_im;
    wire [15:0] variance_drop;

    bvct_trk_multiplier #(
        .GAIN_WIDTH     (GAIN_WIDTH),
        .OPERAND_WIDTH  (21),
        .ADDEND_WIDTH   (20),
        .FRACTION_WIDTH (QUOTIENT_WIDTH),
        .RESULT_WIDTH   (20)
    ) u_multiply_re (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[14:12]),
        .gain    (gain),
        .operand (divided_innovation_re),
        .addend  (divided_coefficient_re),
        .result  (updated_re)
    );

    bvct_trk_multiplier #(
        .GAIN_WIDTH     (GAIN_WIDTH),
        .OPERAND_WIDTH  (21),
        .ADDEND_WIDTH   (20),
        .FRACTION_WIDTH (QUOTIENT_WIDTH),
        .RESULT_WIDTH   (20)
    ) u_multiply_im (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[14:12]),
        .gain    (gain),
        .operand (divided_innovation_im),
        .addend  (divided_coefficient_im),
        .result  (updated_im)
    );

    // The variance correction never exceeds P1, so 16 result bits hold it unsigned
    bvct_trk_multiplier #(
        .GAIN_WIDTH     (GAIN_WIDTH),
        .OPERAND_WIDTH  (16),
        .OPERAND_SIGNED (0),
        .ADDEND_WIDTH   (1),
        .FRACTION_WIDTH (QUOTIENT_WIDTH),
        .RESULT_WIDTH   (16)
    ) u_multiply_variance (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[14:12]),
        .gain    (gain),
        .operand (divided_p1),
        .addend  (1'b0),
        .result  (variance_drop)
    );

    wire [15:0] multiplied_p1;
    wire [8:0]  multiplied_tone;
    wire [1:0]  multiplied_slot;

    bvct_trk_delay #(
        .WIDTH (27),
        .DEPTH (3)
    ) u_multiplied (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (pipe_valid[14:12]),
        .d       ({divided_p1, divided_tone, divided_slot}),
        .q       ({multiplied_p1, multiplied_tone, multiplied_slot})
    );

    // Update stage
    // No clip is needed here. With K at most 2^W the new coefficient lies
    // between x and z, and both fit in 20 bits.
    wire [15:0] posterior  = multiplied_p1 - variance_drop;

    wire [66:0] updated_fields = {posterior, updated_im, updated_re, multiplied_tone, multiplied_slot};
    wire [66:0] carried_fields;

    // Carry the new word toward the banks
    bvct_trk_delay #(
        .WIDTH (67),
        .DEPTH (3)
    ) u_carried (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (pipe_valid[17:15]),
        .d       (updated_fields),
        .q       (carried_fields)
    );

    wire [55:0] carried_word      = carried_fields[66:11];
    wire [8:0]  carried_tone      = carried_fields[10:2];
    wire [1:0]  carried_slot      = carried_fields[1:0];

    // Write register
    bvct_trk_stage #(
        .WIDTH (67)
    ) u_write (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[18]),
        .d       ({carried_word, carried_tone, carried_slot}),
        .q       ({write_word, write_tone, write_slot})
    );

    // Round to the egress format: add bit 3, then clip 17 bits to 16
    wire [16:0] rounded_re = {carried_word[19], carried_word[19:4]} + {16'd0, carried_word[3]};
    wire [16:0] rounded_im = {carried_word[39], carried_word[39:24]} + {16'd0, carried_word[23]};
    wire        fits_re    = rounded_re[16] == rounded_re[15];
    wire        fits_im    = rounded_im[16] == rounded_im[15];
    wire [15:0] egress_re  = fits_re ? rounded_re[15:0] : {rounded_re[16], {15{~rounded_re[16]}}};
    wire [15:0] egress_im  = fits_im ? rounded_im[15:0] : {rounded_im[16], {15{~rounded_im[16]}}};

    // Return register
    bvct_trk_stage #(
        .WIDTH (33)
    ) u_return (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (pipe_valid[18]),
        .d       ({~(fits_re & fits_im), egress_im, egress_re}),
        .q       ({rt_saturated, rt_coefficient})
    );

    assign rt_valid = pipe_valid[19];

    // Chains are stitched after placement
    assign scan_out = scan_in;

endmodule
