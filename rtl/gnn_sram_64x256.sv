// Wrapper of the 64x256 single-port macro that holds the weight rows.
module gnn_sram_64x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
