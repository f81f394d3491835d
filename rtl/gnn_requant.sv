// Requantization of the four item sums to INT8 with bias, arithmetic shift, saturation and ReLU.
module gnn_requant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        score_mode,   // output 0 is the edge score and skips ReLU
  input  logic        result_valid,
  input  logic [87:0] result,
  input  logic [63:0] bias,
  input  logic [15:0] shift,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // BIAS
  logic signed [21:0] biased_q [4];
  logic               biased_valid_q;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      biased_q[o] <= $signed(result[22*o +: 22]) + 22'($signed(bias[16*o +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      biased_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      biased_valid_q <= result_valid;
      out_valid <= biased_valid_q;
    end
  end

  // SHIFT, SATURATE, RELU
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      logic signed [21:0] shifted;
      logic signed [7:0]  saturated;
      shifted = biased_q[o] >>> shift[4*o +: 4];
      if (shifted > 22'sd127) begin
        saturated = 8'sd127;
      end else if (shifted < -22'sd128) begin
        saturated = -8'sd128;
      end else begin
        saturated = shifted[7:0];
      end
      if (saturated < 0 && !(score_mode && o == 0)) begin
        saturated = 8'sd0;
      end
      out_data[8*o +: 8] <= saturated;
    end
  end

endmodule
