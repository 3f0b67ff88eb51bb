// Clock and input timing

module clock_frame #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] inputs,
    output reg              first,
    output wire             edge_now
);

    reg             clk_before;
    reg             rst_n_before;
    reg [WIDTH-1:0] inputs_before;

    initial first = 1'b1;

    always @($global_clock) begin
        first         <= 1'b0;
        clk_before    <= clk;
        rst_n_before  <= rst_n;
        inputs_before <= inputs;
    end

    assign edge_now = !first && clk && !clk_before;

    // Toggle the clock every step and start in reset
    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end else begin
            assume (clk != clk_before);
        end
    end

    // Change inputs only with the rising edge, as registers on clk do
    // The reset may rise or fall on any other step. It never moves on the
    // edge itself, because the reset synchronizer and the recovery check
    // keep its release away from the edge.
    always @(*) begin
        if (!first && !edge_now) begin
            assume (inputs == inputs_before);
        end
        if (edge_now) begin
            assume (rst_n == rst_n_before);
        end
    end

endmodule
