// Compaction of passing pairs into the edge banks, four edges a cycle in loop order.
module gnn_edge_compactor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         push,
  output logic         push_ready,
  input  logic [63:0]  push_mask,         // pair 16*i + j passes
  input  logic [63:0]  push_source,       // four sources, {z[7:0], phi[7:0]} each
  input  logic [255:0] push_candidate,    // 16 candidates, {z[7:0], phi[7:0]} each
  input  logic [8:0]   push_source_rank,
  input  logic [8:0]   push_candidate_rank,

  output logic         idle,
  output logic         overflow,
  output logic [10:0]  count,

  output logic [3:0]   edge_wr_en,
  output logic [31:0]  edge_wr_addr,
  output logic [135:0] edge_wr_data
);

  localparam logic [10:0] MAX_EDGES = 11'd1024;

  // Thermometer code of a count saturated at four: bit k set when the
  // count is above k.
  function automatic logic [3:0] sum_four(input logic [3:0] a, input logic [3:0] b);
    sum_four[0] = a[0] | b[0];
    sum_four[1] = a[1] | b[1] | (a[0] & b[0]);
    sum_four[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum_four[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  // HOLD STAGE
  logic         hold_valid;
  logic [63:0]  hold_mask;
  logic [63:0]  hold_source;
  logic [255:0] hold_candidate;
  logic [8:0]   hold_source_rank;
  logic [8:0]   hold_candidate_rank;
  logic [6:0]   hold_count;

  // SELECT STAGE
  logic         select_valid;
  logic [63:0]  select_mask;
  logic [6:0]   select_left;
  logic [63:0]  select_source;
  logic [255:0] select_candidate;
  logic [8:0]   select_source_rank;
  logic [8:0]   select_candidate_rank;
  logic         select_free;

  // The select stage frees when at most four passes are left, which its
  // counter tells without a look at the mask.
  assign select_free = !select_valid || (select_left <= 7'd4);
  assign push_ready = !hold_valid || select_free;

  always_comb begin
    hold_count = '0;
    for (int p = 0; p < 64; p++) begin
      hold_count = hold_count + 7'(hold_mask[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || overflow) begin
      hold_valid <= 1'b0;
    end else if (push && push_ready) begin
      hold_valid <= 1'b1;
    end else if (select_free) begin
      hold_valid <= 1'b0;
    end

    if (push && push_ready) begin
      hold_mask <= push_mask;
      hold_source <= push_source;
      hold_candidate <= push_candidate;
      hold_source_rank <= push_source_rank;
      hold_candidate_rank <= push_candidate_rank;
    end
  end

  // PASS SELECTION
  // Count the set bits below each pair, saturated at four: in-nibble counts,
  // a prefix over the 16 nibbles, then one merge for each bit.
  logic [3:0]  nibble_total [16];
  logic [3:0]  nibble_before [16];
  logic [3:0]  prefix_level [5][16];
  logic [3:0]  bit_before [64];
  logic [63:0] pick [4];
  logic [63:0] picked;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [3:0] m;
      m = select_mask[4*n +: 4];
      nibble_total[n][0] = |m;
      nibble_total[n][1] = (m[0] & m[1]) | (m[0] & m[2]) | (m[0] & m[3]) | (m[1] & m[2]) | (m[1] & m[3]) | (m[2] & m[3]);
      nibble_total[n][2] = (m[0] & m[1] & m[2]) | (m[0] & m[1] & m[3]) | (m[0] & m[2] & m[3]) | (m[1] & m[2] & m[3]);
      nibble_total[n][3] = &m;
      prefix_level[0][n] = nibble_total[n];
    end

    for (int l = 0; l < 4; l++) begin
      for (int n = 0; n < 16; n++) begin
        if (n[l]) begin
          prefix_level[l+1][n] = sum_four(prefix_level[l][((n >> (l + 1)) << (l + 1)) + (1 << l) - 1], prefix_level[l][n]);
        end else begin
          prefix_level[l+1][n] = prefix_level[l][n];
        end
      end
    end

    nibble_before[0] = '0;
    for (int n = 1; n < 16; n++) begin
      nibble_before[n] = prefix_level[4][n-1];
    end

    for (int n = 0; n < 16; n++) begin
      logic [2:0] m;
      m = select_mask[4*n +: 3];
      bit_before[4*n] = nibble_before[n];
      bit_before[4*n+1] = sum_four(nibble_before[n], {3'b0, m[0]});
      bit_before[4*n+2] = sum_four(nibble_before[n], {2'b0, m[0] & m[1], m[0] | m[1]});
      bit_before[4*n+3] = sum_four(nibble_before[n], {1'b0, m[0] & m[1] & m[2], (m[0] & m[1]) | (m[0] & m[2]) | (m[1] & m[2]), m[0] | m[1] | m[2]});
    end

    for (int p = 0; p < 64; p++) begin
      pick[0][p] = select_mask[p] & ~bit_before[p][0];
      pick[1][p] = select_mask[p] & bit_before[p][0] & ~bit_before[p][1];
      pick[2][p] = select_mask[p] & bit_before[p][1] & ~bit_before[p][2];
      pick[3][p] = select_mask[p] & bit_before[p][2] & ~bit_before[p][3];
    end
    picked = pick[0] | pick[1] | pick[2] | pick[3];
  end

  // SLOT DATA
  logic        slot_valid [4];
  logic [1:0]  slot_row [4];
  logic [3:0]  slot_column [4];
  logic [15:0] slot_source [4];
  logic [15:0] slot_candidate [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0]  row_hit;
      logic [15:0] column_hit;
      for (int i = 0; i < 4; i++) begin
        row_hit[i] = |pick[r][16*i +: 16];
      end
      for (int j = 0; j < 16; j++) begin
        column_hit[j] = pick[r][j] | pick[r][16+j] | pick[r][32+j] | pick[r][48+j];
      end
      slot_valid[r] = |row_hit;
      slot_row[r] = {row_hit[2] | row_hit[3], row_hit[1] | row_hit[3]};
      slot_column[r] = '0;
      slot_source[r] = '0;
      slot_candidate[r] = '0;
      for (int i = 0; i < 4; i++) begin
        slot_source[r] = slot_source[r] | ({16{row_hit[i]}} & select_source[16*i +: 16]);
      end
      for (int j = 0; j < 16; j++) begin
        slot_column[r] = slot_column[r] | ({4{column_hit[j]}} & 4'(j));
        slot_candidate[r] = slot_candidate[r] | ({16{column_hit[j]}} & select_candidate[16*j +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || overflow) begin
      select_valid <= 1'b0;
    end else if (select_free) begin
      select_valid <= hold_valid;
    end

    if (select_free) begin
      select_mask <= hold_mask;
      select_left <= hold_count;
      select_source <= hold_source;
      select_candidate <= hold_candidate;
      select_source_rank <= hold_source_rank;
      select_candidate_rank <= hold_candidate_rank;
    end else begin
      select_mask <= select_mask & ~picked;
      select_left <= select_left - 7'd4;
    end
  end

  // EDGE FORMING
  logic        form_valid [4];
  logic [1:0]  form_row [4];
  logic [3:0]  form_column [4];
  logic [15:0] form_source [4];
  logic [15:0] form_candidate [4];
  logic [8:0]  form_source_rank;
  logic [8:0]  form_candidate_rank;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (!rst_n || clear || overflow) begin
        form_valid[r] <= 1'b0;
      end else begin
        form_valid[r] <= select_valid & slot_valid[r];
      end
    end
    form_row <= slot_row;
    form_column <= slot_column;
    form_source <= slot_source;
    form_candidate <= slot_candidate;
    form_source_rank <= select_source_rank;
    form_candidate_rank <= select_candidate_rank;
  end

  // EDGE WRITE
  // Slot r carries edge count + r, which goes to bank (count + r) mod 4.
  logic [33:0] edge_word [4];
  logic [2:0]  form_total;
  logic [11:0] count_sum;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [7:0] dphi;
      logic [7:0] dz;
      dphi = form_candidate[r][7:0] - form_source[r][7:0];
      dz = form_candidate[r][15:8] - form_source[r][15:8];
      edge_word[r] = {dz, dphi, form_candidate_rank + 9'(form_column[r]), form_source_rank + 9'(form_row[r])};
    end
    form_total = 3'(form_valid[0]) + 3'(form_valid[1]) + 3'(form_valid[2]) + 3'(form_valid[3]);
    count_sum = {1'b0, count} + 12'(form_total);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slot;
      slot = 2'(b) - count[1:0];
      if (!rst_n || clear) begin
        edge_wr_en[b] <= 1'b0;
      end else begin
        edge_wr_en[b] <= form_valid[slot] && ((count + 11'(slot)) < MAX_EDGES);
      end
      edge_wr_addr[8*b +: 8] <= 8'((count + 11'(slot)) >> 2);
      edge_wr_data[34*b +: 34] <= edge_word[slot];
    end

    if (!rst_n || clear) begin
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (count_sum > 12'(MAX_EDGES)) begin
        count <= MAX_EDGES;
        overflow <= 1'b1;
      end else begin
        count <= count_sum[10:0];
      end
    end
  end

  assign idle = !hold_valid && !select_valid && !form_valid[0] && !(|edge_wr_en);

endmodule
