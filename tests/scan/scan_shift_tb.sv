// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD = 40.0;
    localparam int WALK = 32;
    localparam int RANDOM = 256;
    localparam int PATTERN = 2 * WALK + RANDOM;
    localparam int CYCLES = LONGEST + PATTERN;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg scan_en = 1'b1;
    reg scan_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    bit pattern [CHAINS][PATTERN];
    logic seen [CHAINS][CYCLES];

`ifdef SCAN_TOP
    bvct_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .in_valid       (1'b0),
        .in_ready       (),
        .in_data        (173'd0),
        .eg_valid       (),
        .eg_data        (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    bvct_trk dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .bc_valid       (1'b0),
        .bc_init        (1'b0),
        .bc_tone        (9'd0),
        .bc_slot        (2'd0),
        .bc_estimate    (40'd0),
        .bc_q           (16'd0),
        .bc_r           (16'd0),
        .rt_valid       (),
        .rt_coefficient (),
        .rt_saturated   (),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    // Return the clock count after which a chain's output repeats the whole pattern, or -1
    function automatic int find_lag(int chain);
        for (int lag = 0; lag + PATTERN <= CYCLES; lag++) begin
            int n;
            for (n = 0; n < PATTERN; n++) begin
                if (seen[chain][lag + n] !== (pattern[chain][n] ^ INVERTED[chain])) begin
                    break;
                end
            end
            if (n == PATTERN) begin
                return lag;
            end
        end
        return -1;
    endfunction

    initial begin
        int seed;
        int failures;

        // Build a walking one, a walking zero and a random tail for each chain
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++) begin
            for (int n = 0; n < PATTERN; n++) begin
                if (n < WALK) begin
                    pattern[c][n] = (n == (3 * c) % WALK);
                end else if (n < 2 * WALK) begin
                    pattern[c][n] = (n - WALK != (5 * c + 7) % WALK);
                end else begin
                    pattern[c][n] = $urandom_range(0, 1);
                end
            end
        end
        $display("shifting %0d clocks of %0.1f ns through %0d chains, longest %0d flops",
                 CYCLES, PERIOD, CHAINS, LONGEST);

        // Shift, sampling each output just before the rising edge
        for (int n = 0; n < CYCLES; n++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = (n < PATTERN) ? pattern[c][n] : 1'b0;
            end
            #(PERIOD * 0.375);
            for (int c = 0; c < CHAINS; c++) begin
                seen[c][n] = scan_out[c];
            end
            #(PERIOD * 0.125);
            clk = 1'b1;
            ring_clk = 1'b1;
            #(PERIOD * 0.5);
            clk = 1'b0;
            ring_clk = 1'b0;
            if ((n + 1) % 500 == 0) begin
                $display("clock %0d of %0d", n + 1, CYCLES);
            end
        end

        // Compare each output with its input, delayed by the chain's length
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int wrong;
            int first;
            int lag;
            wrong = 0;
            first = -1;
            for (int n = LENGTH[c]; n < CYCLES; n++) begin
                logic expected;
                expected = ((n - LENGTH[c] < PATTERN) ? pattern[c][n - LENGTH[c]] : 1'b0) ^ INVERTED[c];
                if (seen[c][n] !== expected) begin
                    wrong++;
                    if (first < 0) begin
                        first = n;
                    end
                end
            end
            if (wrong == 0) begin
                $display("chain %0d length %0d PASS, %0d bits out after %0d clocks",
                         c, LENGTH[c], CYCLES - LENGTH[c], LENGTH[c]);
            end else begin
                failures++;
                lag = find_lag(c);
                if (lag < 0) begin
                    $display("chain %0d length %0d FAIL, %0d wrong bits, first at clock %0d (%b), pattern not seen at any delay",
                             c, LENGTH[c], wrong, first, seen[c][first]);
                end else begin
                    $display("chain %0d length %0d FAIL, %0d wrong bits, first at clock %0d (%b), pattern seen after %0d clocks",
                             c, LENGTH[c], wrong, first, seen[c][first], lag);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
