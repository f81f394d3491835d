// Weight rows across a core reset that reaches the register file's memory port at another time.
module reset_skew_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_PERIOD = 888.8;
  localparam realtime FABRIC_PERIOD = 2000.0;
  localparam realtime FABRIC_START = 700.3;     // never on a core edge
  localparam realtime PIN_CLEARANCE = 300.0;    // start resets drop and rise this far after a fabric edge
  localparam int START_RESET_CYCLES = 20;       // fabric cycles, the specification asks for 16
  localparam int CORE_RESET_CYCLES = 40;        // core cycles, at least 36
  localparam int SETTLE_CYCLES = 8;
  localparam int EXTRA_CYCLES = 4;              // swept past the end of the access
  localparam int TIMEOUT_CYCLES = 200;
  localparam realtime OFFSETS [5] = '{5.0, 20.0, 200.0, 450.0, 700.0};

  localparam int ROW = 5;
  localparam logic [11:0] ADDR_WSTAGE = 12'h100;
  localparam logic [11:0] ADDR_WADDR = 12'h120;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  realtime core_edge = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(FABRIC_START);
    forever begin
      clk_fabric = ~clk_fabric;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_edge = $realtime;
  end

  // DESIGN
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        hit_ready;
  logic        seg_valid;
  logic        seg_last;
  logic [31:0] seg_data;
  logic [15:0] seg_trigger;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  nashik_gnn u_dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_last      (1'b0),
    .hit_data      (64'd0),
    .seg_valid     (seg_valid),
    .seg_ready     (1'b1),
    .seg_last      (seg_last),
    .seg_data      (seg_data),
    .seg_trigger   (seg_trigger),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // WEIGHT ROWS
  function automatic logic [255:0] preload_row(input int row);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = 32'hA0A0_0000 + 32'(row * 256 + word);
    end
    return value;
  endfunction

  function automatic logic [255:0] new_row();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = 32'h7777_0000 + 32'(word);
    end
    return value;
  endfunction

  task automatic preload();
    for (int row = 0; row < 64; row++) begin
      u_dut.u_weight_memory.u_macro.memory[row] = preload_row(row);
    end
  endtask

  // RESULTS
  int points = 0;
  int failed = 0;
  int refused = 0;                              // ERROR and row 5 kept
  int served = 0;                               // OKAY and row 5 written
  bit point_failed;
  string point_name;

  function automatic string skew_name();
    int port = u_dut.u_csr.RESET_DELAY_PORT;
    int rest = u_dut.u_csr.RESET_DELAY_REST;
    string direction = port > rest ? "port late" : (port < rest ? "port early" : "no skew");
    return $sformatf("%s (port %0d ps, rest %0d ps)", direction, port, rest);
  endfunction

  function automatic void fail(input string what);
    point_failed = 1'b1;
    $display("FAIL %s, %s: %s", point_name, skew_name(), what);
  endfunction

  // BUS MASTER
  // Called just after a fabric edge with the bus idle.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output bit finished,
                           output bit error, output realtime end_time);
    int cycles;

    finished = 1'b0;
    error = 1'b0;
    end_time = 0;
    hsel <= 1'b1;
    htrans <= TRANS_NONSEQ;
    haddr <= address;
    hwrite <= 1'b1;
    hsize <= SIZE_WORD;

    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (hready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    hsel <= 1'b0;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
    hwdata <= data;
    if (hready !== 1'b1) begin
      return;
    end

    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (hready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    hwdata <= '0;
    finished = hready === 1'b1;
    error = hresp === 1'b1;
    end_time = $realtime;
  endtask

  task automatic setup_write(input logic [11:0] address, input logic [31:0] data);
    bit finished;
    bit error;
    realtime end_time;

    @(posedge clk_fabric);
    bus_write(address, data, finished, error, end_time);
    if (!finished) begin
      fail($sformatf("write of 0x%03h never ended", address));
    end else if (error) begin
      fail($sformatf("write of 0x%03h ended with ERROR", address));
    end
  endtask

  // CORE RESET PULSE
  // The pin falls the offset ahead of the expected core edge, and the bench
  // checks that the edge comes on time.
  task automatic core_reset_pulse(input realtime edge_time, input realtime offset);
    #(edge_time - offset - $realtime);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    if ($realtime - edge_time > 0.05 || edge_time - $realtime > 0.05) begin
      fail($sformatf("bench timing: core edge at %0.1f ps, expected %0.1f ps", $realtime, edge_time));
    end
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
  endtask

  // ONE POINT
  // Returns the core edges from the first one after the commit's address
  // phase to the end of its access.
  task automatic run_point(input bit with_reset, input int k, input realtime offset, output int access_cycles);
    realtime address_end;
    realtime first_edge;
    bit finished;
    bit error;
    realtime end_time;
    logic [255:0] value;
    bit written;

    points++;
    point_failed = 1'b0;
    point_name = with_reset ? $sformatf("k=%0d offset=%0.0f ps", k, offset) : "reference";
    access_cycles = 0;

    // Both resets, with the rows loaded meanwhile
    @(posedge clk_fabric);
    #(PIN_CLEARANCE);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #(PIN_CLEARANCE);
    preload();
    repeat (START_RESET_CYCLES - 4) @(posedge clk_fabric);
    #(PIN_CLEARANCE);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);

    // Row address and seven staged words
    setup_write(ADDR_WADDR, ROW);
    for (int word = 0; word < 7; word++) begin
      setup_write(ADDR_WSTAGE + 12'(4 * word), 32'h7777_0000 + word);
    end

    // Commit, with the core reset at the swept time
    @(posedge clk_fabric);
    address_end = $realtime + FABRIC_PERIOD;
    first_edge = core_edge + CORE_PERIOD * ($floor((address_end - core_edge) / CORE_PERIOD) + 1.0);
    fork
      bus_write(ADDR_WSTAGE + 12'h1C, 32'h7777_0007, finished, error, end_time);
      if (with_reset) begin
        core_reset_pulse(first_edge + k * CORE_PERIOD, offset);
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    if (!finished) begin
      fail("the commit's access never ended");
    end else if (!with_reset && error) begin
      fail("the commit ended with ERROR without a reset");
    end
    if (finished) begin
      access_cycles = int'($ceil((end_time - first_edge) / CORE_PERIOD));
    end
    if (!with_reset && access_cycles < 1) begin
      fail("no access length measured");
    end
    written = u_dut.u_weight_memory.u_macro.memory[ROW] === new_row();
    if (with_reset && finished && error && !written) begin
      refused++;
    end
    if (with_reset && finished && !error && written) begin
      served++;
    end
    $display("point %s: %s, row %0d %s", point_name, !finished ? "no response" : (error ? "ERROR" : "OKAY"), ROW,
             written ? "written" : "kept");

    // Rows
    // An OKAY response means the commit was served, so its row must be there.
    for (int row = 0; row < 64; row++) begin
      value = u_dut.u_weight_memory.u_macro.memory[row];
      if (row == ROW && (!with_reset || (finished && !error))) begin
        if (value !== new_row()) begin
          fail($sformatf("row %0d holds %h, expected the new row %h", row, value, new_row()));
        end
      end else if (row == ROW) begin
        if (value !== new_row() && value !== preload_row(row)) begin
          fail($sformatf("row %0d holds %h, expected %h or the new row %h", row, value, preload_row(row),
                         new_row()));
        end
      end else if (value !== preload_row(row)) begin
        fail($sformatf("row %0d holds %h, expected %h", row, value, preload_row(row)));
      end
    end

    if (point_failed) begin
      failed++;
    end
  endtask

  // SWEEP
  initial begin
    int access_cycles;
    int unused;

    run_point(1'b0, 0, 0.0, access_cycles);
    $display("reference commit: access ends %0d core edges after its address phase, %s", access_cycles,
             skew_name());

    for (int k = 0; k < access_cycles + EXTRA_CYCLES; k++) begin
      foreach (OFFSETS[index]) begin
        run_point(1'b1, k, OFFSETS[index], unused);
      end
    end

    // The sweep must start before the request reaches the core and end after the response.
    $display("swept points: %0d refused with ERROR, %0d served with OKAY", refused, served);
    if (refused == 0 || served == 0) begin
      point_name = "sweep";
      fail("the sweep does not cover the whole access");
      failed++;
    end

    if (failed != 0) begin
      $error("%0d of %0d points failed", failed, points);
    end
    $display("reset skew: %0d points, %0d failed", points, failed);
    $finish;
  end

  initial begin
    #(1ms);
    point_name = "time-out";
    fail("the sweep did not finish");
    $fatal(1, "time-out");
  end

endmodule
