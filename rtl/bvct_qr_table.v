// Drift and noise table

module bvct_qr_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    // Prefetch reads of the active table
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data,

    // Initialization, which writes both tables unless it is a line initialization
    input  wire        init_active,
    input  wire        init_write,
    input  wire [8:0]  init_address,
    input  wire [31:0] init_data,
    input  wire        init_start,

    // Ring writes of the shadow table
    input  wire        ring_write,
    input  wire [8:0]  ring_address,
    input  wire [31:0] ring_data,

    input  wire        swap,
    output reg         active_table
);

    // Active table select
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_table <= 1'b0;
        end else if (init_start) begin
            active_table <= 1'b0;
        end else if (swap) begin
            active_table <= ~active_table;
        end
    end

    // Port controls
    // Keep init_write straight from its register in the sequencer, with only the
    // OR before A_WEN and A_MEN. A gate there set the top's worst setup slack at
    // the slow corner.
    wire       read_0    = read_enable & ~active_table & ~init_active;
    wire       read_1    = read_enable & active_table & ~init_active;
    wire       write_0   = init_write | (ring_write & active_table);
    wire       write_1   = init_write | (ring_write & ~active_table);
    wire [8:0] access_0  = init_active ? init_address : (active_table ? ring_address : read_address);
    wire [8:0] access_1  = init_active ? init_address : (active_table ? read_address : ring_address);
    wire [31:0] write_data = init_active ? init_data : ring_data;

    wire [31:0] dout_0;
    wire [31:0] dout_1;

    bvct_table_ram u_table0 (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (read_0),
        .write_enable (write_0),
        .address      (access_0),
        .write_data   (write_data),
        .read_data    (dout_0)
    );

    bvct_table_ram u_table1 (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (read_1),
        .write_enable (write_1),
        .address      (access_1),
        .write_data   (write_data),
        .read_data    (dout_1)
    );

    // Capture both outputs next to the macros
    // DOUT settles 6.4 ns after the clock at the slow corner, so the table
    // select is applied only after these registers.
    reg [31:0] capture_0;
    reg [31:0] capture_1;

    always @(posedge clk) begin
        capture_0 <= dout_0;
        capture_1 <= dout_1;
    end

    assign read_data = active_table ? capture_1 : capture_0;

endmodule
