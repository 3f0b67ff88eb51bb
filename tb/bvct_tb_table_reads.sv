// Drift and noise table read check

`timescale 1ns / 1ps

module bvct_tb_table_reads (
    input logic       clk,
    input logic       rst_n,
    input logic       prefetch_read,
    input logic       init_active,
    input logic       active_table,
    input logic [1:0] macro_read
);

  // Read a table only for a prefetch read of the active one, never during an initialization
  always @(posedge clk)
    if (rst_n === 1'b1)
      for (int table_number = 0; table_number < 2; table_number++)
        assert (macro_read[table_number] !== 1'b1 ||
                (prefetch_read === 1'b1 && init_active === 1'b0 && active_table === 1'(table_number)))
        else $fatal(1, "BENCH FAIL table %0d read with prefetch read %b, initialization %b, active table %b",
                    table_number, prefetch_read, init_active, active_table);

endmodule

bind bvct_qr_table bvct_tb_table_reads u_table_reads (
    .clk          (clk),
    .rst_n        (rst_n),
    .prefetch_read(read_enable),
    .init_active  (init_active),
    .active_table (active_table),
    .macro_read   ({u_table1.u_sram.A_REN & u_table1.u_sram.A_MEN, u_table0.u_sram.A_REN & u_table0.u_sram.A_MEN})
);
