// Valid chain of the partition against the load chain rule

module valid_chain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bc_valid,
    input  wire        bc_init,
    input  wire [8:0]  bc_tone,
    input  wire [1:0]  bc_slot,
    input  wire [39:0] bc_estimate,
    input  wire [15:0] bc_q,
    input  wire [15:0] bc_r
);

    wire first;
    wire edge_now;
    wire chained;

    clock_frame #(
        .WIDTH (85)
    ) u_frame (
        .clk      (clk),
        .rst_n    (rst_n),
        .inputs   ({bc_valid, bc_init, bc_tone, bc_slot, bc_estimate, bc_q, bc_r}),
        .first    (first),
        .edge_now (edge_now)
    );

    bvct_trk #(
        .QUOTIENT_WIDTH (18)
    ) u_trk (
        .clk            (clk),
        .rst_n          (rst_n),
        .bc_valid       (bc_valid),
        .bc_init        (bc_init),
        .bc_tone        (bc_tone),
        .bc_slot        (bc_slot),
        .bc_estimate    (bc_estimate),
        .bc_q           (bc_q),
        .bc_r           (bc_r),
        .rt_valid       (),
        .rt_coefficient (),
        .rt_saturated   (),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       ()
    );

    // Tied to u_trk.pipe_valid by the proof script
    wire [19:0] pipe_valid;

    load_chain #(
        .DEPTH (9)
    ) u_rule (
        .clk      (clk),
        .rst_n    (rst_n),
        .first    (first),
        .edge_now (edge_now),
        .load     (pipe_valid[11:3]),
        .holds    (chained)
    );

    // Check the rule at every edge
    always @(*) begin
        if (!first) begin
            assert (chained);
        end
    end

endmodule
