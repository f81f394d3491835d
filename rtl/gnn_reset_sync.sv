// Reset synchroniser that asserts with the pin, with a registered copy for the synchronous resets.
module gnn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,   // port gates: low from the pin's fall until the registers leave reset
  output logic rst_n_reg    // every register's synchronous reset
);

  logic first_stage_n;
  logic synchronised_n;

  // Both cells store the inverse of D. The first stage is preset high while
  // the pin is low and the second is cleared, so the second stage stays low
  // for the first edge after release and rises at the second.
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
    .QN     (synchronised_n)
  );

  // The registers take the synchronised reset one edge later, from a
  // register, so that it changes only at a clock edge and every register
  // of the domain takes it at the same edge, whatever the skew of its net.
  // It falls at the first edge after the pin falls and rises at the third
  // edge after the pin rises.
  always_ff @(posedge clk) begin
    rst_n_reg <= synchronised_n;
  end

  // The ports close with the pin and open with the registers.
  assign rst_n_out = synchronised_n & rst_n_reg;

endmodule
