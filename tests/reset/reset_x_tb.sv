module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int ACCESS_CYCLES = 100;
  localparam int TAIL_CYCLES = 50;
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_THRESHOLD = 12'h020;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic hit_ready;
  logic seg_valid;
  logic seg_last;
  logic [31:0] seg_data;
  logic [15:0] seg_trigger;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [7:0] scan_out;

  nashik_gnn dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_last      (1'b0),
    .hit_data      (64'h0),
    .seg_valid     (seg_valid),
    .seg_ready     (1'b1),
    .seg_last      (seg_last),
    .seg_data      (seg_data),
    .seg_trigger   (seg_trigger),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // The block is the only slave, so the bus is ready when it is.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real core_period_ns = 0.8888;
  real fabric_period_ns = 2.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    forever #(fabric_period_ns / 2) clk_fabric = ~clk_fabric;
  end

  // OUTPUT CHECKS
  // Core outputs are sampled at the falling core edge and fabric outputs at the falling fabric
  // edge, away from every edge of their own clock.
  bit checking = 1'b0;
  int unknown [string];
  real first_unknown_ns [string];
  int samples [string];

  function automatic void sample(string name, logic [7:0] value);
    if (!checking) begin
      return;
    end
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      first_unknown_ns[name] = 0.0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown_ns[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    sample("hit_ready", hit_ready);
    sample("seg_valid", seg_valid);
    sample("seg_last", seg_last);
    sample("scan_out", scan_out);
  end

  always @(negedge clk_fabric) begin
    sample("ahb_hreadyout", ahb_hreadyout);
    sample("ahb_hresp", ahb_hresp);
  end

  // AHB ACCESS
  int failures = 0;
  int passes = 0;

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passes++;
      $display("XCHECK %s %s", name, detail);
    end else begin
      failures++;
      $display("XCHECK %s FAIL %s", name, detail);
    end
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output bit done, output logic resp, output logic [31:0] rdata);
    int waited = 0;

    done = 1'b0;
    while (ahb_hready !== 1'b1 && waited < ACCESS_CYCLES) begin
      @(posedge clk_fabric);
      waited++;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < ACCESS_CYCLES);
    done = ahb_hready === 1'b1;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  // SEQUENCE
  int known_after = 3;
  int check_from_reset = -1;

  // +check_from_reset=N starts the checks N fabric cycles after the resets fall, inside the reset.
  initial begin
    if ($value$plusargs("check_from_reset=%d", check_from_reset)) begin
      $display("XCHECK outputs are checked from %0d fabric cycles after the resets fall", check_from_reset);
      repeat (check_from_reset) @(posedge clk_fabric);
      checking = 1'b1;
    end
  end

  initial begin
    bit done;
    logic resp;
    logic [31:0] rdata;

    void'($value$plusargs("known_after=%d", known_after));

    // Both resets are low from the start for the minimum time.
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    $display("XCHECK resets released at %.3f ns after %0d fabric cycles", $realtime, RESET_CYCLES);
    repeat (known_after) @(posedge clk_fabric);
    if (check_from_reset < 0) begin
      $display("XCHECK outputs are checked from %0d fabric cycles after release", known_after);
    end
    checking = 1'b1;

    access(1'b0, REG_CTRL, '0, done, resp, rdata);
    report("ahb_read_ctrl", done && resp === 1'b0 && rdata === 32'h0,
           done ? $sformatf("done, hresp %b, hrdata %h", resp, rdata) : "no response");
    if (done) begin
      access(1'b1, REG_THRESHOLD, 32'h0000_005A, done, resp, rdata);
      report("ahb_write_threshold", done && resp === 1'b0,
             done ? $sformatf("done, hresp %b", resp) : "no response");
    end else begin
      report("ahb_write_threshold", 1'b0, "not tried after a hung access");
    end
    if (done) begin
      access(1'b0, REG_THRESHOLD, '0, done, resp, rdata);
      report("ahb_read_threshold", done && resp === 1'b0 && rdata === 32'h0000_005A,
             done ? $sformatf("done, hresp %b, hrdata %h", resp, rdata) : "no response");
    end else begin
      report("ahb_read_threshold", 1'b0, "not tried after a hung access");
    end
    repeat (TAIL_CYCLES) @(posedge clk_fabric);

    // RESULTS
    foreach (samples[name]) begin
      report(name, unknown[name] == 0,
             unknown[name] == 0 ? $sformatf("known, %0d samples", samples[name])
                                : $sformatf("unknown in %0d of %0d samples, first at %.3f ns",
                                            unknown[name], samples[name], first_unknown_ns[name]));
    end
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(fabric_period_ns * (RESET_CYCLES + 4 * ACCESS_CYCLES + TAIL_CYCLES + 100));
    $fatal(1, "XCHECK watchdog expired");
  end

endmodule
