// Header valid against the last reset

module header_valid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         head_valid,
    input  wire [172:0] head_data,
    input  wire         head_error,
    input  wire [15:0]  p_init,
    input  wire [15:0]  q_init,
    input  wire [15:0]  r_init,
    input  wire         swap_request,
    input  wire         reinit_request,
    input  wire         line_request,
    input  wire [3:0]   line_mask,
    input  wire [31:0]  table_read_data
);

    wire first;
    wire edge_now;

    clock_frame #(
        .WIDTH (262)
    ) u_frame (
        .clk      (clk),
        .rst_n    (rst_n),
        .inputs   ({head_valid, head_data, head_error, p_init, q_init, r_init, swap_request,
                    reinit_request, line_request, line_mask, table_read_data}),
        .first    (first),
        .edge_now (edge_now)
    );

    wire        valid;
    wire [8:0]  tone;
    wire [1:0]  slot;
    wire        last;

    bvct_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_error         (head_error),
        .consume            (),
        .hold_next          (),
        .p_init             (p_init),
        .q_init             (q_init),
        .r_init             (r_init),
        .swap_request       (swap_request),
        .reinit_request     (reinit_request),
        .line_request       (line_request),
        .line_mask          (line_mask),
        .swap_pending       (),
        .init_busy          (),
        .init_ending        (),
        .sweep_active       (),
        .table_read         (),
        .table_read_address (),
        .table_read_data    (table_read_data),
        .table_init         (),
        .table_init_write   (),
        .table_init_address (),
        .table_init_data    (),
        .table_init_start   (),
        .table_swap         (),
        .bc_valid           (),
        .bc_init            (),
        .bc_tone            (),
        .bc_slot            (),
        .bc_estimate        (),
        .bc_q               (),
        .bc_r               (),
        .header_valid       (valid),
        .header_tone        (tone),
        .header_slot        (slot),
        .header_last        (last)
    );

    // Mark the stages written since the last reset
    reg [22:0] written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 23'd0;
        end else begin
            written <= {written[21:0], 1'b1};
        end
    end

    // Show that a valid header was written after the last reset
    always @(*) begin
        if (!first && valid) begin
            assert (written[22]);
        end
    end

endmodule
