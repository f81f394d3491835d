// Unit testbench of the AHB-Lite slave, the clock-domain handshake and the register file.
module gnn_control_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 444.4;
  localparam realtime FABRIC_PERIOD = 2000.0;
  int      reset_cycles = 16;              // the specification's minimum, or +reset_cycles=N
  realtime reset_length;
  localparam int TIMEOUT_CYCLES = 200;
  localparam realtime EDGE_CLEARANCE = 300.0;   // keeps a reset pin edge off the fabric clock edge

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CLEAR = 12'h008;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_STICKY = 12'h010;
  localparam logic [11:0] ADDR_LAST_EVENT = 12'h014;
  localparam logic [11:0] ADDR_LAST_COUNTS = 12'h018;
  localparam logic [11:0] ADDR_LAST_DROPS = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_SUPERLAYER = 12'h040;
  localparam logic [11:0] ADDR_WINDOW = 12'h080;
  localparam logic [11:0] ADDR_WSTAGE = 12'h100;
  localparam logic [11:0] ADDR_WADDR = 12'h120;
  localparam logic [11:0] ADDR_WREAD = 12'h140;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  // The core clock can be held for a while, as a slow core would be, to
  // make the core's response late.
  bit core_clock_held = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      if (!core_clock_held) begin
        clk_core = ~clk_core;
      end
    end
  end

  // The fabric clock starts at a seed-dependent offset, so each seed meets
  // the core clock at another phase.
  initial begin
    #(real'($urandom_range(1999, 1)) + 0.3);
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
    end
  end

  // RESET PINS AND SYNCHRONISERS
  logic rst_core_pin_n = 1'b1;
  logic rst_fabric_pin_n = 1'b1;
  // As in the block: the outputs gate the ports and feed the handshake's core
  // register, the registered copies are the registers' synchronous resets.
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_reg_rst_n;
  logic fabric_reg_rst_n;

  gnn_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_pin_n),
    .rst_n_out (core_rst_n),
    .rst_n_reg (core_reg_rst_n)
  );

  gnn_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_pin_n),
    .rst_n_out (fabric_rst_n),
    .rst_n_reg (fabric_reg_rst_n)
  );

  // BUS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        other_ready = 1'b1;          // another slave's data phase holds the bus

  assign hready = hreadyout & other_ready;

  // UNITS UNDER TEST
  logic         f_launch;
  logic         f_write;
  logic [11:0]  f_addr;
  logic [31:0]  f_wdata;
  logic         f_busy;
  logic         f_done;
  logic [31:0]  f_rdata;
  logic         f_error;
  logic         c_req_valid;
  logic         c_req_write;
  logic [11:0]  c_req_addr;
  logic [31:0]  c_req_wdata;
  logic         c_req_after_reset;
  logic         c_resp_valid;
  logic [31:0]  c_resp_rdata;
  logic         c_resp_error;
  logic         run;
  logic [7:0]   threshold;
  logic [59:0]  sl_first;
  logic [59:0]  sl_last;
  logic [53:0]  win_dphi;
  logic [62:0]  win_dz;
  logic         wmem_en;
  logic         wmem_we;
  logic [5:0]   wmem_addr;
  logic [255:0] wmem_wdata;
  logic [255:0] wmem_rdata;
  logic         idle = 1'b1;
  logic         ingest_busy = 1'b0;
  logic         array_busy = 1'b0;
  logic         output_busy = 1'b0;
  logic         event_done = 1'b0;
  logic [15:0]  last_trigger = '0;
  logic [10:0]  last_segments = '0;
  logic [9:0]   last_hits = '0;
  logic [10:0]  last_edges = '0;
  logic [9:0]   last_layer_drops = '0;
  logic [9:0]   last_overflow_drops = '0;
  logic [2:0]   last_flags = '0;

  gnn_ahb_slave u_slave (
    .clk       (clk_fabric),
    .rst_n     (fabric_reg_rst_n),
    .port_rst_n (fabric_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .launch    (f_launch),
    .write     (f_write),
    .addr      (f_addr),
    .wdata     (f_wdata),
    .busy      (f_busy),
    .done      (f_done),
    .rdata     (f_rdata),
    .error     (f_error)
  );

  gnn_cdc_handshake u_handshake (
    .f_clk             (clk_fabric),
    .f_rst_n           (fabric_reg_rst_n),
    .f_launch          (f_launch),
    .f_write           (f_write),
    .f_addr            (f_addr),
    .f_wdata           (f_wdata),
    .f_busy            (f_busy),
    .f_done            (f_done),
    .f_rdata           (f_rdata),
    .f_error           (f_error),
    .c_clk             (clk_core),
    .c_rst_n           (core_rst_n),
    .c_req_valid       (c_req_valid),
    .c_req_write       (c_req_write),
    .c_req_addr        (c_req_addr),
    .c_req_wdata       (c_req_wdata),
    .c_req_after_reset (c_req_after_reset),
    .c_resp_valid      (c_resp_valid),
    .c_resp_rdata      (c_resp_rdata),
    .c_resp_error      (c_resp_error)
  );

  gnn_csr u_csr (
    .clk                 (clk_core),
    .rst_n               (core_reg_rst_n),
    .req_valid           (c_req_valid),
    .req_write           (c_req_write),
    .req_addr            (c_req_addr),
    .req_wdata           (c_req_wdata),
    .req_after_reset     (c_req_after_reset),
    .resp_valid          (c_resp_valid),
    .resp_rdata          (c_resp_rdata),
    .resp_error          (c_resp_error),
    .run                 (run),
    .threshold           (threshold),
    .sl_first            (sl_first),
    .sl_last             (sl_last),
    .win_dphi            (win_dphi),
    .win_dz              (win_dz),
    .wmem_en             (wmem_en),
    .wmem_we             (wmem_we),
    .wmem_addr           (wmem_addr),
    .wmem_wdata          (wmem_wdata),
    .wmem_rdata          (wmem_rdata),
    .idle                (idle),
    .ingest_busy         (ingest_busy),
    .array_busy          (array_busy),
    .output_busy         (output_busy),
    .event_done          (event_done),
    .last_trigger        (last_trigger),
    .last_segments       (last_segments),
    .last_hits           (last_hits),
    .last_edges          (last_edges),
    .last_layer_drops    (last_layer_drops),
    .last_overflow_drops (last_overflow_drops),
    .last_flags          (last_flags)
  );

  // WEIGHT MEMORY
  logic [255:0] weight_rows [64];
  int           memory_writes = 0;
  int           memory_reads = 0;

  initial begin
    for (int row = 0; row < 64; row++) begin
      for (int word = 0; word < 8; word++) begin
        weight_rows[row][32 * word +: 32] = $urandom;
      end
    end
  end

  always @(posedge clk_core) begin
    if (wmem_en) begin
      if (wmem_we) begin
        weight_rows[wmem_addr] <= wmem_wdata;
        memory_writes++;
      end else begin
        wmem_rdata <= weight_rows[wmem_addr];
        memory_reads++;
      end
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime / 1000.0, what);
    end
  endfunction

  // MONITORS
  int          launches = 0;
  realtime     last_launch_time = 0;
  int          core_requests = 0;
  logic        last_request_write;
  logic [11:0] last_request_addr;
  logic [31:0] last_request_wdata;
  int          core_served = 0;
  int          requests_at_core_release = 0;
  int          ready_in_reset = 0;
  int          stray_done = 0;
  int          fabric_resets = 0;
  int          hold_cycles = 0;
  int          busy_launches = 0;

  // The handshake loads its request at this edge.
  always @(posedge clk_fabric) begin
    if (f_launch === 1'b1) begin
      launches++;
      last_launch_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (c_req_valid === 1'b1 && core_rst_n === 1'b1) begin
      core_requests++;
      last_request_write = c_req_write;
      last_request_addr = c_req_addr;
      last_request_wdata = c_req_wdata;
    end
    if (u_handshake.in_service && c_resp_valid && !u_handshake.core_in_reset) begin
      core_served++;
    end
  end

  always @(posedge core_rst_n) begin
    requests_at_core_release = core_requests;
  end

  always @(negedge rst_fabric_pin_n) begin
    fabric_resets++;
    #1;
    if (hreadyout !== 1'b0) begin
      ready_in_reset++;
    end
  end

  // Each domain leaves reset at the third clock edge after its pin rises,
  // its port gate and its registers together.
  int early_release = 0;
  int late_release = 0;

  always @(posedge rst_fabric_pin_n) begin
    repeat (2) begin
      @(posedge clk_fabric);
      #1;
      if (fabric_rst_n !== 1'b0 || fabric_reg_rst_n !== 1'b0 || hreadyout !== 1'b0) begin
        early_release++;
      end
    end
    @(posedge clk_fabric);
    #1;
    if (rst_fabric_pin_n && (fabric_rst_n !== 1'b1 || fabric_reg_rst_n !== 1'b1 || hreadyout !== 1'b1)) begin
      late_release++;
    end
  end

  always @(posedge rst_core_pin_n) begin
    repeat (2) begin
      @(posedge clk_core);
      #1;
      if (core_rst_n !== 1'b0 || core_reg_rst_n !== 1'b0) begin
        early_release++;
      end
    end
    @(posedge clk_core);
    #1;
    if (rst_core_pin_n && (core_rst_n !== 1'b1 || core_reg_rst_n !== 1'b1)) begin
      late_release++;
    end
  end

  always @(negedge rst_core_pin_n) begin
    #1;
    if (core_rst_n !== 1'b0) begin
      early_release++;
    end
  end

  // Each registered copy falls at the first clock edge after its pin falls.
  int copy_late = 0;

  always @(negedge rst_core_pin_n) begin
    @(posedge clk_core);
    #1;
    if (!rst_core_pin_n && core_reg_rst_n !== 1'b0) begin
      copy_late++;
    end
  end

  always @(negedge rst_fabric_pin_n) begin
    @(posedge clk_fabric);
    #1;
    if (!rst_fabric_pin_n && fabric_reg_rst_n !== 1'b0) begin
      copy_late++;
    end
  end

  always @(posedge clk_fabric or negedge clk_fabric) begin
    if (fabric_rst_n === 1'b0 && hreadyout !== 1'b0) begin
      ready_in_reset++;
    end
  end

  always @(posedge clk_fabric) begin
    if (u_slave.hold_q === 1'b1) begin
      hold_cycles++;
    end
  end

  // A launch while the handshake still waits for an acknowledge would toggle
  // the request level under the core.
  always @(posedge clk_fabric) begin
    if (f_launch === 1'b1 && f_busy !== 1'b0 && fabric_reg_rst_n === 1'b1) begin
      busy_launches++;
    end
  end

  always @(posedge clk_fabric) begin
    if (f_done === 1'b1 && fabric_rst_n === 1'b1 && !u_slave.wait_q) begin
      stray_done++;
    end
  end

  // BUS MASTER
  // A transfer is abandoned when the fabric reset pin falls, as the master
  // of a real fabric would be reset with it.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] rdata, output bit error,
                            output bit aborted, output bit shape_ok);
    int cycles;
    int error_waits;
    int resets_at_start;

    resets_at_start = fabric_resets;
    aborted = 1'b0;
    error = 1'b0;
    shape_ok = 1'b1;
    rdata = '0;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;

    cycles = 0;
    do begin
      @(posedge clk_fabric or negedge rst_fabric_pin_n);
      cycles++;
      if (fabric_resets != resets_at_start) begin
        aborted = 1'b1;
      end
    end while (!aborted && hready !== 1'b1 && cycles < TIMEOUT_CYCLES);

    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? data : '0;
    if (aborted || cycles >= TIMEOUT_CYCLES) begin
      check(aborted, $sformatf("address phase of 0x%03h accepted", address));
      return;
    end

    cycles = 0;
    error_waits = 0;
    forever begin
      @(posedge clk_fabric or negedge rst_fabric_pin_n);
      if (fabric_resets != resets_at_start) begin
        aborted = 1'b1;
        return;
      end
      if (hready === 1'b1) begin
        break;
      end
      if (hresp === 1'b1) begin
        error_waits++;
      end else if (error_waits > 0) begin
        shape_ok = 1'b0;
      end
      cycles++;
      if (cycles >= TIMEOUT_CYCLES) begin
        check(1'b0, $sformatf("data phase of 0x%03h ends", address));
        return;
      end
    end

    error = (hresp === 1'b1);
    rdata = hrdata;
    if (error) begin
      shape_ok = (error_waits == 1);
    end else begin
      shape_ok = (error_waits == 0);
    end
  endtask

  // Two transfers with the second address phase inside the first data
  // phase, as a pipelining master drives them.
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address, input logic [2:0] first_size,
                          input logic [31:0] first_data, input bit second_write,
                          input logic [11:0] second_address, input logic [31:0] second_data,
                          output bit first_error, output bit second_error, output logic [31:0] second_rdata);
    int cycles;

    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= first_address;
    hwrite <= first_write;
    hsize <= first_size;
    cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (hready !== 1'b1 && cycles < TIMEOUT_CYCLES);

    haddr <= second_address;
    hwrite <= second_write;
    hsize <= SIZE_WORD;
    hwdata <= first_data;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (hready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    first_error = (hresp === 1'b1);

    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= second_data;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (hready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    second_error = (hresp === 1'b1);
    second_rdata = hrdata;
    check(cycles < TIMEOUT_CYCLES, $sformatf("pipelined pair at 0x%03h and 0x%03h ends", first_address, second_address));
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;

    ahb_access(1'b1, address, SIZE_WORD, data, rdata, error, aborted, shape_ok);
    check(!aborted && error == expect_error && shape_ok,
          $sformatf("%s: write 0x%03h gives %s, expected %s", what, address,
                    error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] expected,
                           input bit expect_error, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;

    ahb_access(1'b0, address, SIZE_WORD, '0, rdata, error, aborted, shape_ok);
    if (expect_error) begin
      check(!aborted && error && shape_ok,
            $sformatf("%s: read 0x%03h gives %s, expected ERROR", what, address, error ? "ERROR" : "OKAY"));
    end else begin
      check(!aborted && !error && shape_ok && rdata === expected,
            $sformatf("%s: read 0x%03h gives %s 0x%08h, expected 0x%08h", what, address,
                      error ? "ERROR" : "OKAY", rdata, expected));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // ENGINE STATUS
  task automatic pulse_event(input logic [15:0] trigger, input logic [10:0] segments, input logic [9:0] hits,
                             input logic [10:0] edges, input logic [9:0] layer_drops,
                             input logic [9:0] overflow_drops, input logic [2:0] flags);
    @(negedge clk_core);
    event_done = 1'b1;
    last_trigger = trigger;
    last_segments = segments;
    last_hits = hits;
    last_edges = edges;
    last_layer_drops = layer_drops;
    last_overflow_drops = overflow_drops;
    last_flags = flags;
    @(negedge clk_core);
    event_done = 1'b0;
  endtask

  bit events_running = 1'b0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (events_running) begin
        repeat (17) @(negedge clk_core);
        pulse_event(16'($urandom), 11'd5, 10'd40, 11'd80, 10'd0, 10'd0, 3'd0);
      end
    end
  end

  // EXPECTED RESET VALUES
  function automatic logic [31:0] superlayer_reset(input int s);
    if (s < 9) begin
      return {18'd0, 6'(6 * s + 5), 2'd0, 6'(6 * s)};
    end
    return {18'd0, 6'd57, 2'd0, 6'd54};
  endfunction

  localparam logic [31:0] WINDOW_RESET = {17'd0, 7'd64, 2'd0, 6'd16};

  function automatic logic [31:0] row_word(input int row, input int word);
    return weight_rows[row][32 * word +: 32];
  endfunction

  // TEST STEPS
  logic [31:0] expected_threshold_reset;

  task automatic check_reset_values(input string what);
    read_word(ADDR_CTRL, 32'd0, 1'b0, what);
    read_word(ADDR_STATUS, 32'h1, 1'b0, what);
    read_word(ADDR_CLEAR, 32'd0, 1'b1, what);
    read_word(ADDR_EVENT_COUNT, 32'd0, 1'b0, what);
    read_word(ADDR_STICKY, 32'd0, 1'b0, what);
    read_word(ADDR_LAST_EVENT, 32'd0, 1'b0, what);
    read_word(ADDR_LAST_COUNTS, 32'd0, 1'b0, what);
    read_word(ADDR_LAST_DROPS, 32'd0, 1'b0, what);
    read_word(ADDR_THRESHOLD, expected_threshold_reset, 1'b0, what);
    for (int s = 0; s < 10; s++) begin
      read_word(ADDR_SUPERLAYER + 12'(4 * s), superlayer_reset(s), 1'b0, what);
    end
    for (int p = 0; p < 9; p++) begin
      read_word(ADDR_WINDOW + 12'(4 * p), WINDOW_RESET, 1'b0, what);
    end
    for (int k = 0; k < 8; k++) begin
      read_word(ADDR_WSTAGE + 12'(4 * k), 32'd0, 1'b0, what);
    end
    read_word(ADDR_WADDR, 32'd0, 1'b0, what);
    check(run === 1'b0 && threshold === expected_threshold_reset[7:0], {what, ": run and threshold outputs"});
    for (int s = 0; s < 10; s++) begin
      check(sl_first[6 * s +: 6] === superlayer_reset(s)[5:0] && sl_last[6 * s +: 6] === superlayer_reset(s)[13:8],
            $sformatf("%s: superlayer %0d outputs", what, s));
    end
    for (int p = 0; p < 9; p++) begin
      check(win_dphi[6 * p +: 6] === 6'd16 && win_dz[7 * p +: 7] === 7'd64,
            $sformatf("%s: window %0d outputs", what, p));
    end
  endtask

  task automatic test_read_write();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    realtime start;

    write_word(ADDR_CTRL, 32'h1, 1'b0, "CTRL set");
    idle_cycles(1);
    check(run === 1'b1, "RUN output follows CTRL");
    read_word(ADDR_CTRL, 32'h1, 1'b0, "CTRL set");
    read_word(ADDR_STATUS, 32'h10, 1'b0, "STATUS with RUN is not idle");
    write_word(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL upper bits ignored");
    read_word(ADDR_CTRL, 32'h0, 1'b0, "CTRL upper bits ignored");

    write_word(ADDR_THRESHOLD, 32'hFFFF_FF80, 1'b0, "THRESHOLD");
    read_word(ADDR_THRESHOLD, 32'h80, 1'b0, "THRESHOLD");
    check(threshold === 8'h80, "threshold output");

    write_word(ADDR_SUPERLAYER + 12'd12, 32'hFFFF_EA55, 1'b0, "SUPERLAYER3");
    read_word(ADDR_SUPERLAYER + 12'd12, 32'h0000_2A15, 1'b0, "SUPERLAYER3");
    check(sl_first[23:18] === 6'h15 && sl_last[23:18] === 6'h2A, "superlayer 3 outputs");
    write_word(ADDR_SUPERLAYER + 12'd12, superlayer_reset(3), 1'b0, "SUPERLAYER3 restore");

    write_word(ADDR_WINDOW + 12'd20, {17'd0, 7'd100, 2'd0, 6'd32}, 1'b0, "WINDOW5 at the dphi limit");
    read_word(ADDR_WINDOW + 12'd20, {17'd0, 7'd100, 2'd0, 6'd32}, 1'b0, "WINDOW5 at the dphi limit");
    check(win_dphi[35:30] === 6'd32 && win_dz[41:35] === 7'd100, "window 5 outputs");
    write_word(ADDR_WINDOW + 12'd20, WINDOW_RESET, 1'b0, "WINDOW5 restore");

    write_word(ADDR_WADDR, 32'hFFFF_FFC5, 1'b0, "WADDR");
    read_word(ADDR_WADDR, 32'h5, 1'b0, "WADDR");

    // STATUS bits
    idle = 1'b0;
    ingest_busy = 1'b1;
    output_busy = 1'b1;
    idle_cycles(2);
    read_word(ADDR_STATUS, 32'h0A, 1'b0, "STATUS busy bits");
    ingest_busy = 1'b0;
    output_busy = 1'b0;
    array_busy = 1'b1;
    idle_cycles(2);
    read_word(ADDR_STATUS, 32'h04, 1'b0, "STATUS array busy");
    array_busy = 1'b0;
    idle = 1'b1;
    idle_cycles(2);

    // Latency of one access
    start = $realtime;
    ahb_access(1'b0, ADDR_CTRL, SIZE_WORD, '0, rdata, error, aborted, shape_ok);
    $display("read of CTRL took %0.1f fabric cycles from the address phase", ($realtime - start) / FABRIC_PERIOD);
  endtask

  task automatic local_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    int launches_before;

    launches_before = launches;
    ahb_access(write, address, size, 32'hFFFF_FFFF, rdata, error, aborted, shape_ok);
    check(!aborted && error && shape_ok && launches == launches_before,
          $sformatf("%s: local ERROR without a launch at 0x%03h size %0d", what, address, size));
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [] = '{12'h024, 12'h038, 12'h03C, 12'h068, 12'h07C, 12'h0A4, 12'h0C0, 12'h0FC,
                                 12'h124, 12'h13C, 12'h160, 12'h17C, 12'h180, 12'h200, 12'h400, 12'hFFC};
    logic [11:0] read_only [] = '{ADDR_STATUS, ADDR_EVENT_COUNT, ADDR_STICKY, ADDR_LAST_EVENT, ADDR_LAST_COUNTS,
                                  ADDR_LAST_DROPS, ADDR_WREAD, ADDR_WREAD + 12'h1C};
    int requests_before;
    int memory_before;

    // Refused by the slave itself
    local_error(1'b1, ADDR_CTRL, 3'b000, "byte write");
    local_error(1'b0, ADDR_CTRL, 3'b001, "halfword read");
    local_error(1'b1, ADDR_CTRL, 3'b011, "doubleword write");
    local_error(1'b0, 12'h001, SIZE_WORD, "unaligned read");
    local_error(1'b1, 12'h002, SIZE_WORD, "unaligned write");
    local_error(1'b1, 12'h023, SIZE_WORD, "unaligned write");
    read_word(ADDR_CTRL, 32'h0, 1'b0, "CTRL after refused writes");

    // Refused by the register file
    write_word(ADDR_THRESHOLD, 32'h5A, 1'b0, "THRESHOLD before errors");
    foreach (unmapped[i]) begin
      write_word(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
      read_word(unmapped[i], 32'h0, 1'b1, "unmapped read");
    end
    foreach (read_only[i]) begin
      write_word(read_only[i], 32'hFFFF_FFFF, 1'b1, "read-only write");
    end
    read_word(ADDR_CLEAR, 32'h0, 1'b1, "write-only read");
    read_word(ADDR_CTRL, 32'h0, 1'b0, "CTRL after refused accesses");
    read_word(ADDR_THRESHOLD, 32'h5A, 1'b0, "THRESHOLD after refused accesses");
    read_word(ADDR_EVENT_COUNT, 32'h0, 1'b0, "EVENT_COUNT after refused accesses");

    // WINDOW dphi above the limit
    write_word(ADDR_WINDOW + 12'd8, {17'd0, 7'd10, 2'd0, 6'd33}, 1'b1, "WINDOW2 dphi 33");
    write_word(ADDR_WINDOW + 12'd8, {17'd0, 7'd10, 2'd0, 6'd63}, 1'b1, "WINDOW2 dphi 63");
    read_word(ADDR_WINDOW + 12'd8, WINDOW_RESET, 1'b0, "WINDOW2 unchanged");

    // Configuration class while the engine is busy
    memory_before = memory_writes + memory_reads;
    idle = 1'b0;
    array_busy = 1'b1;
    idle_cycles(2);
    write_word(ADDR_THRESHOLD, 32'h11, 1'b1, "THRESHOLD write while busy");
    read_word(ADDR_THRESHOLD, 32'h0, 1'b1, "THRESHOLD read while busy");
    write_word(ADDR_SUPERLAYER, 32'h0, 1'b1, "SUPERLAYER0 write while busy");
    read_word(ADDR_SUPERLAYER + 12'h24, 32'h0, 1'b1, "SUPERLAYER9 read while busy");
    write_word(ADDR_WINDOW, 32'h0, 1'b1, "WINDOW0 write while busy");
    read_word(ADDR_WINDOW + 12'h20, 32'h0, 1'b1, "WINDOW8 read while busy");
    write_word(ADDR_WSTAGE, 32'h1234, 1'b1, "WSTAGE0 write while busy");
    write_word(ADDR_WSTAGE + 12'h1C, 32'h1234, 1'b1, "WSTAGE7 write while busy");
    read_word(ADDR_WSTAGE, 32'h0, 1'b1, "WSTAGE0 read while busy");
    write_word(ADDR_WADDR, 32'h3, 1'b1, "WADDR write while busy");
    read_word(ADDR_WADDR, 32'h0, 1'b1, "WADDR read while busy");
    read_word(ADDR_WREAD, 32'h0, 1'b1, "WREAD0 read while busy");
    check(memory_writes + memory_reads == memory_before, "no weight memory access while busy");

    // Always class while the engine is busy
    write_word(ADDR_CTRL, 32'h1, 1'b0, "CTRL write while busy");
    read_word(ADDR_CTRL, 32'h1, 1'b0, "CTRL read while busy");
    write_word(ADDR_CLEAR, 32'h1, 1'b0, "CLEAR write while busy");
    read_word(ADDR_STATUS, 32'h14, 1'b0, "STATUS read while busy");
    read_word(ADDR_LAST_EVENT, 32'h0, 1'b0, "LAST_EVENT read while busy");

    // Configuration class while RUN is set and the engine reports idle
    array_busy = 1'b0;
    idle = 1'b1;
    idle_cycles(2);
    write_word(ADDR_THRESHOLD, 32'h22, 1'b1, "THRESHOLD write while RUN is set");
    write_word(ADDR_CTRL, 32'h0, 1'b0, "CTRL clear");

    // Nothing was changed
    read_word(ADDR_THRESHOLD, 32'h5A, 1'b0, "THRESHOLD after refused accesses");
    read_word(ADDR_SUPERLAYER, superlayer_reset(0), 1'b0, "SUPERLAYER0 after refused accesses");
    read_word(ADDR_WINDOW, WINDOW_RESET, 1'b0, "WINDOW0 after refused accesses");
    read_word(ADDR_WSTAGE, 32'h0, 1'b0, "WSTAGE0 after refused accesses");
    read_word(ADDR_WADDR, 32'h5, 1'b0, "WADDR after refused accesses");
    check(memory_writes + memory_reads == memory_before, "no weight memory access after refused accesses");
    write_word(ADDR_THRESHOLD, 32'h0, 1'b0, "THRESHOLD restore");
  endtask

  task automatic test_pipelined();
    bit first_error;
    bit second_error;
    logic [31:0] rdata;

    ahb_pair(1'b1, ADDR_THRESHOLD, SIZE_WORD, 32'h3C, 1'b0, ADDR_THRESHOLD, '0, first_error, second_error, rdata);
    check(!first_error && !second_error && rdata === 32'h3C, "pipelined write and read of THRESHOLD");
    ahb_pair(1'b1, 12'h002, SIZE_WORD, 32'h1, 1'b0, ADDR_THRESHOLD, '0, first_error, second_error, rdata);
    check(first_error && !second_error && rdata === 32'h3C, "pipelined read behind a refused unaligned write");
    ahb_pair(1'b0, ADDR_CLEAR, SIZE_WORD, '0, 1'b1, ADDR_THRESHOLD, 32'h44, first_error, second_error, rdata);
    check(first_error && !second_error, "pipelined write behind a refused read of CLEAR");
    read_word(ADDR_THRESHOLD, 32'h44, 1'b0, "THRESHOLD written behind a refused read");
    write_word(ADDR_THRESHOLD, 32'h0, 1'b0, "THRESHOLD restore");
  endtask

  // An address phase is not taken while another slave's data phase holds
  // the bus.
  task automatic test_other_slave_wait();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    int launches_before;

    launches_before = launches;
    @(posedge clk_fabric);
    other_ready <= 1'b0;
    fork
      ahb_access(1'b1, ADDR_THRESHOLD, SIZE_WORD, 32'h66, rdata, error, aborted, shape_ok);
      begin
        idle_cycles(4);
        check(launches == launches_before, "no launch while the bus is held");
        other_ready <= 1'b1;
      end
    join
    check(!error && !aborted && shape_ok && launches == launches_before + 1, "access taken once the bus is free");
    read_word(ADDR_THRESHOLD, 32'h66, 1'b0, "THRESHOLD after a held bus");
    write_word(ADDR_THRESHOLD, 32'h0, 1'b0, "THRESHOLD restore");
  endtask

  task automatic test_weights();
    logic [255:0] row;
    int writes_before;

    // Full row
    writes_before = memory_writes;
    write_word(ADDR_WADDR, 32'd5, 1'b0, "WADDR 5");
    for (int k = 0; k < 8; k++) begin
      row[32 * k +: 32] = $urandom;
    end
    for (int k = 0; k < 7; k++) begin
      write_word(ADDR_WSTAGE + 12'(4 * k), row[32 * k +: 32], 1'b0, "WSTAGE word");
    end
    read_word(ADDR_WSTAGE + 12'd8, row[95:64], 1'b0, "WSTAGE2 before the commit");
    read_word(ADDR_WSTAGE + 12'd24, row[223:192], 1'b0, "WSTAGE6 before the commit");
    check(memory_writes == writes_before, "no memory write before WSTAGE7");
    write_word(ADDR_WSTAGE + 12'd28, row[255:224], 1'b0, "WSTAGE7 commit");
    check(memory_writes == writes_before + 1, "one memory write per commit");
    check(weight_rows[5] === row, "row 5 holds the staged words");
    read_word(ADDR_WADDR, 32'd6, 1'b0, "WADDR after the commit");
    for (int k = 0; k < 8; k++) begin
      read_word(ADDR_WSTAGE + 12'(4 * k), 32'd0, 1'b0, "WSTAGE after the commit");
    end
    write_word(ADDR_WADDR, 32'd5, 1'b0, "WADDR back to 5");
    for (int k = 0; k < 8; k++) begin
      read_word(ADDR_WREAD + 12'(4 * k), row[32 * k +: 32], 1'b0, "WREAD of row 5");
    end
    read_word(ADDR_WADDR, 32'd5, 1'b0, "WADDR after WREAD");
    write_word(ADDR_WREAD, 32'd0, 1'b1, "WREAD0 write");

    // Partial row and the wrap of WADDR
    write_word(ADDR_WADDR, 32'd63, 1'b0, "WADDR 63");
    write_word(ADDR_WSTAGE + 12'd8, 32'hCAFE_0002, 1'b0, "WSTAGE2 alone");
    write_word(ADDR_WSTAGE + 12'd28, 32'hCAFE_0007, 1'b0, "WSTAGE7 commit");
    check(weight_rows[63] === {32'hCAFE_0007, 128'd0, 32'hCAFE_0002, 64'd0}, "row 63 holds two words and zeros");
    read_word(ADDR_WADDR, 32'd0, 1'b0, "WADDR wraps to 0");
    read_word(ADDR_WREAD + 12'd4, row_word(0, 1), 1'b0, "WREAD1 of row 0");
    read_word(ADDR_WREAD + 12'd28, row_word(0, 7), 1'b0, "WREAD7 of row 0");

    // Core reset empties the staging register but keeps the rows
    write_word(ADDR_WSTAGE + 12'd4, 32'hDEAD_0001, 1'b0, "WSTAGE1 before a core reset");
    #(EDGE_CLEARANCE);
    rst_core_pin_n = 1'b0;
    #(reset_length);
    rst_core_pin_n = 1'b1;
    idle_cycles(4);
    read_word(ADDR_WSTAGE + 12'd4, 32'd0, 1'b0, "WSTAGE1 after a core reset");
    write_word(ADDR_WADDR, 32'd63, 1'b0, "WADDR 63 after a core reset");
    read_word(ADDR_WREAD + 12'd8, 32'hCAFE_0002, 1'b0, "row 63 kept through a core reset");
    write_word(ADDR_WADDR, 32'd10, 1'b0, "WADDR 10");
    write_word(ADDR_WSTAGE + 12'd28, 32'hCAFE_1007, 1'b0, "WSTAGE7 commit after a core reset");
    check(weight_rows[10] === {32'hCAFE_1007, 224'd0}, "row 10 without the word staged before the core reset");

    // Fabric reset empties the staging register as well
    write_word(ADDR_WSTAGE + 12'd4, 32'hDEAD_0002, 1'b0, "WSTAGE1 before a fabric reset");
    #(EDGE_CLEARANCE);
    rst_fabric_pin_n = 1'b0;
    #(reset_length);
    rst_fabric_pin_n = 1'b1;
    idle_cycles(4);
    read_word(ADDR_WSTAGE + 12'd4, 32'd0, 1'b0, "WSTAGE1 after a fabric reset");
    write_word(ADDR_WSTAGE + 12'd4, 32'hDEAD_0003, 1'b0, "WSTAGE1 after a fabric reset");
    write_word(ADDR_WSTAGE + 12'd28, 32'hCAFE_2007, 1'b0, "WSTAGE7 commit after a fabric reset");
    check(weight_rows[11] === {32'hCAFE_2007, 160'd0, 32'hDEAD_0003, 32'd0}, "row 11 holds only words written after the fabric reset");
    write_word(ADDR_WSTAGE + 12'd12, 32'hDEAD_0004, 1'b0, "WSTAGE3 before a fabric reset");
    #(EDGE_CLEARANCE);
    rst_fabric_pin_n = 1'b0;
    #(reset_length);
    rst_fabric_pin_n = 1'b1;
    idle_cycles(4);
    write_word(ADDR_WSTAGE + 12'd28, 32'hCAFE_3007, 1'b0, "WSTAGE7 commit as the first access after a fabric reset");
    check(weight_rows[12] === {32'hCAFE_3007, 224'd0}, "row 12 without the word staged before the fabric reset");
  endtask

  task automatic test_events();
    pulse_event(16'hBEEF, 11'd700, 10'd512, 11'd1024, 10'd3, 10'd9, 3'b101);
    idle_cycles(1);
    read_word(ADDR_EVENT_COUNT, 32'd1, 1'b0, "EVENT_COUNT after one trailer");
    read_word(ADDR_STICKY, 32'b101, 1'b0, "STICKY after one trailer");
    read_word(ADDR_LAST_EVENT, {5'd0, 11'd700, 16'hBEEF}, 1'b0, "LAST_EVENT");
    read_word(ADDR_LAST_COUNTS, {11'd0, 11'd1024, 10'd512}, 1'b0, "LAST_COUNTS");
    read_word(ADDR_LAST_DROPS, {6'd0, 10'd9, 6'd0, 10'd3}, 1'b0, "LAST_DROPS");

    pulse_event(16'h0102, 11'd0, 10'd7, 11'd0, 10'd0, 10'd0, 3'b010);
    idle_cycles(1);
    read_word(ADDR_EVENT_COUNT, 32'd2, 1'b0, "EVENT_COUNT after two trailers");
    read_word(ADDR_STICKY, 32'b111, 1'b0, "STICKY collects flags");
    read_word(ADDR_LAST_EVENT, {5'd0, 11'd0, 16'h0102}, 1'b0, "LAST_EVENT of the second trailer");

    write_word(ADDR_CLEAR, 32'h0, 1'b0, "CLEAR with bit 0 low");
    read_word(ADDR_EVENT_COUNT, 32'd2, 1'b0, "EVENT_COUNT kept by a CLEAR of 0");
    write_word(ADDR_CLEAR, 32'h1, 1'b0, "CLEAR");
    read_word(ADDR_EVENT_COUNT, 32'd0, 1'b0, "EVENT_COUNT cleared");
    read_word(ADDR_STICKY, 32'd0, 1'b0, "STICKY cleared");
    read_word(ADDR_LAST_EVENT, {5'd0, 11'd0, 16'h0102}, 1'b0, "LAST_EVENT kept by CLEAR");

    // A trailer in the cycle of the CLEAR write
    pulse_event(16'h0A0A, 11'd1, 10'd1, 11'd1, 10'd0, 10'd0, 3'b000);
    idle_cycles(1);
    read_word(ADDR_EVENT_COUNT, 32'd1, 1'b0, "EVENT_COUNT before a colliding CLEAR");
    fork
      write_word(ADDR_CLEAR, 32'h1, 1'b0, "CLEAR beside a trailer");
      begin
        do @(negedge clk_core); while (u_csr.clear_write !== 1'b1);
        event_done = 1'b1;
        last_trigger = 16'h7777;
        last_segments = 11'd3;
        last_flags = 3'b100;
        @(negedge clk_core);
        event_done = 1'b0;
      end
    join
    read_word(ADDR_EVENT_COUNT, 32'd0, 1'b0, "CLEAR wins over a trailer in its cycle");
    read_word(ADDR_STICKY, 32'd0, 1'b0, "STICKY cleared beside a trailer");
    read_word(ADDR_LAST_EVENT, {5'd0, 11'd3, 16'h7777}, 1'b0, "LAST_EVENT loaded beside a CLEAR");
  endtask

  // RESET SWEEPS
  // kind 0 is a core reset, 1 a fabric reset, 2 both together. The reset
  // pin falls offset picoseconds after the address phase starts.
  localparam logic [31:0] OLD_THRESHOLD = 32'h11;
  localparam logic [31:0] SWEEP_SUPERLAYER = {18'd0, 6'd31, 2'd0, 6'd19};

  int outcome_count [3][4];                 // kind by OKAY, ERROR, abandoned after a launch, abandoned before

  task automatic reset_point(input int kind, input bit write, input realtime offset);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    bit finished;
    int launches_before;
    int requests_before;
    int served_before;
    int launched;
    int requests;
    int served;
    realtime fall_time;
    realtime rise_time;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expect_threshold;
    string what;

    what = $sformatf("%s reset %0.1f ns into a %s", kind == 0 ? "core" : kind == 1 ? "fabric" : "both",
                     offset / 1000.0, write ? "write" : "read");
    address = write ? ADDR_THRESHOLD : ADDR_SUPERLAYER + 12'd8;
    data = 32'h5A00_0000 | ((32'h22 + 32'($rtoi(offset / 100.0))) & 32'hFF);

    // Known state
    write_word(ADDR_THRESHOLD, OLD_THRESHOLD, 1'b0, {what, ": set-up"});
    write_word(ADDR_SUPERLAYER + 12'd8, SWEEP_SUPERLAYER, 1'b0, {what, ": set-up"});
    idle_cycles(1);

    launches_before = launches;
    requests_before = core_requests;
    served_before = core_served;
    finished = 1'b0;
    fork
      begin
        ahb_access(write, address, SIZE_WORD, data, rdata, error, aborted, shape_ok);
        finished = 1'b1;
      end
      begin
        #(offset);
        fall_time = $realtime;
        if (kind != 1) begin
          rst_core_pin_n = 1'b0;
        end
        if (kind != 0) begin
          rst_fabric_pin_n = 1'b0;
        end
        #(reset_length);
        rst_core_pin_n = 1'b1;
        rst_fabric_pin_n = 1'b1;
        rise_time = $realtime;
      end
    join
    check(finished, {what, ": pending access over before the reset ends"});

    launched = launches - launches_before;
    requests = core_requests - requests_before;
    served = core_served - served_before;
    outcome_count[kind][aborted ? (launched == 1 ? 2 : 3) : (error ? 1 : 0)]++;

    case (kind)
      0: begin
        check(!aborted && shape_ok, {what, ": access ends with a proper response"});
        check(error == (served == 0), $sformatf("%s: %s with %0d served", what, error ? "ERROR" : "OKAY", served));
        check(requests <= 1 && launched == 1, $sformatf("%s: %0d launches, %0d core requests", what, launched, requests));
        if (fall_time < last_launch_time) begin
          check(error, {what, ": reset before the launch gives ERROR"});
        end
        if (!error && !write) begin
          check(rdata === SWEEP_SUPERLAYER, $sformatf("%s: read data 0x%08h", what, rdata));
        end
        expect_threshold = 32'd0;
      end
      1: begin
        if (!aborted) begin
          check(!error && shape_ok, {what, ": access finished before the reset"});
        end
        check(launched <= 1 && requests == launched,
              $sformatf("%s: %0d launches, %0d core requests", what, launched, requests));
        if (launched == 1) begin
          check(last_request_write == write && last_request_addr == address && (!write || last_request_wdata == data),
                {what, ": the core saw the launched access"});
        end
        expect_threshold = (write && launched == 1) ? (data & 32'hFF) : OLD_THRESHOLD;
      end
      default: begin
        check(aborted || (!error && shape_ok), {what, ": access aborted or finished before the reset"});
        expect_threshold = 32'd0;
      end
    endcase

    // First fabric cycle after the reset
    @(posedge clk_fabric);
    requests_before = core_requests;
    read_word(ADDR_THRESHOLD, expect_threshold, 1'b0, {what, ": first access after the reset"});
    check(core_requests == requests_before + 1, {what, ": one core request for the first access"});
    if (kind == 2) begin
      check(core_requests == requests_at_core_release + 1, {what, ": no request from before the reset is served"});
    end
    if (kind != 1) begin
      read_word(ADDR_SUPERLAYER + 12'd8, superlayer_reset(2), 1'b0, {what, ": SUPERLAYER2 after the reset"});
    end else begin
      read_word(ADDR_SUPERLAYER + 12'd8, SWEEP_SUPERLAYER, 1'b0, {what, ": SUPERLAYER2 after the reset"});
    end
  endtask

  task automatic reset_sweeps();
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (realtime offset = 100.0; offset < 24000.0; offset += 400.0) begin
          @(posedge clk_fabric);
          reset_point(kind, write[0], offset);
        end
      end
      $display("%s reset sweep: %0d OKAY, %0d ERROR, %0d abandoned after the launch, %0d abandoned before it",
               kind == 0 ? "core" : kind == 1 ? "fabric" : "both", outcome_count[kind][0],
               outcome_count[kind][1], outcome_count[kind][2], outcome_count[kind][3]);
    end
  endtask

  // A fabric reset shorter than the core's response makes the next access
  // wait for the old acknowledge. The core clock is held for 16 ns after the
  // launch, so that the response comes after the fabric side has left reset
  // and taken the next access.
  task automatic test_short_fabric_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    int requests_before;
    int holds_before;

    write_word(ADDR_WADDR, 32'd5, 1'b0, "WADDR for the short reset");
    requests_before = core_requests;
    holds_before = hold_cycles;
    fork
      ahb_access(1'b0, ADDR_WREAD + 12'd4, SIZE_WORD, '0, rdata, error, aborted, shape_ok);
      begin
        @(posedge clk_fabric iff f_launch === 1'b1);
        fork
          begin
            @(negedge clk_core);
            core_clock_held = 1'b1;
            #16000;
            core_clock_held = 1'b0;
          end
        join_none
        #500;
        rst_fabric_pin_n = 1'b0;
        #(FABRIC_PERIOD);
        rst_fabric_pin_n = 1'b1;
      end
    join
    check(aborted, "short reset: access abandoned");
    @(posedge clk_fabric);
    read_word(ADDR_THRESHOLD, 32'd0, 1'b0, "short reset: next access after the old acknowledge");
    check(core_requests == requests_before + 2, "short reset: both accesses reached the core once");
    check(hold_cycles > holds_before, "short reset: the next access waited for the old acknowledge");
  endtask

  // Software writes CTRL while events run, and the fabric reset pin falls
  // half a nanosecond after the launch.
  task automatic test_launch_then_reset(input bit at_load_edge, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit shape_ok;
    int requests_before;
    int events_before;
    string what;

    what = $sformatf("CTRL write of %0d, fabric reset 0.5 ns after the %s", value[0],
                     at_load_edge ? "loading edge" : "launch");
    requests_before = core_requests;
    events_before = int'(u_csr.event_count_q);
    fork
      ahb_access(1'b1, ADDR_CTRL, SIZE_WORD, value, rdata, error, aborted, shape_ok);
      begin
        if (at_load_edge) begin
          @(posedge clk_fabric iff f_launch === 1'b1);
        end else begin
          @(posedge f_launch);
        end
        #500;
        rst_fabric_pin_n = 1'b0;
        #(reset_length);
        rst_fabric_pin_n = 1'b1;
      end
    join
    check(aborted, {what, ": access abandoned by the master"});
    check(core_requests == requests_before + 1, $sformatf("%s: %0d core requests", what, core_requests - requests_before));
    check(last_request_write && last_request_addr == ADDR_CTRL && last_request_wdata == value,
          {what, ": address and data reach the core"});
    check(run === value[0], {what, ": RUN follows the write"});
    check(int'(u_csr.event_count_q) != events_before, {what, ": events kept running"});
    @(posedge clk_fabric);
    read_word(ADDR_CTRL, value & 32'h1, 1'b0, {what, ": CTRL after the reset"});
  endtask

  // RANDOM START
  // Registers without a reset start from drawn values, as in silicon. Every
  // other register is left unknown, so the reset alone must define it.
  task automatic draw_start_state();
    force u_slave.addr_q = 12'($urandom);
    force u_slave.write_q = 1'($urandom);
    force u_handshake.request_level = 1'($urandom);
    force u_handshake.request_write = 1'($urandom);
    force u_handshake.request_addr = 12'($urandom);
    force u_handshake.request_wdata = $urandom;
    force u_handshake.request_after_reset = 1'($urandom);
    force u_handshake.acknowledge_level = 1'($urandom);
    force u_handshake.response_rdata = $urandom;
    force u_handshake.response_error = 1'($urandom);
    force u_handshake.core_in_reset = 1'($urandom);
    force u_handshake.in_service = 1'($urandom);
    force u_handshake.u_request_sync.first_stage = 1'($urandom);
    force u_handshake.u_request_sync.second_stage = 1'($urandom);
    force u_handshake.u_acknowledge_sync.first_stage = 1'($urandom);
    force u_handshake.u_acknowledge_sync.second_stage = 1'($urandom);
    force u_csr.write_q = 1'($urandom);
    force u_csr.addr_q = 12'($urandom);
    force u_csr.wdata_q = $urandom;
    force u_csr.status_q = 4'($urandom);
    force u_csr.resp_rdata_q = $urandom;
    force u_csr.resp_error_q = 1'($urandom);
    release u_slave.addr_q;
    release u_slave.write_q;
    release u_handshake.request_level;
    release u_handshake.request_write;
    release u_handshake.request_addr;
    release u_handshake.request_wdata;
    release u_handshake.request_after_reset;
    release u_handshake.acknowledge_level;
    release u_handshake.response_rdata;
    release u_handshake.response_error;
    release u_handshake.core_in_reset;
    release u_handshake.in_service;
    release u_handshake.u_request_sync.first_stage;
    release u_handshake.u_request_sync.second_stage;
    release u_handshake.u_acknowledge_sync.first_stage;
    release u_handshake.u_acknowledge_sync.second_stage;
    release u_csr.write_q;
    release u_csr.addr_q;
    release u_csr.wdata_q;
    release u_csr.status_q;
    release u_csr.resp_rdata_q;
    release u_csr.resp_error_q;
  endtask

  task automatic check_known_outputs(input string what);
    check(!$isunknown({hreadyout, hresp, hrdata}), {what, ": bus outputs known"});
    check(!$isunknown({f_launch, f_busy, f_done}), {what, ": fabric handshake controls known"});
    check(!$isunknown({c_req_valid, c_resp_valid}), {what, ": core handshake controls known"});
    check(!$isunknown({run, threshold, sl_first, sl_last, win_dphi, win_dz}), {what, ": configuration outputs known"});
    check(!$isunknown({wmem_en, wmem_we, wmem_addr}), {what, ": weight memory controls known"});
  endtask

  // MAIN
  initial begin
    draw_start_state();
    expected_threshold_reset = $test$plusargs("wrong_reset_value") ? 32'h1 : 32'h0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_length = reset_cycles * FABRIC_PERIOD;
    $display("resets last %0d fabric cycles", reset_cycles);

    // Power-up with both resets from an unknown start state
    #10;
    rst_core_pin_n = 1'b0;
    rst_fabric_pin_n = 1'b0;
    #(reset_length);
    rst_core_pin_n = 1'b1;
    rst_fabric_pin_n = 1'b1;
    idle_cycles(4);

    check_known_outputs("after power-up");
    check_reset_values("reset value");
    test_read_write();
    test_errors();
    test_pipelined();
    test_other_slave_wait();
    test_weights();
    test_events();

    #(EDGE_CLEARANCE);
    rst_core_pin_n = 1'b0;
    rst_fabric_pin_n = 1'b0;
    #(reset_length);
    rst_core_pin_n = 1'b1;
    rst_fabric_pin_n = 1'b1;
    idle_cycles(4);
    check_reset_values("after both resets");

    reset_sweeps();
    test_short_fabric_reset();

    idle = 1'b0;
    ingest_busy = 1'b1;
    array_busy = 1'b1;
    events_running = 1'b1;
    idle_cycles(60);
    test_launch_then_reset(1'b0, 32'h1);
    idle_cycles(60);
    test_launch_then_reset(1'b1, 32'h0);
    idle_cycles(60);
    test_launch_then_reset(1'b1, 32'h1);
    idle_cycles(60);
    test_launch_then_reset(1'b0, 32'h0);
    events_running = 1'b0;

    check(ready_in_reset == 0, $sformatf("ahb_hreadyout low during every fabric reset (%0d violations)", ready_in_reset));
    check(copy_late == 0, $sformatf("registered reset copies fall at the first edge (%0d late)", copy_late));
    check(early_release == 0 && late_release == 0,
          $sformatf("resets release at the third edge (%0d early, %0d late)", early_release, late_release));
    check(stray_done == 0, $sformatf("no acknowledge outside a waiting access (%0d)", stray_done));
    check(busy_launches == 0, $sformatf("no launch while an acknowledge is awaited (%0d)", busy_launches));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit test failed");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control unit test timed out");
  end

endmodule
