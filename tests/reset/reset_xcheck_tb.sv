// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real RING_PERIOD = 40.0;
    localparam real RING_PHASE = 13.7;
    localparam int RESET_CYCLES = 3;
    localparam int REPORT_LIMIT = 5;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [172:0] in_data = '0;
    reg          ring_in_valid = 1'b0;
    reg  [47:0]  ring_in_data = '0;
    wire         in_ready;
    wire         eg_valid;
    wire [139:0] eg_data;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [8:0]   scan_out;

    bvct_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_data        (in_data),
        .eg_valid       (eg_valid),
        .eg_data        (eg_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    int cycles = 4000;
    int clk_count = 0;
    int ring_count = 0;
    int core_checks = 0;
    int ring_checks = 0;
    int core_x = 0;
    int ring_x = 0;
    int data_x = 0;
    int accepted = 0;
    int egress_words = 0;
    int frames_sent = 0;
    int responses = 0;
    bit done = 1'b0;

    // Clocks
    real clk_period = 8.333;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period)) begin
            $display("clk period %0.3f ns", clk_period);
        end
        forever #(clk_period / 2) clk = ~clk;
    end

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    always @(posedge clk) begin
        clk_count <= clk_count + 1;
    end

    always @(posedge ring_clk) begin
        ring_count <= ring_count + 1;
    end

    // Release each reset after its minimum length
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        $display("%0d ns: rst_n released after %0d clk cycles", $time, RESET_CYCLES);
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        $display("%0d ns: ring_rst_n released after %0d ring_clk cycles", $time, RESET_CYCLES);
    end

    // Check the core's control outputs every cycle once reset has acted
    always @(negedge clk) begin
        if (clk_count > 0 && !done) begin
            core_checks++;
            if ($isunknown({in_ready, eg_valid})) begin
                core_x++;
                if (core_x <= REPORT_LIMIT) begin
                    $display("%0d ns: clk cycle %0d: in_ready %b eg_valid %b", $time, clk_count, in_ready, eg_valid);
                end
            end
            if (eg_valid === 1'b1) begin
                egress_words++;
                if ($isunknown(eg_data)) begin
                    data_x++;
                end
            end
        end
    end

    // Check the ring's control output every ring cycle once reset has acted
    always @(negedge ring_clk) begin
        if (ring_count > 0 && !done) begin
            ring_checks++;
            if ($isunknown(ring_out_valid)) begin
                ring_x++;
                if (ring_x <= REPORT_LIMIT) begin
                    $display("%0d ns: ring_clk cycle %0d: ring_out_valid %b", $time, ring_count, ring_out_valid);
                end
            end
            if (ring_out_valid === 1'b1 && ring_out_data[43:42] == 2'd3) begin
                responses++;
            end
        end
    end

    // Send in-order sweeps with random gaps and estimates
    initial begin
        int tone;
        int slot;
        bit taken;
        tone = 0;
        slot = 0;
        wait (rst_n);
        forever begin
            @(negedge clk);
            taken = in_valid && in_ready;
            @(posedge clk);
            #1;
            if (taken) begin
                accepted++;
                slot = slot + 1;
                if (slot == 3) begin
                    slot = 0;
                    tone = (tone + 1) % 512;
                end
                in_valid = 1'b0;
            end
            if (!in_valid && $urandom_range(0, 7) != 0) begin
                in_valid = 1'b1;
                in_data[159:0] = {$urandom, $urandom, $urandom, $urandom, $urandom};
                in_data[168:160] = tone;
                in_data[170:169] = slot;
                in_data[171] = (tone == 0 && slot == 0);
                in_data[172] = (tone == 511 && slot == 2);
            end
        end
    end

    // Send register requests and frames for other nodes on the ring
    initial begin
        logic [47:0] frames [8];
        frames[0] = {4'd3, 2'd2, 2'd0, 8'h01, 32'd0};
        frames[1] = {4'd3, 2'd1, 2'd0, 8'h02, 32'h0000_3000};
        frames[2] = {4'd5, 2'd2, 2'd0, 8'h01, 32'd0};
        frames[3] = {4'd3, 2'd2, 2'd0, 8'h02, 32'd0};
        frames[4] = {4'd3, 2'd1, 2'd0, 8'h05, 32'd4};
        frames[5] = {4'd3, 2'd1, 2'd0, 8'h06, 32'h0200_0020};
        frames[6] = {4'd3, 2'd2, 2'd0, 8'h10, 32'd0};
        frames[7] = {4'd3, 2'd1, 2'd0, 8'h00, 32'd1};
        wait (ring_rst_n);
        repeat (4) @(posedge ring_clk);
        forever begin
            @(posedge ring_clk);
            #1;
            ring_in_valid = 1'b1;
            ring_in_data = frames[frames_sent % 8];
            frames_sent++;
            @(posedge ring_clk);
            #1;
            ring_in_valid = 1'b0;
            ring_in_data = '0;
            repeat ($urandom_range(8, 16)) @(posedge ring_clk);
        end
    end

    // Run, then report
    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        $display("checking in_ready, eg_valid and ring_out_valid for X over %0d clk cycles", cycles);
        while (clk_count < cycles) begin
            @(posedge clk);
            if (clk_count % 1000 == 0 && clk_count > 0) begin
                $display("%0d ns: clk cycle %0d, %0d words in, %0d out, %0d ring responses",
                         $time, clk_count, accepted, egress_words, responses);
            end
        end
        @(negedge clk);
        done = 1'b1;
        $display("clk cycles checked: %0d, with X: %0d", core_checks, core_x);
        $display("ring_clk cycles checked: %0d, with X: %0d", ring_checks, ring_x);
        $display("words accepted: %0d, egress words: %0d, egress words with X data: %0d", accepted, egress_words, data_x);
        $display("ring frames sent: %0d, responses: %0d", frames_sent, responses);
        if (core_x == 0 && ring_x == 0 && accepted > 0 && egress_words > 0 && responses > 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: X on control outputs in %0d clk and %0d ring_clk cycles, or no traffic", core_x, ring_x);
        end
        $finish;
    end

endmodule
