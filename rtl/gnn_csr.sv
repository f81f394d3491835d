// Control and status registers on the core clock, with the weight staging register.
module gnn_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_after_reset,     // first access after a fabric reset
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,
  output logic         resp_error,
  output logic         run,
  output logic [7:0]   threshold,
  output logic [59:0]  sl_first,
  output logic [59:0]  sl_last,
  output logic [53:0]  win_dphi,
  output logic [62:0]  win_dz,
  output logic         wmem_en,
  output logic         wmem_we,
  output logic [5:0]   wmem_addr,
  output logic [255:0] wmem_wdata,
  input  logic [255:0] wmem_rdata,
  input  logic         idle,
  input  logic         ingest_busy,
  input  logic         array_busy,
  input  logic         output_busy,
  input  logic         event_done,
  input  logic [15:0]  last_trigger,
  input  logic [10:0]  last_segments,
  input  logic [9:0]   last_hits,
  input  logic [10:0]  last_edges,
  input  logic [9:0]   last_layer_drops,
  input  logic [9:0]   last_overflow_drops,
  input  logic [2:0]   last_flags
);

  localparam int SUPERLAYERS = 10;
  localparam int PAIRS = 9;
  localparam int STAGE_WORDS = 7;         // word 7 goes straight to the memory
  localparam logic [5:0] DPHI_LIMIT = 6'd32;

  // REGION CODES OF ADDR[8:6]
  localparam logic [2:0] REGION_BASE = 3'd0;
  localparam logic [2:0] REGION_SUPERLAYER = 3'd1;
  localparam logic [2:0] REGION_WINDOW = 3'd2;
  localparam logic [2:0] REGION_WEIGHT = 3'd4;
  localparam logic [2:0] REGION_WREAD = 3'd5;

  // BASE REGISTER INDICES
  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_CLEAR = 4'd2;
  localparam logic [3:0] INDEX_EVENT_COUNT = 4'd3;
  localparam logic [3:0] INDEX_STICKY = 4'd4;
  localparam logic [3:0] INDEX_LAST_EVENT = 4'd5;
  localparam logic [3:0] INDEX_LAST_COUNTS = 4'd6;
  localparam logic [3:0] INDEX_LAST_DROPS = 4'd7;
  localparam logic [3:0] INDEX_THRESHOLD = 4'd8;

  // WEIGHT REGISTER INDICES
  localparam logic [3:0] INDEX_WSTAGE_LAST = 4'd7;
  localparam logic [3:0] INDEX_WADDR = 4'd8;

  // REQUEST STAGE
  logic        request_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  // REGISTERS
  logic        run_q;
  logic [7:0]  threshold_q;
  logic [5:0]  first_q [SUPERLAYERS];
  logic [5:0]  last_q [SUPERLAYERS];
  logic [5:0]  dphi_q [PAIRS];
  logic [6:0]  dz_q [PAIRS];
  logic [31:0] stage_q [STAGE_WORDS];
  logic [5:0]  waddr_q;
  logic [15:0] event_count_q;
  logic [2:0]  sticky_q;
  logic [15:0] last_trigger_q;
  logic [10:0] last_segments_q;
  logic [9:0]  last_hits_q;
  logic [10:0] last_edges_q;
  logic [9:0]  last_layer_drops_q;
  logic [9:0]  last_overflow_drops_q;
  logic [3:0]  status_q;                  // output busy, array busy, ingest busy, idle

  // MEMORY AND RESPONSE
  logic        wmem_en_q;
  logic        wmem_we_q;
  logic        commit_q;                  // row write in this cycle
  logic        read_issue_q;              // row read in this cycle
  logic        read_data_q;               // row data valid in this cycle
  logic        resp_valid_q;
  logic [31:0] resp_rdata_q;
  logic        resp_error_q;

  // DECODE
  logic [2:0]  region;
  logic [3:0]  index;
  logic        in_range;
  logic        mapped;
  logic        readable;
  logic        writable;
  logic        config_class;
  logic        engine_idle;
  logic        window_refused;
  logic        access_error;
  logic        access_ok;
  logic        write_ok;
  logic        clear_write;
  logic        commit_write;
  logic        wread_read;
  logic [31:0] read_word;

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    status_q <= {output_busy, array_busy, ingest_busy, idle};
  end

  // ADDRESS DECODE
  assign region = addr_q[8:6];
  assign index = addr_q[5:2];
  assign in_range = (addr_q[11:9] == 3'd0) & (addr_q[1:0] == 2'd0);

  always_comb begin
    mapped = 1'b0;
    readable = 1'b0;
    writable = 1'b0;
    config_class = 1'b0;
    case (region)
      REGION_BASE: begin
        mapped = (index <= INDEX_THRESHOLD);
        readable = (index != INDEX_CLEAR);
        writable = (index == INDEX_CTRL) | (index == INDEX_CLEAR) | (index == INDEX_THRESHOLD);
        config_class = (index == INDEX_THRESHOLD);
      end
      REGION_SUPERLAYER: begin
        mapped = (index < 4'(SUPERLAYERS));
        readable = 1'b1;
        writable = 1'b1;
        config_class = 1'b1;
      end
      REGION_WINDOW: begin
        mapped = (index < 4'(PAIRS));
        readable = 1'b1;
        writable = 1'b1;
        config_class = 1'b1;
      end
      REGION_WEIGHT: begin
        mapped = (index <= INDEX_WADDR);
        readable = 1'b1;
        writable = 1'b1;
        config_class = 1'b1;
      end
      REGION_WREAD: begin
        mapped = (index[3] == 1'b0);
        readable = 1'b1;
        writable = 1'b0;
        config_class = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ERROR RULES
  // The engine counts as idle only with RUN low as well, so a configuration
  // access right after RUN is set is refused before the engine reports busy.
  assign engine_idle = status_q[0] & ~run_q;
  assign window_refused = write_q & (region == REGION_WINDOW) & (wdata_q[5:0] > DPHI_LIMIT);

  assign access_error = ~in_range
                      | ~mapped
                      | (write_q & ~writable)
                      | (~write_q & ~readable)
                      | (config_class & ~engine_idle)
                      | window_refused;

  assign access_ok = request_q & ~access_error;
  assign write_ok = access_ok & write_q;
  assign clear_write = write_ok & (region == REGION_BASE) & (index == INDEX_CLEAR) & wdata_q[0];
  assign commit_write = write_ok & (region == REGION_WEIGHT) & (index == INDEX_WSTAGE_LAST);
  assign wread_read = access_ok & ~write_q & (region == REGION_WREAD);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      threshold_q <= '0;
    end else if (write_ok && region == REGION_BASE) begin
      if (index == INDEX_CTRL) begin
        run_q <= wdata_q[0];
      end
      if (index == INDEX_THRESHOLD) begin
        threshold_q <= wdata_q[7:0];
      end
    end
  end

  // SUPERLAYER TABLE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUPERLAYERS; s++) begin
      if (!rst_n) begin
        first_q[s] <= (s < SUPERLAYERS - 1) ? 6'(6 * s) : 6'd54;
        last_q[s] <= (s < SUPERLAYERS - 1) ? 6'(6 * s + 5) : 6'd57;
      end else if (write_ok && region == REGION_SUPERLAYER && index == 4'(s)) begin
        first_q[s] <= wdata_q[5:0];
        last_q[s] <= wdata_q[13:8];
      end
    end
  end

  // WINDOW TABLE
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!rst_n) begin
        dphi_q[p] <= 6'd16;
        dz_q[p] <= 7'd64;
      end else if (write_ok && region == REGION_WINDOW && index == 4'(p)) begin
        dphi_q[p] <= wdata_q[5:0];
        dz_q[p] <= wdata_q[14:8];
      end
    end
  end

  // WEIGHT STAGING
  // The first access after a fabric reset empties the staging register as
  // it is taken, because that reset cannot reach this clock domain.
  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGE_WORDS; k++) begin
      if (!rst_n || (req_valid && req_after_reset) || commit_q) begin
        stage_q[k] <= '0;
      end else if (write_ok && region == REGION_WEIGHT && index == 4'(k)) begin
        stage_q[k] <= wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waddr_q <= '0;
    end else if (commit_q) begin
      waddr_q <= waddr_q + 6'd1;
    end else if (write_ok && region == REGION_WEIGHT && index == INDEX_WADDR) begin
      waddr_q <= wdata_q[5:0];
    end
  end

  // EVENT RECORD
  // A CLEAR write in the cycle of a trailer wins over the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count_q <= '0;
      sticky_q <= '0;
    end else if (clear_write) begin
      event_count_q <= '0;
      sticky_q <= '0;
    end else if (event_done) begin
      event_count_q <= event_count_q + 16'd1;
      sticky_q <= sticky_q | last_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_trigger_q <= '0;
      last_segments_q <= '0;
      last_hits_q <= '0;
      last_edges_q <= '0;
      last_layer_drops_q <= '0;
      last_overflow_drops_q <= '0;
    end else if (event_done) begin
      last_trigger_q <= last_trigger;
      last_segments_q <= last_segments;
      last_hits_q <= last_hits;
      last_edges_q <= last_edges;
      last_layer_drops_q <= last_layer_drops;
      last_overflow_drops_q <= last_overflow_drops;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_word = '0;
    case (region)
      REGION_BASE: begin
        case (index)
          INDEX_CTRL: read_word = {31'd0, run_q};
          INDEX_STATUS: read_word = {27'd0, run_q, status_q[3:1], engine_idle};
          INDEX_EVENT_COUNT: read_word = {16'd0, event_count_q};
          INDEX_STICKY: read_word = {29'd0, sticky_q};
          INDEX_LAST_EVENT: read_word = {5'd0, last_segments_q, last_trigger_q};
          INDEX_LAST_COUNTS: read_word = {11'd0, last_edges_q, last_hits_q};
          INDEX_LAST_DROPS: read_word = {6'd0, last_overflow_drops_q, 6'd0, last_layer_drops_q};
          INDEX_THRESHOLD: read_word = {24'd0, threshold_q};
          default: read_word = '0;
        endcase
      end
      REGION_SUPERLAYER: begin
        for (int s = 0; s < SUPERLAYERS; s++) begin
          if (index == 4'(s)) begin
            read_word = {18'd0, last_q[s], 2'd0, first_q[s]};
          end
        end
      end
      REGION_WINDOW: begin
        for (int p = 0; p < PAIRS; p++) begin
          if (index == 4'(p)) begin
            read_word = {17'd0, dz_q[p], 2'd0, dphi_q[p]};
          end
        end
      end
      REGION_WEIGHT: begin
        for (int k = 0; k < STAGE_WORDS; k++) begin
          if (index == 4'(k)) begin
            read_word = stage_q[k];
          end
        end
        if (index == INDEX_WADDR) begin
          read_word = {26'd0, waddr_q};
        end
      end
      default: read_word = '0;
    endcase
  end

  // WEIGHT MEMORY PORT
  // A commit writes in the cycle after the decode, with word 7 taken from
  // the held request, and then empties the staging register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wmem_en_q <= 1'b0;
      wmem_we_q <= 1'b0;
      commit_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_data_q <= 1'b0;
    end else begin
      wmem_en_q <= commit_write | wread_read;
      wmem_we_q <= commit_write;
      commit_q <= commit_write;
      read_issue_q <= wread_read;
      read_data_q <= read_issue_q;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
    end else begin
      resp_valid_q <= (request_q & ~commit_write & ~wread_read) | commit_q | read_data_q;
    end
  end

  // The response data takes no reset, so its load never depends on a reset
  // edge that falls between two clock edges.
  always_ff @(posedge clk) begin
    if (request_q) begin
      resp_rdata_q <= read_word;
      resp_error_q <= access_error;
    end else if (commit_q) begin
      resp_rdata_q <= '0;
      resp_error_q <= 1'b0;
    end else if (read_data_q) begin
      resp_rdata_q <= wmem_rdata[32 * addr_q[4:2] +: 32];
      resp_error_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign resp_valid = resp_valid_q;
  assign resp_rdata = resp_rdata_q;
  assign resp_error = resp_error_q;
  assign run = run_q;
  assign threshold = threshold_q;

  always_comb begin
    for (int s = 0; s < SUPERLAYERS; s++) begin
      sl_first[6 * s +: 6] = first_q[s];
      sl_last[6 * s +: 6] = last_q[s];
    end
    for (int p = 0; p < PAIRS; p++) begin
      win_dphi[6 * p +: 6] = dphi_q[p];
      win_dz[7 * p +: 7] = dz_q[p];
    end
  end

  assign wmem_en = wmem_en_q;
  assign wmem_we = wmem_we_q;
  assign wmem_addr = waddr_q;
  assign wmem_wdata = {wdata_q, stage_q[6], stage_q[5], stage_q[4], stage_q[3], stage_q[2], stage_q[1], stage_q[0]};

endmodule
