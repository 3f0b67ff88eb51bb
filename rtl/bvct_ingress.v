// Estimate ingress

module bvct_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [172:0] in_data,

    input  wire         hold_next,
    input  wire         consume,
    output wire         head_valid,
    output wire [172:0] head_data,
    output wire         head_error,
    output wire         order_error
);

    // Pin registers
    reg         pin_valid;
    reg [172:0] pin_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= in_valid & in_ready;
        end
    end

    always @(posedge clk) begin
        pin_data <= in_data;
    end

    // Sweep order check
    wire [8:0] pin_tone  = pin_data[168:160];
    wire [1:0] pin_slot  = pin_data[170:169];
    wire       pin_first = pin_data[171];
    wire       pin_last  = pin_data[172];

    reg       expect_valid;
    reg [8:0] expect_tone;
    reg [1:0] expect_slot;

    wire pin_at_start  = (pin_tone == 9'd0) & (pin_slot == 2'd0);
    wire pin_at_end    = (pin_tone == 9'd511) & (pin_slot == 2'd2);
    wire pin_successor = expect_valid & (pin_tone == expect_tone) & (pin_slot == expect_slot);
    wire pin_placed    = pin_first ? pin_at_start : pin_successor;
    wire pin_error     = ~pin_placed | (pin_last != pin_at_end);

    assign order_error = pin_valid & pin_error;

    // Remember the successor of the last accepted word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_valid <= 1'b0;
        end else if (pin_valid) begin
            expect_valid <= (pin_slot != 2'd3) & ~pin_at_end;
        end
    end

    wire expect_clk;

    bvct_clock_gate u_gate_expect (
        .clk         (clk),
        .enable      (pin_valid),
        .test_enable (scan_en),
        .gated_clk   (expect_clk)
    );

    always @(posedge expect_clk) begin
        if (pin_slot == 2'd2) begin
            expect_tone <= pin_tone + 9'd1;
            expect_slot <= 2'd0;
        end else begin
            expect_tone <= pin_tone;
            expect_slot <= pin_slot + 2'd1;
        end
    end

    // Skid buffer pointers
    reg [2:0] count;
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;

    wire buffered = (count != 3'd0);
    wire pop      = consume & buffered;
    wire push     = pin_valid & ~(consume & ~buffered);

    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count         <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            count <= count_next;
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    // Skid buffer entries
    // Write the free entry whenever the pin register holds a word, pushed or not.
    // The occupancy limit keeps that entry free, and the gate enable stays off
    // the issue decision.
    reg [173:0] entry_0;
    reg [173:0] entry_1;
    reg [173:0] entry_2;
    reg [173:0] entry_3;
    wire        entry_clk_0;
    wire        entry_clk_1;
    wire        entry_clk_2;
    wire        entry_clk_3;

    bvct_clock_gate u_gate_entry_0 (
        .clk         (clk),
        .enable      (pin_valid & (write_pointer == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_0)
    );

    bvct_clock_gate u_gate_entry_1 (
        .clk         (clk),
        .enable      (pin_valid & (write_pointer == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_1)
    );

    bvct_clock_gate u_gate_entry_2 (
        .clk         (clk),
        .enable      (pin_valid & (write_pointer == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_2)
    );

    bvct_clock_gate u_gate_entry_3 (
        .clk         (clk),
        .enable      (pin_valid & (write_pointer == 2'd3)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk_3)
    );

    always @(posedge entry_clk_0) begin
        entry_0 <= {pin_error, pin_data};
    end

    always @(posedge entry_clk_1) begin
        entry_1 <= {pin_error, pin_data};
    end

    always @(posedge entry_clk_2) begin
        entry_2 <= {pin_error, pin_data};
    end

    always @(posedge entry_clk_3) begin
        entry_3 <= {pin_error, pin_data};
    end

    // Copy the head select for the header fields
    // The estimate select drives 160 multiplexers. The header fields feed the issue
    // decision, so they take their select from copies of the pointer and flag.
    reg       header_buffered;
    reg [1:0] header_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_buffered <= 1'b0;
            header_pointer  <= 2'd0;
        end else begin
            header_buffered <= (count_next != 3'd0);
            if (pop) begin
                header_pointer <= header_pointer + 2'd1;
            end
        end
    end

    // Select the head, falling through from the pin register
    reg [159:0] oldest_estimate;
    reg [13:0]  oldest_header;

    always @(*) begin
        case (read_pointer)
            2'd0:    oldest_estimate = entry_0[159:0];
            2'd1:    oldest_estimate = entry_1[159:0];
            2'd2:    oldest_estimate = entry_2[159:0];
            default: oldest_estimate = entry_3[159:0];
        endcase
    end

    always @(*) begin
        case (header_pointer)
            2'd0:    oldest_header = entry_0[173:160];
            2'd1:    oldest_header = entry_1[173:160];
            2'd2:    oldest_header = entry_2[173:160];
            default: oldest_header = entry_3[173:160];
        endcase
    end

    wire [13:0] head_header = header_buffered ? oldest_header : {pin_error, pin_data[172:160]};

    assign head_valid = header_buffered | pin_valid;
    assign head_error = head_header[13];
    assign head_data  = {head_header[12:0], buffered ? oldest_estimate : pin_data[159:0]};

    // Ready while four words fit
    // The buffer is full after this edge when it holds four words and none
    // leaves, or three and one arrives while none leaves.
    wire [2:0] occupancy = count + {2'd0, pin_valid};
    wire       full_next = ~consume & ((occupancy == 3'd4) | ((occupancy == 3'd3) & in_valid & in_ready));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ~hold_next & ~full_next;
        end
    end

endmodule
