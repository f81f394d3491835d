// Reset synchroniser that asserts with the pin and releases two clock edges after it, with a copy
// registered once for the synchronous resets.
module gnn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,   // falls with the pin: port gates and the handshake's own register
  output logic rst_n_reg    // falls at the first edge after the pin, rises with rst_n_out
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

  // The copy that every register of the domain takes as its synchronous
  // reset. It changes only at a clock edge, so the reset net is a timed path
  // and every register takes the reset at the same edge, however far the
  // net's delay to one register differs from its delay to another. It samples
  // the first stage, as the second stage does, so it releases at the same
  // edge as rst_n_out; it falls at the first edge after the pin falls.
  always_ff @(posedge clk) begin
    rst_n_reg <= ~first_stage_n;
  end

endmodule
