// Counting sort of the raw hits into the node banks, two hits a cycle.
module gnn_sorter (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [9:0]    hit_count,
  output logic          done,

  output logic [7:0]    acc_rd_en,
  output logic [47:0]   acc_rd_addr,
  input  logic [511:0]  acc_rd_data,

  output logic [7:0]    node_wr_en,
  output logic [47:0]   node_wr_addr,
  output logic [511:0]  node_wr_data,

  input  logic [1599:0] bin_value,
  output logic [1:0]    bin_inc,
  output logic [15:0]   bin_index
);

  // Hit fields carried from the raw-hit word to the node word: hit ID,
  // superlayer, phi and z in node word order.
  typedef struct packed {
    logic [9:0] id;
    logic [3:0] superlayer;
    logic [8:0] z;
    logic [8:0] phi;
  } hit_t;

  logic       active;
  logic [8:0] pair_next;      // next pair to read
  logic [8:0] pair_total;
  logic       odd_count;

  // read issue
  logic       issue_valid;
  logic [7:0] issue_pair;
  logic       issue_two;

  // read data
  logic       read_valid;
  logic [1:0] read_slot;
  logic       read_two;

  // skid entry
  logic       skid_valid;
  logic       skid_two;
  hit_t       skid_hit [2];
  logic [7:0] skid_bin [2];

  // rank stage
  logic       rank_valid [2];
  hit_t       rank_hit [2];
  logic [7:0] rank_bin [2];

  // write stage
  logic       write_valid [2];
  hit_t       write_hit [2];
  logic [8:0] write_rank [2];
  logic [7:0] write_bank [2];
  logic       write_conflict;
  logic       write_second;

  logic       stall;
  logic       issue_more;

  // START AND DONE
  logic pipe_empty;

  assign pipe_empty = !issue_valid && !read_valid && !skid_valid && !rank_valid[0] && !write_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      pair_total <= '0;
      odd_count <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        pair_total <= 9'((hit_count + 10'd1) >> 1);
        odd_count <= hit_count[0];
      end else if (active && pipe_empty && !issue_more) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // READ ISSUE
  // A stall costs the read in flight its slot, so the cycle after a stall
  // issues nothing and the skid entry drains into that gap.
  assign issue_more = pair_next != pair_total;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pair_next <= '0;
      issue_valid <= 1'b0;
    end else if (active && issue_more && !stall) begin
      pair_next <= pair_next + 9'd1;
      issue_valid <= 1'b1;
      issue_pair <= pair_next[7:0];
      issue_two <= !(odd_count && pair_next == pair_total - 9'd1);
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      acc_rd_en[b] = issue_valid && (b[2:1] == issue_pair[1:0]) && (!b[0] || issue_two);
      acc_rd_addr[6*b +: 6] = issue_pair[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
    read_slot <= issue_pair[1:0];
    read_two <= issue_two;
  end

  // RAW-HIT FIELDS
  logic [63:0] raw_word [2];
  hit_t        raw_hit [2];
  logic [7:0]  raw_bin [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      raw_word[h] = acc_rd_data[64*(2*read_slot + h) +: 64];
      raw_hit[h].id = raw_word[h][9:0];
      raw_hit[h].superlayer = raw_word[h][13:10];
      raw_hit[h].phi = raw_word[h][22:14];
      raw_hit[h].z = raw_word[h][31:23];
      raw_bin[h] = raw_word[h][39:32];
    end
  end

  // SKID AND RANK STAGE
  assign stall = write_valid[0] && write_conflict && !write_second;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      skid_valid <= 1'b0;
      rank_valid[0] <= 1'b0;
      rank_valid[1] <= 1'b0;
    end else if (!stall) begin
      if (skid_valid) begin
        rank_valid[0] <= 1'b1;
        rank_valid[1] <= skid_two;
        skid_valid <= read_valid;
      end else begin
        rank_valid[0] <= read_valid;
        rank_valid[1] <= read_valid && read_two;
        skid_valid <= 1'b0;
      end
    end else if (read_valid) begin
      skid_valid <= 1'b1;
    end

    if (!stall) begin
      if (skid_valid) begin
        rank_hit <= skid_hit;
        rank_bin <= skid_bin;
      end else begin
        rank_hit <= raw_hit;
        rank_bin <= raw_bin;
      end
    end

    if (!stall ? skid_valid : !skid_valid) begin
      skid_hit <= raw_hit;
      skid_bin <= raw_bin;
      skid_two <= read_two;
    end
  end

  // The sort reads start[bin] and increments it in the same cycle, so the
  // next pair always sees every earlier increment and only the second hit of
  // a pair needs forwarding.
  assign bin_index = {rank_bin[1], rank_bin[0]};
  assign bin_inc[0] = rank_valid[0] && !stall;
  assign bin_inc[1] = rank_valid[1] && !stall;

  // RANK LOOKUP
  logic [9:0] start_rank [2];
  logic       same_bin;
  logic [8:0] rank_one;

  assign start_rank[0] = bin_value[10*rank_bin[0] +: 10];
  assign start_rank[1] = bin_value[10*rank_bin[1] +: 10];
  assign same_bin = rank_bin[0] == rank_bin[1];
  assign rank_one = same_bin ? start_rank[0][8:0] + 9'd1 : start_rank[1][8:0];

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_valid[0] <= 1'b0;
      write_valid[1] <= 1'b0;
      write_second <= 1'b0;
    end else if (!stall) begin
      write_valid <= rank_valid;
      write_second <= 1'b0;
    end else begin
      write_second <= 1'b1;
    end

    if (!stall) begin
      write_hit <= rank_hit;
      write_rank[0] <= start_rank[0][8:0];
      write_rank[1] <= rank_one;
      write_bank[0] <= 8'b1 << start_rank[0][2:0];
      write_bank[1] <= 8'b1 << rank_one[2:0];
      write_conflict <= rank_valid[1] && !same_bin && (start_rank[0][2:0] == start_rank[1][2:0]);
    end
  end

  // A pair whose ranks share a bank writes hit 0 in its first cycle and
  // hit 1 in its second.
  logic write_zero;
  logic write_one;

  assign write_zero = write_valid[0] && !write_second;
  assign write_one = write_valid[1] && (!write_conflict || write_second);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic take_one;
      take_one = write_one && write_bank[1][b];
      node_wr_en[b] = (write_zero && write_bank[0][b]) || take_one;
      if (take_one) begin
        node_wr_addr[6*b +: 6] = write_rank[1][8:3];
        node_wr_data[64*b +: 64] = {write_hit[1], 32'b0};
      end else begin
        node_wr_addr[6*b +: 6] = write_rank[0][8:3];
        node_wr_data[64*b +: 64] = {write_hit[0], 32'b0};
      end
    end
  end

endmodule
