// AHB-Lite slave that serves single word accesses through the clock-domain handshake.
module gnn_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // the synchroniser's output, low from the pin's fall
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        launch,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        busy,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        error
);

  logic        accept;
  logic        size_ok;
  logic        ready_q;        // idle or last cycle of a response
  logic        error_q;        // first cycle of an ERROR response
  logic        hold_q;         // an earlier access is still outstanding
  logic        launch_q;       // the request leaves at the end of this cycle
  logic        wait_q;         // waiting for the response
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_q;
  logic [11:0] addr_q;

  assign accept = hsel & (htrans inside {2'b10, 2'b11}) & hready & ready_q;
  assign size_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // ADDRESS PHASE
  // These registers take no reset. A reset that falls close to the accepting
  // edge can then stop the launch but can never leave a half-loaded address
  // behind a launch.
  always_ff @(posedge clk) begin
    if (accept) begin
      addr_q <= haddr;
      write_q <= hwrite;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
      hold_q <= 1'b0;
      launch_q <= 1'b0;
      wait_q <= 1'b0;
      hresp_q <= 1'b0;
    end else begin
      error_q <= 1'b0;
      launch_q <= 1'b0;

      if (ready_q) begin
        hresp_q <= 1'b0;
        if (accept) begin
          ready_q <= 1'b0;
          if (!size_ok) begin
            error_q <= 1'b1;
            hresp_q <= 1'b1;
          end else if (busy) begin
            hold_q <= 1'b1;
          end else begin
            launch_q <= 1'b1;
          end
        end
      end

      if (error_q) begin
        ready_q <= 1'b1;
      end

      if (hold_q && !busy) begin
        hold_q <= 1'b0;
        launch_q <= 1'b1;
      end

      if (launch_q) begin
        wait_q <= 1'b1;
      end

      if (wait_q && done) begin
        wait_q <= 1'b0;
        if (error) begin
          error_q <= 1'b1;
          hresp_q <= 1'b1;
        end else begin
          ready_q <= 1'b1;
        end
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else if (wait_q && done) begin
      hrdata_q <= rdata;
    end
  end

  // OUTPUTS
  assign hreadyout = ready_q & port_rst_n;
  assign hresp = hresp_q & port_rst_n;
  assign hrdata = hrdata_q;
  assign launch = launch_q;
  assign write = write_q;
  assign addr = addr_q;

  // The handshake's held register takes the write data straight from the
  // bus at the launch. The master holds it through every wait state.
  assign wdata = hwdata;

endmodule
