// Toggle handshake that carries one AHB access from the fabric clock to the core clock and its response back.
module gnn_cdc_handshake (
  input  logic        f_clk,
  input  logic        f_rst_n,
  input  logic        f_launch,
  input  logic        f_write,
  input  logic [11:0] f_addr,
  input  logic [31:0] f_wdata,
  output logic        f_busy,
  output logic        f_done,
  output logic [31:0] f_rdata,
  output logic        f_error,
  input  logic        c_clk,
  input  logic        c_rst_n,
  output logic        c_req_valid,
  output logic        c_req_write,
  output logic [11:0] c_req_addr,
  output logic [31:0] c_req_wdata,
  output logic        c_req_after_reset,
  input  logic        c_resp_valid,
  input  logic [31:0] c_resp_rdata,
  input  logic        c_resp_error
);

  logic        request_level;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_after_reset;
  logic        acknowledge_synced;
  logic        fabric_live;             // the outstanding access was launched since the last fabric reset
  logic        fabric_reset_seen;       // no access launched since the last fabric reset

  logic        request_synced;
  logic        acknowledge_level;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_in_reset;
  logic        in_service;
  logic        pending;

  // FABRIC REQUEST
  // The request level and the held access load only at a launch and take no
  // reset, so an access launched before a fabric reset still reaches the
  // core unchanged. f_launch is a register output and is not gated with
  // f_rst_n here, because a reset falling at the loading edge could then
  // load some of these bits and not others.
  always_ff @(posedge f_clk) begin
    if (f_launch) begin
      request_level <= ~request_level;
      request_write <= f_write;
      request_addr <= f_addr;
      request_wdata <= f_wdata;
      request_after_reset <= fabric_reset_seen;
    end
  end

  // FABRIC SESSION
  // A fabric reset clears fabric_live, so the acknowledge of an access
  // launched before it is discarded while f_busy still waits for it.
  always_ff @(posedge f_clk) begin
    if (!f_rst_n) begin
      fabric_live <= 1'b0;
      fabric_reset_seen <= 1'b1;
    end else if (f_launch) begin
      fabric_live <= 1'b1;
      fabric_reset_seen <= 1'b0;
    end else if (f_done) begin
      fabric_live <= 1'b0;
    end
  end

  gnn_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (f_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_synced)
  );

  assign f_busy = request_level ^ acknowledge_synced;
  assign f_done = fabric_live & ~f_busy;
  assign f_rdata = response_rdata;
  assign f_error = response_error;

  // CORE REQUEST
  gnn_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (c_clk),
    .d   (request_level),
    .q   (request_synced)
  );

  assign pending = request_synced ^ acknowledge_level;

  // The reset is registered once more here. An assertion close to an edge
  // then settles before it decides between an error acknowledge and the
  // register file's response.
  always_ff @(posedge c_clk) begin
    core_in_reset <= ~c_rst_n;
  end

  // The held access crosses without synchronisers. It is read in the core
  // only after the synchronised level has changed, so it is stable there.
  assign c_req_valid = pending & ~in_service & ~core_in_reset;
  assign c_req_write = request_write;
  assign c_req_addr = request_addr;
  assign c_req_wdata = request_wdata;
  assign c_req_after_reset = request_after_reset;

  // CORE ACKNOWLEDGE
  // In reset the acknowledge level follows the request level, which ends a
  // waiting or arriving access with an error and leaves no request behind.
  always_ff @(posedge c_clk) begin
    if (core_in_reset) begin
      in_service <= 1'b0;
      acknowledge_level <= request_synced;
      if (pending) begin
        response_error <= 1'b1;
      end
    end else if (in_service && c_resp_valid) begin
      in_service <= 1'b0;
      acknowledge_level <= ~acknowledge_level;
      response_error <= c_resp_error;
    end else if (c_req_valid) begin
      in_service <= 1'b1;
    end
  end

  always_ff @(posedge c_clk) begin
    if (in_service && c_resp_valid) begin
      response_rdata <= c_resp_rdata;
    end
  end

endmodule
