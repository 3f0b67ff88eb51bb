// Load chain rule

module load_chain #(
    parameter DEPTH       = 9,
    parameter RESET_CLEARS = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             first,
    input  wire             edge_now,
    input  wire [DEPTH-1:0] load,
    output wire             holds
);

    reg [DEPTH-1:0] load_before;
    reg [DEPTH-1:0] loaded;
    reg             reset_since;

    // Count no load before the first edge
    initial loaded = {DEPTH{1'b0}};

    // Keep the loads of the last edge and any reset since it
    always @($global_clock) begin
        load_before <= load;
        if (edge_now) begin
            loaded      <= load_before;
            reset_since <= !rst_n;
        end else if (!rst_n) begin
            reset_since <= 1'b1;
        end
    end

    wire [DEPTH-2:0] allowed = loaded[DEPTH-2:0] & {(DEPTH-1){!(RESET_CLEARS && reset_since)}};

    // A load of stage i+1 at an edge needs a load of stage i at the edge
    // before, with the reset high from that edge on. The loads of an edge are
    // the values held just before it.
    assign holds = !edge_now || ((load_before[DEPTH-1:1] & ~allowed) == {(DEPTH-1){1'b0}});

endmodule
