module gnn_sorter_tb;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          start;
  logic [9:0]    hit_count;
  logic          done;
  logic [7:0]    acc_rd_en;
  logic [47:0]   acc_rd_addr;
  logic [511:0]  acc_rd_data;
  logic [7:0]    node_wr_en;
  logic [47:0]   node_wr_addr;
  logic [511:0]  node_wr_data;
  logic [1599:0] bin_value;
  logic [1:0]    bin_inc;
  logic [15:0]   bin_index;

  always #1 clk = ~clk;

  gnn_sorter dut (.*);

  int passed = 0;
  int failed = 0;
  int flip = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // MEMORY AND TABLE MODELS
  logic [63:0] acc_bank [8][64];
  logic [63:0] node_bank [8][64];
  int          node_writes [8][64];
  logic [9:0]  table_entry [160];
  int          bank_reads_ok = 1;

  for (genvar k = 0; k < 160; k++) begin : g_table
    assign bin_value[10*k +: 10] = table_entry[k];
  end

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (acc_rd_en[b]) begin
        acc_rd_data[64*b +: 64] <= acc_bank[b][acc_rd_addr[6*b +: 6]];
      end else begin
        acc_rd_data[64*b +: 64] <= 'x;
      end
      if (node_wr_en[b]) begin
        node_bank[b][node_wr_addr[6*b +: 6]] <= node_wr_data[64*b +: 64];
        node_writes[b][node_wr_addr[6*b +: 6]]++;
      end
    end
    if (bin_inc[0] && bin_inc[1] && bin_index[7:0] == bin_index[15:8]) begin
      table_entry[bin_index[7:0]] <= table_entry[bin_index[7:0]] + 10'd2;
    end else begin
      if (bin_inc[0]) begin
        table_entry[bin_index[7:0]] <= table_entry[bin_index[7:0]] + 10'd1;
      end
      if (bin_inc[1]) begin
        table_entry[bin_index[15:8]] <= table_entry[bin_index[15:8]] + 10'd1;
      end
    end
  end

  // The skid entry must never be full when a second read arrives in a stall.
  always @(posedge clk) begin
    if (rst_n && dut.stall && dut.skid_valid && dut.read_valid) begin
      bank_reads_ok = 0;
    end
  end

  // EVENT
  typedef struct {
    logic [9:0] id;
    logic [3:0] superlayer;
    logic [8:0] phi;
    logic [8:0] z;
    logic [7:0] bin;
  } hit_t;

  hit_t hits [$];

  function automatic hit_t make_hit(input int bin);
    hit_t h;
    h.id = 10'($urandom);
    h.superlayer = 4'(bin / 16);
    h.phi = {4'(bin % 16), 5'($urandom)};
    h.z = 9'($urandom);
    h.bin = 8'(bin);
    return h;
  endfunction

  task automatic run_event(input string name, input int max_cycles);
    int count [160];
    int start_of [160];
    int next_rank [160];
    int total;
    int cycles;
    int rank;
    logic [63:0] expect_word;
    bit writes_ok;

    foreach (count[k]) begin
      count[k] = 0;
    end
    foreach (hits[n]) begin
      count[hits[n].bin]++;
    end
    total = 0;
    for (int k = 0; k < 160; k++) begin
      start_of[k] = total;
      next_rank[k] = total;
      total += count[k];
    end

    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 64; a++) begin
        acc_bank[b][a] = {$urandom, $urandom};
        node_bank[b][a] = 'x;
        node_writes[b][a] = 0;
      end
    end
    foreach (hits[n]) begin
      acc_bank[n % 8][n / 8] = {24'b0, hits[n].bin, hits[n].z, hits[n].phi, hits[n].superlayer, hits[n].id};
    end
    for (int k = 0; k < 160; k++) begin
      table_entry[k] = 10'(start_of[k]);
    end

    @(posedge clk);
    start <= 1'b1;
    hit_count <= 10'(hits.size());
    @(posedge clk);
    start <= 1'b0;
    hit_count <= 'x;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!done && cycles < 4000);
    check(done, $sformatf("%s: done within 4000 cycles", name));
    check(cycles <= max_cycles, $sformatf("%s: %0d cycles, at most %0d", name, cycles, max_cycles));
    $display("%s: %0d hits sorted in %0d cycles", name, hits.size(), cycles);

    writes_ok = 1;
    foreach (hits[n]) begin
      rank = next_rank[hits[n].bin];
      next_rank[hits[n].bin]++;
      expect_word = {hits[n].id, hits[n].superlayer, hits[n].z, hits[n].phi, 32'b0};
      if (flip != 0) begin
        expect_word[54] = !expect_word[54];
        flip = 0;
      end
      if (node_bank[rank % 8][rank / 8] !== expect_word || node_writes[rank % 8][rank / 8] != 1) begin
        writes_ok = 0;
        $display("  hit %0d rank %0d: node word %h, expected %h, %0d writes", n, rank,
                 node_bank[rank % 8][rank / 8], expect_word, node_writes[rank % 8][rank / 8]);
      end
    end
    for (int r = hits.size(); r < 512; r++) begin
      if (node_writes[r % 8][r / 8] != 0) begin
        writes_ok = 0;
        $display("  rank %0d written without a hit", r);
      end
    end
    check(writes_ok, $sformatf("%s: node banks hold every hit at its rank", name));

    writes_ok = 1;
    for (int k = 0; k < 160; k++) begin
      if (table_entry[k] != 10'(start_of[k] + count[k])) begin
        writes_ok = 0;
      end
    end
    check(writes_ok, $sformatf("%s: table holds the end ranks", name));
  endtask

  // SCENARIOS
  initial begin
    int seed;
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = 0;
    end
    rst_n = 1'b0;
    start = 1'b0;
    hit_count = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    hits.delete();
    run_event("empty", 10);

    hits.delete();
    hits.push_back(make_hit(37));
    run_event("one hit", 10);

    hits.delete();
    for (int n = 0; n < 512; n++) begin
      hits.push_back(make_hit($urandom_range(159)));
    end
    run_event("512 uniform", 330);

    hits.delete();
    for (int n = 0; n < 512; n++) begin
      hits.push_back(make_hit(77));
    end
    run_event("512 in one bin", 270);

    // Bins 0 and 159 with 256 hits each, alternating: every pair has ranks
    // k and 256 + k, which share a bank.
    hits.delete();
    for (int n = 0; n < 512; n++) begin
      hits.push_back(make_hit((n % 2 == 0) ? 0 : 159));
    end
    run_event("512 alternating, all pairs in one bank", 520);

    for (int trial = 0; trial < 12; trial++) begin
      int size;
      int spread;
      hits.delete();
      size = $urandom_range(512);
      spread = $urandom_range(159, 1);
      for (int n = 0; n < size; n++) begin
        hits.push_back(make_hit($urandom_range(spread)));
      end
      run_event($sformatf("random %0d", trial), 520);
    end

    check(bank_reads_ok == 1, "no read lost in a stall");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("sorter unit test failed");
    end
    $finish;
  end

endmodule
