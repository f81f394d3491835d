// Wrapper of the 256x34 single-port macro used for the edge banks.
module gnn_sram_256x34 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wr_data,
  output logic [33:0] rd_data
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
