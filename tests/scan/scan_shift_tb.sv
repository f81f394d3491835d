module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int CAPACITY = 8192;
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clock pins take the tester's shift clock. Every other input is held at rest.
  nashik_gnn dut (
    .clk_core      (clock),
    .clk_fabric    (clock),
    .rst_core_n    (reset_n),
    .rst_fabric_n  (reset_n),
    .hit_valid     (1'b0),
    .hit_ready     (),
    .hit_last      (1'b0),
    .hit_data      (64'h0),
    .seg_valid     (),
    .seg_ready     (1'b0),
    .seg_last      (),
    .seg_data      (),
    .seg_trigger   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // FLOP PROBES
  // The generated file ties probe[i] to the output of every chained flop, in chain order, with
  // chain c at probe_offset[c] to probe_offset[c+1]-1.
`ifdef SCAN_PROBES
  `include "scan_probes.svh"
`else
  localparam int PROBE_COUNT = 0;
  localparam int probe_offset [CHAINS+1] = '{default: 0};
  wire [0:0] probe = 1'b0;
`endif

  // PATTERN
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // SHIFT
  int expected [CHAINS];
  int margin = 64;
  int seed = 1;
  int cycles = 0;
  bit sent [CHAINS][CAPACITY];
  logic seen [CHAINS][CAPACITY];
  int failures = 0;

  // The chain length is the lag at which scan_out repeats scan_in, checked over every later
  // cycle. The chain inverts when its length is odd, since every stage takes QN.
  task automatic measure(input int chain, output int length, output bit inverted);
    length = -1;
    inverted = 1'b0;
    for (int lag = 1; lag + margin <= cycles && length < 0; lag++) begin
      bit match = 1'b1;
      bit flip = seen[chain][lag] ^ sent[chain][0];
      if ($isunknown(seen[chain][lag])) begin
        continue;
      end
      for (int cycle = lag; cycle < cycles && match; cycle++) begin
        match = (seen[chain][cycle] === (sent[chain][cycle - lag] ^ flip));
      end
      if (match) begin
        length = lag;
        inverted = flip;
      end
    end
  endtask

  // After k edges the flop at position p (0 at scan_in) holds the bit sent in cycle k-1-p, inverted
  // p+1 times. Every flop is checked after each of the last SNAPSHOTS edges, so that two flops in
  // swapped places are found even where they happen to hold equal bits once.
  localparam int SNAPSHOTS = 32;
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  task automatic check_order(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = probe_offset[chain]; index < probe_offset[chain + 1]; index++) begin
        int position = index - probe_offset[chain];
        bit want = sent[chain][edges - 1 - position] ^ !position[0];
        if (probe[index] !== want) begin
          if (wrong[chain] == 0 || position < first_wrong[chain]) begin
            first_wrong[chain] = position;
          end
          wrong[chain]++;
        end
      end
    end
  endtask

  int longest = 0;

  initial begin
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("reset_low")) begin
      reset_n = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN chain %0d FAIL no +length%0d given", chain, chain);
        $fatal(1, "missing chain length");
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      state[chain] = 32'h9E3779B9 * (seed * CHAINS + chain + 1);
    end
    if (margin < SNAPSHOTS) begin
      $fatal(1, "the margin must be at least %0d cycles", SNAPSHOTS);
    end
    cycles = longest + margin;
    if (cycles > CAPACITY) begin
      $fatal(1, "%0d shift cycles exceed the bench's capacity of %0d", cycles, CAPACITY);
    end
    $display("SCAN shift of %0d cycles at %.1f ns, scan_en high, resets %s", cycles, PERIOD_NS,
             reset_n ? "held inactive" : "held active");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      if (cycle > cycles - SNAPSHOTS) begin
        check_order(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    @(negedge clock);
    check_order(cycles);

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      bit ok;

      measure(chain, length, inverted);
      ok = length == expected[chain] && inverted == expected[chain][0] && wrong[chain] == 0;
      if (ok) begin
        $display("SCAN chain %0d length %0d ok", chain, length);
      end else begin
        failures++;
        $display("SCAN chain %0d length %0s FAIL expected %0d, %0s, %0d wrong flop states over %0d edges, first at position %0d",
                 chain, length < 0 ? "none" : $sformatf("%0d", length), expected[chain],
                 length < 0 ? "scan_out never repeats scan_in"
                            : inverted == expected[chain][0] ? "inversion right" : "inversion wrong",
                 wrong[chain], SNAPSHOTS, first_wrong[chain]);
      end
    end
    if (PROBE_COUNT == 0) begin
      $display("SCAN flop order not checked: no probes");
    end
    $display("SCAN %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (CAPACITY + 100));
    $fatal(1, "SCAN watchdog expired");
  end

endmodule
