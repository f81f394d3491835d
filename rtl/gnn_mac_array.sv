// INT8 multiply-accumulate array of four rows, one per output, with its weight cache.
module gnn_mac_array #(
  parameter int MACS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // weight cache load
  input  logic [2:0]         load_row,
  input  logic [255:0]       weight_data,

  // operand register
  input  logic [MACS*2-1:0]  operand,
  input  logic [3:0]         operand_phase,
  input  logic [3:0]         operand_phase_next,
  input  logic               operand_a_valid,

  // item sums and the pass constants for requantization
  output logic               result_valid,
  output logic [87:0]        result,
  output logic [63:0]        bias,
  output logic [15:0]        shift
);

  localparam int COLUMNS = MACS / 4;
  localparam int HALF = COLUMNS / 2;

  // WEIGHT CACHE
  // Each row sits behind its own clock gate, opened for its load and during
  // reset so that no row keeps a value through a reset.
  logic [255:0] cache_row0_q;
  logic [255:0] cache_row1_q;
  logic [79:0]  cache_row2_q;
  logic [2:0]   gated_clk;

  generate
    for (genvar r = 0; r < 3; r++) begin : gen_cache_gate
      gnn_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_row[r] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[r])
      );
    end
  endgenerate

  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      cache_row0_q <= '0;
    end else begin
      cache_row0_q <= weight_data;
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    if (!rst_n) begin
      cache_row1_q <= '0;
    end else begin
      cache_row1_q <= weight_data;
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (!rst_n) begin
      cache_row2_q <= '0;
    end else begin
      cache_row2_q <= weight_data[79:0];
    end
  end

  assign bias = cache_row2_q[63:0];
  assign shift = cache_row2_q[79:64];

  // WEIGHT SELECT
  // Column k multiplies operand (phase + k) mod 16, so its weight is picked
  // with the same index one cycle ahead and registered beside the operand.
  logic [7:0] weights [4][16];
  logic [7:0] weight_q [4][COLUMNS];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      weights[0][i] = cache_row0_q[8*i +: 8];
      weights[1][i] = cache_row0_q[128 + 8*i +: 8];
      weights[2][i] = cache_row1_q[8*i +: 8];
      weights[3][i] = cache_row1_q[128 + 8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        weight_q[r][k] <= weights[r][4'(operand_phase_next + 4'(k))];
      end
    end
  end

  // MULTIPLY
  logic signed [15:0] product_q [4][COLUMNS];
  logic [3:0]         multiply_phase_q;
  logic               multiply_a_valid_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        product_q[r][k] <= $signed(operand[8*k +: 8]) * $signed(weight_q[r][k]);
      end
    end
    multiply_phase_q <= operand_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_a_valid_q <= 1'b0;
    end else begin
      multiply_a_valid_q <= operand_a_valid;
    end
  end

  // REDUCE
  // Each row splits into two column groups. Within a group the columns of the
  // item that started earlier (A) and of the item that starts inside the
  // cycle (B) are summed apart. When the columns divide an item, every column
  // belongs to A and the B sums do not exist.
  localparam bit SPLIT = (16 % COLUMNS) != 0;

  logic signed [18:0] sum_a_q [4][2];
  logic signed [18:0] sum_b_q [4][2];
  logic               a_last_q;
  logic               reduce_a_valid_q;

  generate
    if (SPLIT) begin : gen_split
      // One mask copy per row keeps the fan-out of each mask bit to a row.
      logic [COLUMNS-1:0] a_mask_q [4];

      always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
          for (int k = 0; k < COLUMNS; k++) begin
            a_mask_q[r][k] <= 5'(operand_phase) + 5'(k) < 5'd16;
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
          for (int g = 0; g < 2; g++) begin
            logic signed [18:0] total_a;
            logic signed [18:0] total_b;
            total_a = '0;
            total_b = '0;
            for (int k = g * HALF; k < (g == 0 ? HALF : COLUMNS); k++) begin
              total_a = total_a + (19'(product_q[r][k]) & {19{a_mask_q[r][k]}});
              total_b = total_b + (19'(product_q[r][k]) & {19{!a_mask_q[r][k]}});
            end
            sum_a_q[r][g] <= total_a;
            sum_b_q[r][g] <= total_b;
          end
        end
      end
    end else begin : gen_whole
      always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
          for (int g = 0; g < 2; g++) begin
            logic signed [18:0] total_a;
            total_a = '0;
            for (int k = g * HALF; k < (g == 0 ? HALF : COLUMNS); k++) begin
              total_a = total_a + 19'(product_q[r][k]);
            end
            sum_a_q[r][g] <= total_a;
          end
        end
      end

      always_comb begin
        for (int r = 0; r < 4; r++) begin
          sum_b_q[r][0] = '0;
          sum_b_q[r][1] = '0;
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    a_last_q <= 5'(multiply_phase_q) + 5'(COLUMNS) >= 5'd16;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_a_valid_q <= 1'b0;
    end else begin
      reduce_a_valid_q <= multiply_a_valid_q;
    end
  end

  // ACCUMULATE
  // The running sum of the item in progress. When item A ends in a cycle its
  // total leaves and the sum restarts with the columns of item B, which is
  // zero when no item starts inside the cycle.
  logic signed [21:0] accumulator_q [4];
  logic signed [21:0] result_q [4];
  logic               result_valid_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      logic signed [21:0] total;
      total = accumulator_q[r] + 22'(sum_a_q[r][0]) + 22'(sum_a_q[r][1]);
      if (a_last_q) begin
        result_q[r] <= total;
        accumulator_q[r] <= 22'(sum_b_q[r][0]) + 22'(sum_b_q[r][1]);
      end else begin
        accumulator_q[r] <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= a_last_q && reduce_a_valid_q;
    end
  end

  assign result_valid = result_valid_q;

  generate
    for (genvar r = 0; r < 4; r++) begin : gen_result
      assign result[22*r +: 22] = result_q[r];
    end
  endgenerate

endmodule
