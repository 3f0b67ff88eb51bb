// Register file

module bvct_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Access from the crossing
    input  wire        access,
    input  wire [7:0]  access_address,
    input  wire        access_write,
    input  wire [31:0] access_data,
    output wire [15:0] response_data,
    output wire        response_refused,

    // Status sources
    input  wire        active_table,
    input  wire        swap_pending,
    input  wire        init_busy,
    input  wire        init_ending,
    input  wire        sweep_active,
    input  wire        order_error,
    input  wire [2:0]  saturation_increment,
    input  wire [3:0]  clip_event,

    // Controls
    output reg  [15:0] p_init,
    output reg  [15:0] q_init,
    output reg  [15:0] r_init,
    output reg  [8:0]  table_address,
    output wire        table_write,
    output wire [31:0] table_data,
    output wire        swap_request,
    output wire        reinit_request,
    output wire        line_request,
    output wire [3:0]  line_mask,
    output reg         core_ready
);

    // Decode the access
    wire select_control   = (access_address == 8'h00);
    wire select_status    = (access_address == 8'h01);
    wire select_p_init    = (access_address == 8'h02);
    wire select_q_init    = (access_address == 8'h03);
    wire select_r_init    = (access_address == 8'h04);
    wire select_address   = (access_address == 8'h05);
    wire select_data      = (access_address == 8'h06);
    wire select_errors    = (access_address == 8'h07);
    wire select_saturated = (access_address == 8'h08);

    assign response_refused = init_busy | (access_write & select_data & swap_pending);

    wire write = access & access_write & ~response_refused;

    assign table_write    = write & select_data;
    assign table_data     = access_data;
    assign swap_request   = write & select_control & access_data[0];
    assign reinit_request = write & select_control & access_data[1];

    // Request a line initialization for a nonzero mask in bits 5 to 2 without REINIT
    assign line_request   = write & select_control & ~access_data[1] & (|access_data[5:2]);
    assign line_mask      = access_data[5:2];

    // Signal a running core to the ring side
    // The level falls one edge after the access that starts a REINIT, so the ring
    // side always sees that access acknowledged before it sees the core busy.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= ~init_busy | init_ending;
        end
    end

    // Run the gated clocks during reset
    // The reset is asynchronous, but a simulator sees no falling edge when the
    // synchronized reset starts low, and a stopped clock would then leave these
    // registers without their reset values.
    wire in_reset = ~rst_n;

    // Initial values
    wire p_init_clk;
    wire q_init_clk;
    wire r_init_clk;

    bvct_clock_gate u_gate_p_init (
        .clk         (clk),
        .enable      ((write & select_p_init) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (p_init_clk)
    );

    bvct_clock_gate u_gate_q_init (
        .clk         (clk),
        .enable      ((write & select_q_init) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (q_init_clk)
    );

    bvct_clock_gate u_gate_r_init (
        .clk         (clk),
        .enable      ((write & select_r_init) | in_reset),
        .test_enable (scan_en),
        .gated_clk   (r_init_clk)
    );

    always @(posedge p_init_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_init <= 16'h4000;
        end else begin
            p_init <= access_data[15:0];
        end
    end

    always @(posedge q_init_clk or negedge rst_n) begin
        if (!rst_n) begin
            q_init <= 16'h0040;
        end else begin
            q_init <= access_data[15:0];
        end
    end

    always @(posedge r_init_clk or negedge rst_n) begin
        if (!rst_n) begin
            r_init <= 16'h0400;
        end else begin
            r_init <= access_data[15:0];
        end
    end

    // Shadow table address
    wire address_write = write & select_address;
    wire address_clk;

    bvct_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_write | table_write | in_reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_address <= 9'd0;
        end else if (address_write) begin
            table_address <= access_data[8:0];
        end else begin
            table_address <= table_address + 9'd1;
        end
    end

    // Order error counter
    reg  [15:0] order_errors;
    wire        errors_clear = write & select_errors;
    wire        errors_count = order_error & (order_errors != 16'hffff);
    wire        errors_clk;

    bvct_clock_gate u_gate_errors (
        .clk         (clk),
        .enable      (errors_clear | errors_count | in_reset),
        .test_enable (scan_en),
        .gated_clk   (errors_clk)
    );

    always @(posedge errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            order_errors <= 16'd0;
        end else if (errors_clear) begin
            order_errors <= 16'd0;
        end else begin
            order_errors <= order_errors + 16'd1;
        end
    end

    // Saturation counter
    reg  [15:0] saturations;
    wire [16:0] saturations_sum   = {1'b0, saturations} + {14'd0, saturation_increment};
    wire        saturations_clear = write & select_saturated;
    wire        saturations_count = (saturation_increment != 3'd0) & (saturations != 16'hffff);
    wire        saturations_clk;

    bvct_clock_gate u_gate_saturations (
        .clk         (clk),
        .enable      (saturations_clear | saturations_count | in_reset),
        .test_enable (scan_en),
        .gated_clk   (saturations_clk)
    );

    always @(posedge saturations_clk or negedge rst_n) begin
        if (!rst_n) begin
            saturations <= 16'd0;
        end else if (saturations_clear) begin
            saturations <= 16'd0;
        end else if (saturations_sum[16]) begin
            saturations <= 16'hffff;
        end else begin
            saturations <= saturations_sum[15:0];
        end
    end

    // Clip flags, STATUS bits 7 to 4
    // A clip event sets the flag of its victim line at the edge where the
    // saturation counter counts it, also when the counter is saturated. A
    // STATUS write clears the flags whose bits it writes with 1, and a set
    // wins over a clear in the same cycle.
    reg  [3:0] clipped_flags;
    wire [3:0] clipped_clear = {4{write & select_status}} & access_data[7:4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_flags <= 4'd0;
        end else begin
            clipped_flags <= clip_event | (clipped_flags & ~clipped_clear);
        end
    end

    // Read data
    reg [15:0] read_value;

    always @(*) begin
        read_value = 16'd0;
        if (select_status) begin
            read_value = {8'd0, clipped_flags, sweep_active, init_busy, swap_pending, active_table};
        end
        if (select_p_init) begin
            read_value = p_init;
        end
        if (select_q_init) begin
            read_value = q_init;
        end
        if (select_r_init) begin
            read_value = r_init;
        end
        if (select_address) begin
            read_value = {7'd0, table_address};
        end
        if (select_errors) begin
            read_value = order_errors;
        end
        if (select_saturated) begin
            read_value = saturations;
        end
    end

    assign response_data = (access_write | response_refused) ? 16'd0 : read_value;

endmodule
