// Coefficient egress

module bvct_egress (
    input  wire         clk,
    input  wire         rst_n,

    // Partition returns
    input  wire [3:0]   rt_valid,
    input  wire [127:0] rt_coefficient,
    input  wire [3:0]   rt_saturated,

    // Delayed header
    input  wire         header_valid,
    input  wire [8:0]   header_tone,
    input  wire [1:0]   header_slot,
    input  wire         header_last,

    output reg          eg_valid,
    output reg  [139:0] eg_data,
    output reg  [2:0]   saturation_increment,
    output reg  [3:0]   clip_event
);

    // Return registers, one next to each partition
    wire [127:0] returned;
    wire [3:0]   clipped;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_return
            reg [31:0] coefficient_q;
            reg        saturated_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    saturated_q <= 1'b0;
                end else begin
                    saturated_q <= rt_valid[v] & rt_saturated[v];
                end
            end

            always @(posedge clk) begin
                coefficient_q <= rt_coefficient[32*v +: 32];
            end

            assign returned[32*v +: 32] = coefficient_q;
            assign clipped[v]           = saturated_q;
        end
    endgenerate

    // Count clipped victim lines of the word
    wire [2:0] clipped_count = {2'd0, clipped[0]} + {2'd0, clipped[1]} + {2'd0, clipped[2]} + {2'd0, clipped[3]};

    // Egress register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eg_valid             <= 1'b0;
            saturation_increment <= 3'd0;
        end else begin
            eg_valid             <= header_valid;
            saturation_increment <= header_valid ? clipped_count : 3'd0;
        end
    end

    // Clipped victim lines of the word, one bit a line, in step with the saturation increment
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_event <= 4'd0;
        end else begin
            clip_event <= header_valid ? clipped : 4'd0;
        end
    end

    always @(posedge clk) begin
        eg_data <= {header_last, header_slot, header_tone, returned};
    end

endmodule
