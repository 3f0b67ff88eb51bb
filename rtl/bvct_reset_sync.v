// Reset synchronizer

module bvct_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    // Assert asynchronously, release on the second clock edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass under scan so the tester controls reset directly
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
