// Reset synchroniser that asserts with the pin and releases two clock edges after it.
module gnn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage_n;

  // Both cells store the inverse of D. The first stage is preset high while
  // the pin is low and the second is cleared, so the output stays low for
  // the first edge after release and rises at the second.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_out)
  );

endmodule
