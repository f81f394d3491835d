module gnn_edge_builder_tb;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          start;
  logic          done;
  logic [10:0]   edge_count;
  logic          edge_overflow;
  logic [53:0]   win_dphi;
  logic [62:0]   win_dz;
  logic [1599:0] bin_value;
  logic [7:0]    node_rd_en;
  logic [47:0]   node_rd_addr;
  logic [511:0]  node_rd_data;
  logic [3:0]    edge_wr_en;
  logic [31:0]   edge_wr_addr;
  logic [135:0]  edge_wr_data;

  always #1 clk = ~clk;

  gnn_edge_builder dut (.*);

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

  // MEMORY MODELS
  logic [63:0] node_bank [8][64];
  logic [33:0] edge_bank [4][256];
  int          edge_writes [4][256];

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (node_rd_en[b]) begin
        node_rd_data[64*b +: 64] <= node_bank[b][node_rd_addr[6*b +: 6]];
      end else begin
        node_rd_data[64*b +: 64] <= 'x;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (edge_wr_en[b]) begin
        edge_bank[b][edge_wr_addr[8*b +: 8]] <= edge_wr_data[34*b +: 34];
        edge_writes[b][edge_wr_addr[8*b +: 8]]++;
      end
    end
  end

  // EVENT MODEL
  typedef struct {
    int layer;
    int phi;
    int z;
  } hit_t;

  hit_t        hits [$];
  int          node_phi [512];
  int          node_z [512];
  int          end_of [160];
  int          dphi_window [9];
  int          dz_window [9];
  logic [33:0] expected [$];
  int          passes;

  // Counting sort by bin, then the loop of the specification.
  task automatic prepare();
    int count [160];
    int next_rank [160];
    int total;
    int bin;
    int rank;

    foreach (count[k]) begin
      count[k] = 0;
    end
    foreach (hits[n]) begin
      count[16 * hits[n].layer + hits[n].phi / 32]++;
    end
    total = 0;
    for (int k = 0; k < 160; k++) begin
      next_rank[k] = total;
      total += count[k];
      end_of[k] = total;
      bin_value[10*k +: 10] = 10'(total);
    end

    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 64; a++) begin
        node_bank[b][a] = {$urandom, $urandom};
      end
    end
    foreach (hits[n]) begin
      bin = 16 * hits[n].layer + hits[n].phi / 32;
      rank = next_rank[bin];
      next_rank[bin]++;
      node_phi[rank] = hits[n].phi;
      node_z[rank] = hits[n].z;
      node_bank[rank % 8][rank / 8] = {10'(n), 4'(hits[n].layer), 9'(hits[n].z), 9'(hits[n].phi), $urandom};
    end

    for (int s = 0; s < 9; s++) begin
      win_dphi[6*s +: 6] = 6'(dphi_window[s]);
      win_dz[7*s +: 7] = 7'(dz_window[s]);
    end

    expected.delete();
    passes = 0;
    for (int s = 0; s < 9; s++) begin
      for (int b = 0; b < 16; b++) begin
        int k;
        int s0;
        int s1;
        int c0;
        int c1;
        k = 16 * s + b;
        s0 = (k == 0) ? 0 : end_of[k-1];
        s1 = end_of[k];
        c0 = end_of[16 * (s + 1) + ((b > 0) ? b - 1 : 0) - 1];
        c1 = end_of[16 * (s + 1) + ((b < 15) ? b + 1 : 15)];
        for (int w0 = c0; w0 < c1; w0 += 64) begin
          int w1;
          w1 = (w0 + 64 < c1) ? w0 + 64 : c1;
          for (int g0 = s0; g0 < s1; g0 += 4) begin
            for (int h0 = w0; h0 < w1; h0 += 16) begin
              for (int i = 0; i < 4 && g0 + i < s1; i++) begin
                for (int j = 0; j < 16 && h0 + j < w1; j++) begin
                  int src;
                  int dst;
                  int dphi;
                  int dz;
                  src = g0 + i;
                  dst = h0 + j;
                  dphi = node_phi[dst] - node_phi[src];
                  dz = node_z[dst] - node_z[src];
                  if (dphi <= dphi_window[s] && -dphi <= dphi_window[s]
                      && dz <= dz_window[s] && -dz <= dz_window[s]) begin
                    if (passes < 1024) begin
                      expected.push_back({8'(dz), 8'(dphi), 9'(dst), 9'(src)});
                    end
                    passes++;
                  end
                end
              end
            end
          end
        end
      end
    end
  endtask

  task automatic run_event(input string name, input int max_cycles);
    int cycles;
    int stored;
    bit edges_ok;

    prepare();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        edge_bank[b][a] = 'x;
        edge_writes[b][a] = 0;
      end
    end
    if (flip != 0 && expected.size() > 0) begin
      expected[0][0] = !expected[0][0];
      flip = 0;
    end

    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!done && cycles < 20000);
    stored = (passes < 1024) ? passes : 1024;
    check(done, $sformatf("%s: done within 20000 cycles", name));
    check(cycles <= max_cycles, $sformatf("%s: %0d cycles, at most %0d", name, cycles, max_cycles));
    check(edge_count == 11'(stored), $sformatf("%s: edge count %0d, expected %0d", name, edge_count, stored));
    check(edge_overflow == (passes > 1024), $sformatf("%s: edge overflow %0d after %0d passes", name, edge_overflow, passes));
    $display("%s: %0d hits, %0d passing pairs, %0d edges, %0d cycles", name, hits.size(), passes, edge_count, cycles);

    edges_ok = 1;
    for (int e = 0; e < 1024; e++) begin
      if (e < stored) begin
        if (edge_bank[e % 4][e / 4] !== expected[e] || edge_writes[e % 4][e / 4] != 1) begin
          if (edges_ok) begin
            $display("  edge %0d: %h, expected %h, %0d writes", e, edge_bank[e % 4][e / 4], expected[e],
                     edge_writes[e % 4][e / 4]);
          end
          edges_ok = 0;
        end
      end else if (edge_writes[e % 4][e / 4] != 0) begin
        edges_ok = 0;
      end
    end
    check(edges_ok, $sformatf("%s: edge banks hold the edges in loop order", name));
  endtask

  // EVENT SHAPES
  function automatic hit_t random_hit(input int layer);
    hit_t h;
    h.layer = layer;
    h.phi = $urandom_range(511);
    h.z = $urandom_range(511) - 256;
    return h;
  endfunction

  task automatic set_windows(input int dphi, input int dz);
    for (int s = 0; s < 9; s++) begin
      dphi_window[s] = dphi;
      dz_window[s] = dz;
    end
  endtask

  task automatic uniform_event(input int size);
    hits.delete();
    for (int n = 0; n < size; n++) begin
      hits.push_back(random_hit($urandom_range(9)));
    end
    hits.shuffle();
  endtask

  // Straight tracks through all ten superlayers, with noise hits.
  task automatic track_event(input int tracks, input int noise);
    hits.delete();
    for (int t = 0; t < tracks; t++) begin
      int phi0;
      int slope;
      int z0;
      int zslope;
      phi0 = $urandom_range(511);
      slope = $urandom_range(16) - 8;
      z0 = $urandom_range(400) - 200;
      zslope = $urandom_range(20) - 10;
      for (int s = 0; s < 10; s++) begin
        hit_t h;
        h.layer = s;
        h.phi = phi0 + slope * s + $urandom_range(4) - 2;
        h.z = z0 + zslope * s + $urandom_range(8) - 4;
        if (h.phi >= 0 && h.phi < 512 && h.z >= -256 && h.z < 256) begin
          hits.push_back(h);
        end
      end
    end
    for (int n = 0; n < noise; n++) begin
      hits.push_back(random_hit($urandom_range(9)));
    end
    hits.shuffle();
    while (hits.size() > 512) begin
      void'(hits.pop_back());
    end
  endtask

  // 256 hits in bin (layer, bin) against 256 in (layer + 1, bin).
  task automatic jet_event(input int layer, input int bin);
    hits.delete();
    for (int n = 0; n < 512; n++) begin
      hit_t h;
      h.layer = (n < 256) ? layer : layer + 1;
      h.phi = 32 * bin + $urandom_range(31);
      h.z = $urandom_range(511) - 256;
      hits.push_back(h);
    end
    hits.shuffle();
  endtask

  // SCENARIOS
  initial begin
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = 0;
    end
    rst_n = 1'b0;
    start = 1'b0;
    win_dphi = '0;
    win_dz = '0;
    bin_value = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    set_windows(16, 64);
    hits.delete();
    run_event("empty", 200);

    hits.delete();
    hits.push_back('{layer: 3, phi: 100, z: 10});
    hits.push_back('{layer: 4, phi: 110, z: -20});
    hits.push_back('{layer: 4, phi: 70, z: 0});
    run_event("three hits", 200);

    // Candidates in bins 0 and 15 at the edges of the phi range.
    hits.delete();
    hits.push_back('{layer: 0, phi: 3, z: 0});
    hits.push_back('{layer: 1, phi: 30, z: 0});
    hits.push_back('{layer: 1, phi: 40, z: 5});
    hits.push_back('{layer: 1, phi: 500, z: 5});
    hits.push_back('{layer: 5, phi: 510, z: 100});
    hits.push_back('{layer: 6, phi: 479, z: 90});
    hits.push_back('{layer: 6, phi: 481, z: 110});
    hits.push_back('{layer: 8, phi: 200, z: 0});
    hits.push_back('{layer: 9, phi: 200, z: 0});
    run_event("phi edges", 200);

    // Pairs exactly at the window edges and one unit outside, at both signs
    // of z.
    set_windows(10, 20);
    hits.delete();
    hits.push_back('{layer: 2, phi: 100, z: -5});
    for (int d = 9; d <= 11; d++) begin
      hits.push_back('{layer: 3, phi: 100 + d, z: -5});
      hits.push_back('{layer: 3, phi: 100 - d, z: -5});
    end
    for (int d = 19; d <= 21; d++) begin
      hits.push_back('{layer: 3, phi: 100, z: -5 + d});
      hits.push_back('{layer: 3, phi: 100, z: -5 - d});
    end
    hits.push_back('{layer: 6, phi: 0, z: -256});
    hits.push_back('{layer: 7, phi: 32, z: 255});
    hits.push_back('{layer: 7, phi: 10, z: -236});
    hits.push_back('{layer: 7, phi: 10, z: -237});
    run_event("window edges", 200);

    set_windows(12, 40);
    track_event(51, 2);
    run_event("51 tracks", 1100);

    set_windows(20, 80);
    track_event(51, 10);
    run_event("51 tracks, about 1,024 edges", 1100);

    set_windows(16, 64);
    uniform_event(512);
    run_event("512 uniform", 1100);

    set_windows(32, 127);
    uniform_event(512);
    run_event("512 uniform, widest windows", 1500);

    set_windows(1, 2);
    jet_event(4, 7);
    run_event("jet 256 against 256, narrow windows", 1150);

    set_windows(1, 2);
    jet_event(8, 15);
    run_event("jet in the last bin pair", 1150);

    set_windows(32, 127);
    jet_event(2, 0);
    run_event("jet with every pair passing", 1500);

    for (int trial = 0; trial < 10; trial++) begin
      for (int s = 0; s < 9; s++) begin
        dphi_window[s] = $urandom_range(32);
        dz_window[s] = $urandom_range(127);
      end
      if (trial % 2 == 0) begin
        uniform_event($urandom_range(512));
      end else begin
        track_event($urandom_range(60), $urandom_range(100));
      end
      run_event($sformatf("random %0d", trial), 2000);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("edge builder unit test failed");
    end
    $finish;
  end

endmodule
