// Hit ingest with superlayer and phi binning, the bin table and its prefix sum.
module gnn_ingest (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hit_valid,
  input  logic          hit_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   hit_data,          // bits 61:24 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          hit_ready,

  input  logic          run,
  input  logic [59:0]   sl_first,
  input  logic [59:0]   sl_last,
  input  logic          banks_free,

  output logic          acc_wr_en,
  output logic [2:0]    acc_wr_bank,
  output logic [5:0]    acc_wr_addr,
  output logic [63:0]   acc_wr_data,

  output logic          frame_ready,
  input  logic          frame_take,
  output logic [15:0]   rec_trigger,
  output logic [9:0]    rec_hits,
  output logic [9:0]    rec_layer_drops,
  output logic [9:0]    rec_overflow_drops,

  output logic [1599:0] bin_value,
  input  logic [1:0]    bin_inc,
  input  logic [15:0]   bin_index,
  output logic          busy
);

  localparam int BINS = 160;
  localparam int SUPERLAYERS = 10;
  localparam int PREFIX_STEPS = BINS / 4;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    DRAIN,
    PREPARE,
    PREFIX,
    READY
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [5:0]  prefix_step;

  logic        take;
  logic        word_header;
  logic        word_hit;
  logic        opening;
  logic        closing;

  logic        s1_start;     // header opened a frame
  logic        s1_hit;       // hit word of an open frame
  logic        s1_end;       // word that closed the frame
  logic [23:0] s1_data;

  logic        s2_write;
  logic        s2_end;
  logic [7:0]  s2_bin;

  logic [9:0]  hit_id;
  logic [9:0]  kept;
  logic [9:0]  layer_drops;
  logic [9:0]  overflow_drops;
  logic [15:0] trigger;

  // FRAME STATE
  // The accept of the closing word must drop hit_ready at the very next edge,
  // so the frame state is computed from the port inputs of this cycle.
  assign take = hit_valid & hit_ready;
  assign word_header = hit_data[63:62] == 2'b01;
  assign word_hit = hit_data[63:62] == 2'b00;
  assign opening = take & (phase == IDLE) & word_header;
  assign closing = take & hit_last & ((phase == OPEN) | opening);

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (opening) begin
          phase_next = closing ? DRAIN : OPEN;
        end
      end
      OPEN: begin
        if (closing) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (s2_end) begin
          phase_next = PREPARE;
        end
      end
      PREPARE: begin
        phase_next = PREFIX;
      end
      PREFIX: begin
        if (prefix_step == 6'(PREFIX_STEPS - 1)) begin
          phase_next = READY;
        end
      end
      READY: begin
        if (frame_take) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // hit_ready stays low in the cycle after frame_take, which gives the
  // sequencer one cycle to lower banks_free for the sort.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      hit_ready <= 1'b0;
      prefix_step <= '0;
    end else begin
      phase <= phase_next;
      hit_ready <= banks_free & ((phase_next == OPEN) | ((phase_next == IDLE) & run & ~frame_take));
      if (phase == PREFIX) begin
        prefix_step <= prefix_step + 6'd1;
      end else begin
        prefix_step <= '0;
      end
    end
  end

  assign frame_ready = phase == READY;
  assign busy = phase != IDLE;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_start <= 1'b0;
      s1_hit <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      s1_start <= opening;
      s1_hit <= take & (phase == OPEN) & word_hit;
      s1_end <= closing;
    end
    s1_data <= hit_data[23:0];
  end

  // SUPERLAYER LOOKUP
  logic [5:0] layer;
  logic [8:0] phi;
  logic [8:0] z;
  logic [SUPERLAYERS-1:0] covers;
  logic       mapped;
  logic [3:0] superlayer;
  logic       keep;
  logic [7:0] bin;

  assign phi = s1_data[8:0];
  assign z = s1_data[17:9];
  assign layer = s1_data[23:18];

  always_comb begin
    for (int s = 0; s < SUPERLAYERS; s++) begin
      covers[s] = (sl_first[6*s +: 6] <= layer) & (layer <= sl_last[6*s +: 6]);
    end
    superlayer = '0;
    for (int s = SUPERLAYERS - 1; s >= 0; s--) begin
      if (covers[s]) begin
        superlayer = 4'(s);
      end
    end
  end

  assign mapped = |covers;
  assign keep = s1_hit & mapped & ~kept[9];
  assign bin = {superlayer, phi[8:5]};

  // FRAME COUNTERS AND RECORD
  always_ff @(posedge clk) begin
    if (!rst_n || s1_start) begin
      hit_id <= '0;
      kept <= '0;
      layer_drops <= '0;
      overflow_drops <= '0;
    end else if (s1_hit) begin
      hit_id <= hit_id + 10'd1;
      if (keep) begin
        kept <= kept + 10'd1;
      end
      if (!mapped && layer_drops != 10'h3ff) begin
        layer_drops <= layer_drops + 10'd1;
      end
      if (mapped && kept[9] && overflow_drops != 10'h3ff) begin
        overflow_drops <= overflow_drops + 10'd1;
      end
    end

    if (!rst_n) begin
      trigger <= '0;
    end else if (s1_start) begin
      trigger <= s1_data[15:0];
    end
  end

  assign rec_trigger = trigger;
  assign rec_hits = kept;
  assign rec_layer_drops = layer_drops;
  assign rec_overflow_drops = overflow_drops;

  // RAW-HIT WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_end <= 1'b0;
    end else begin
      s2_write <= keep;
      s2_end <= s1_end;
    end
    s2_bin <= bin;
    acc_wr_bank <= kept[2:0];
    acc_wr_addr <= kept[8:3];
    acc_wr_data <= {24'b0, bin, z, phi, superlayer, hit_id};
  end

  assign acc_wr_en = s2_write;

  // BIN TABLE
  // The prefix sum shifts the table down by four entries a cycle and feeds
  // the four new start ranks in at the top, so after 40 cycles every entry
  // is back in place and no wide read multiplexer is needed. The partial
  // sums of each group of four are formed a cycle ahead, from entries 4 to
  // 7 (entries 0 to 3 in the preparing cycle), to keep one adder a rank.
  logic [9:0] table_entry [BINS];
  logic [9:0] prefix_base;
  logic [9:0] group_sum [4];        // first 1, 2, 3 and 4 counts of the next group
  logic [9:0] prefix_rank [4];
  logic       table_clear;
  logic       table_shift;

  assign table_clear = !rst_n || s1_start;
  assign table_shift = phase == PREFIX;

  assign prefix_rank[0] = prefix_base;
  assign prefix_rank[1] = prefix_base + group_sum[0];
  assign prefix_rank[2] = prefix_base + group_sum[1];
  assign prefix_rank[3] = prefix_base + group_sum[2];

  logic [9:0] group [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      group[m] = (phase == PREFIX) ? table_entry[4+m] : table_entry[m];
    end
  end

  always_ff @(posedge clk) begin
    group_sum[0] <= group[0];
    group_sum[1] <= group[0] + group[1];
    group_sum[2] <= group[0] + group[1] + group[2];
    group_sum[3] <= group[0] + group[1] + group[2] + group[3];

    if (phase == PREFIX) begin
      prefix_base <= prefix_base + group_sum[3];
    end else begin
      prefix_base <= '0;
    end
  end

  for (genvar k = 0; k < BINS; k++) begin : g_entry
    logic count_one;
    logic count_two;
    logic [9:0] shift_value;

    assign count_one = (s2_write & (s2_bin == 8'(k))) | (bin_inc[0] & (bin_index[7:0] == 8'(k)));
    assign count_two = bin_inc[1] & (bin_index[15:8] == 8'(k));

    if (k < BINS - 4) begin : g_down
      assign shift_value = table_entry[k+4];
    end else begin : g_top
      assign shift_value = prefix_rank[k-(BINS-4)];
    end

    always_ff @(posedge clk) begin
      if (table_clear) begin
        table_entry[k] <= '0;
      end else if (table_shift) begin
        table_entry[k] <= shift_value;
      end else begin
        table_entry[k] <= table_entry[k] + {8'b0, count_one & count_two, count_one ^ count_two};
      end
    end

    assign bin_value[10*k +: 10] = table_entry[k];
  end

endmodule
