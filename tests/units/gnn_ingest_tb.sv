module gnn_ingest_tb;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          hit_valid;
  logic          hit_last;
  logic [63:0]   hit_data;
  logic          hit_ready;
  logic          run;
  logic [59:0]   sl_first;
  logic [59:0]   sl_last;
  logic          banks_free;
  logic          acc_wr_en;
  logic [2:0]    acc_wr_bank;
  logic [5:0]    acc_wr_addr;
  logic [63:0]   acc_wr_data;
  logic          frame_ready;
  logic          frame_take;
  logic [15:0]   rec_trigger;
  logic [9:0]    rec_hits;
  logic [9:0]    rec_layer_drops;
  logic [9:0]    rec_overflow_drops;
  logic [1599:0] bin_value;
  logic [1:0]    bin_inc;
  logic [15:0]   bin_index;
  logic          busy;

  always #1 clk = ~clk;

  gnn_ingest dut (.*);

  int passed = 0;
  int failed = 0;
  int flip = 0;
  int frames_checked = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // The running checks count errors, which are reported and cleared once a
  // frame.
  int ready_errors = 0;
  int write_errors = 0;
  int busy_errors = 0;

  // REFERENCE MODEL
  typedef enum {
    MODEL_IDLE,
    MODEL_OPEN,
    MODEL_CLOSED
  } model_state_t;

  model_state_t model_state;
  int           model_id;
  int           model_kept;
  int           model_layer_drops;
  int           model_overflow_drops;
  int           model_trigger;
  int           model_count [160];
  logic [63:0]  write_queue [$];
  logic [2:0]   write_bank_queue [$];
  logic [5:0]   write_addr_queue [$];
  int           closed_at;
  int           frames_closed = 0;
  logic         expect_ready;
  bit           model_reset;

  function automatic int superlayer_of(input int layer);
    for (int s = 0; s < 10; s++) begin
      if (sl_first[6*s +: 6] <= layer && layer <= sl_last[6*s +: 6]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic model_clear();
    model_id = 0;
    model_kept = 0;
    model_layer_drops = 0;
    model_overflow_drops = 0;
    foreach (model_count[k]) begin
      model_count[k] = 0;
    end
    write_queue.delete();
    write_bank_queue.delete();
    write_addr_queue.delete();
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    bit opening;
    bit closing;
    model_state_t state_next;

    cycle++;
    if (!rst_n) begin
      model_state = MODEL_IDLE;
      model_clear();
      expect_ready = 1'b0;
    end else begin
      if (hit_ready !== expect_ready) begin
        ready_errors++;
        if (ready_errors < 5) begin
          $display("  cycle %0d: hit_ready %b, expected %b", cycle, hit_ready, expect_ready);
        end
      end
      if (busy !== (model_state != MODEL_IDLE)) begin
        busy_errors++;
      end

      // accepted word
      opening = 0;
      closing = 0;
      if (hit_valid && hit_ready) begin
        logic [1:0] kind;
        kind = hit_data[63:62];
        if (model_state == MODEL_IDLE) begin
          if (kind == 2'b01) begin
            opening = 1;
            model_clear();
            model_trigger = hit_data[15:0];
            closing = hit_last;
          end
        end else if (model_state == MODEL_OPEN) begin
          closing = hit_last;
          if (kind == 2'b00) begin
            int layer;
            int s;
            int phi;
            int z;
            layer = hit_data[23:18];
            phi = hit_data[8:0];
            z = hit_data[17:9];
            s = superlayer_of(layer);
            if (s < 0) begin
              if (model_layer_drops < 1023) begin
                model_layer_drops++;
              end
            end else if (model_kept == 512) begin
              if (model_overflow_drops < 1023) begin
                model_overflow_drops++;
              end
            end else begin
              int bin;
              bin = 16 * s + phi / 32;
              model_count[bin]++;
              write_queue.push_back({24'b0, 8'(bin), 9'(z), 9'(phi), 4'(s), 10'(model_id)});
              write_bank_queue.push_back(3'(model_kept % 8));
              write_addr_queue.push_back(6'(model_kept / 8));
              model_kept++;
            end
            model_id = (model_id + 1) % 1024;
          end
        end
      end

      state_next = model_state;
      if (opening) begin
        state_next = closing ? MODEL_CLOSED : MODEL_OPEN;
      end else if (closing) begin
        state_next = MODEL_CLOSED;
      end else if (model_state == MODEL_CLOSED && frame_take) begin
        state_next = MODEL_IDLE;
      end
      if (closing) begin
        closed_at = cycle;
        frames_closed++;
      end
      expect_ready = banks_free && ((state_next == MODEL_OPEN) || (state_next == MODEL_IDLE && run && !frame_take));
      model_state = state_next;

      // raw-hit writes
      if (acc_wr_en) begin
        if (write_queue.size() == 0) begin
          write_errors++;
        end else begin
          logic [63:0] data;
          logic [2:0]  bank;
          logic [5:0]  addr;
          data = write_queue.pop_front();
          bank = write_bank_queue.pop_front();
          addr = write_addr_queue.pop_front();
          if (flip != 0 && frames_checked == 1) begin
            data[0] = !data[0];
            flip = 0;
          end
          if (acc_wr_data !== data || acc_wr_bank !== bank || acc_wr_addr !== addr) begin
            write_errors++;
          end
        end
      end
    end
  end

  // ARRAY SIDE
  // Waits for a binned frame, checks it, emulates the sort's increments,
  // takes the frame and holds the banks for a while.
  logic [9:0] table_copy [160];

  initial begin
    frame_take = 1'b0;
    bin_inc = '0;
    bin_index = '0;
    banks_free = 1'b1;
    forever begin
      @(posedge clk);
      if (rst_n && frame_ready && model_state == MODEL_CLOSED) begin
        int total;
        bit table_ok;
        int waited;

        waited = cycle - closed_at;
        check(waited <= 45, $sformatf("frame %0d ready %0d cycles after its last word", frames_checked, waited));
        check(write_queue.size() == 0, $sformatf("frame %0d: every raw hit written", frames_checked));
        check(rec_trigger == 16'(model_trigger) && rec_hits == 10'(model_kept)
              && rec_layer_drops == 10'(model_layer_drops) && rec_overflow_drops == 10'(model_overflow_drops),
              $sformatf("frame %0d record: trigger %h hits %0d drops %0d %0d, expected %h %0d %0d %0d",
                        frames_checked, rec_trigger, rec_hits, rec_layer_drops, rec_overflow_drops,
                        16'(model_trigger), model_kept, model_layer_drops, model_overflow_drops));
        total = 0;
        table_ok = 1;
        for (int k = 0; k < 160; k++) begin
          if (bin_value[10*k +: 10] !== 10'(total)) begin
            table_ok = 0;
          end
          table_copy[k] = 10'(total);
          total += model_count[k];
        end
        check(table_ok, $sformatf("frame %0d: table holds the start ranks", frames_checked));

        // sort increments, two a cycle, sometimes into one bin
        table_ok = 1;
        repeat ($urandom_range(30)) begin
          logic [7:0] first;
          logic [7:0] second;
          logic [1:0] lanes;
          first = 8'($urandom_range(159));
          second = ($urandom_range(3) == 0) ? first : 8'($urandom_range(159));
          lanes = 2'($urandom_range(3));
          bin_inc <= lanes;
          bin_index <= {second, first};
          if (lanes[0]) begin
            table_copy[first]++;
          end
          if (lanes[1]) begin
            table_copy[second]++;
          end
          @(posedge clk);
          bin_inc <= '0;
        end
        @(posedge clk);
        for (int k = 0; k < 160; k++) begin
          if (bin_value[10*k +: 10] !== table_copy[k]) begin
            table_ok = 0;
          end
        end
        check(table_ok, $sformatf("frame %0d: table follows the sort increments", frames_checked));

        check(ready_errors == 0, $sformatf("frame %0d: hit_ready as specified (%0d errors)", frames_checked, ready_errors));
        check(write_errors == 0, $sformatf("frame %0d: raw-hit writes in order (%0d errors)", frames_checked, write_errors));
        check(busy_errors == 0, $sformatf("frame %0d: busy as specified (%0d errors)", frames_checked, busy_errors));
        ready_errors = 0;
        write_errors = 0;
        busy_errors = 0;
        frames_checked++;

        // The sequencer may lower banks_free with frame_take or one cycle later.
        frame_take <= 1'b1;
        if ($urandom_range(1) == 0) begin
          banks_free <= 1'b0;
          @(posedge clk);
          frame_take <= 1'b0;
        end else begin
          @(posedge clk);
          frame_take <= 1'b0;
          banks_free <= 1'b0;
        end
        repeat ($urandom_range(40)) @(posedge clk);
        banks_free <= 1'b1;
      end
    end
  end

  // HIT STREAM
  logic [63:0] word_queue [$];
  logic        last_queue [$];

  function automatic logic [63:0] hit_word(input int layer);
    logic [63:0] w;
    w = {$urandom, $urandom};
    w[63:62] = 2'b00;
    w[23:18] = 6'(layer);
    return w;
  endfunction

  function automatic logic [63:0] header_word(input logic [15:0] trigger);
    logic [63:0] w;
    w = {$urandom, $urandom};
    w[63:62] = 2'b01;
    w[15:0] = trigger;
    return w;
  endfunction

  function automatic logic [63:0] reserved_word();
    logic [63:0] w;
    w = {$urandom, $urandom};
    w[63] = 1'b1;
    return w;
  endfunction

  // One frame: header, hit words with some unmapped layers, some reserved
  // words and headers inside, and hit_last on a word of any type.
  task automatic add_frame(input int size, input int unmapped_percent);
    word_queue.push_back(header_word(16'($urandom)));
    last_queue.push_back(size == 0);
    for (int n = 0; n < size; n++) begin
      int pick;
      logic [63:0] w;
      pick = $urandom_range(99);
      if (pick < 3) begin
        w = reserved_word();
      end else if (pick < 5) begin
        w = header_word(16'($urandom));
      end else if (pick < 5 + unmapped_percent) begin
        w = hit_word($urandom_range(63, 58));
      end else begin
        w = hit_word($urandom_range(57));
      end
      word_queue.push_back(w);
      last_queue.push_back(n == size - 1);
    end
  endtask

  // Words outside a frame, which ingest discards.
  task automatic add_junk(input int size);
    for (int n = 0; n < size; n++) begin
      word_queue.push_back(($urandom_range(1) == 0) ? hit_word($urandom_range(63)) : reserved_word());
      last_queue.push_back($urandom_range(3) == 0);
    end
  endtask

  task automatic drive_words(input int idle_percent);
    while (word_queue.size() > 0) begin
      if ($urandom_range(99) < idle_percent) begin
        hit_valid <= 1'b0;
        hit_data <= 'x;
        hit_last <= 1'bx;
        @(posedge clk);
      end else begin
        hit_valid <= 1'b1;
        hit_data <= word_queue.pop_front();
        hit_last <= last_queue.pop_front();
        do begin
          @(posedge clk);
        end while (!hit_ready);
      end
    end
    hit_valid <= 1'b0;
    hit_data <= 'x;
    hit_last <= 1'bx;
  endtask

  task automatic default_table();
    for (int s = 0; s < 10; s++) begin
      sl_first[6*s +: 6] = (s < 9) ? 6'(6 * s) : 6'd54;
      sl_last[6*s +: 6] = (s < 9) ? 6'(6 * s + 5) : 6'd57;
    end
  endtask

  // Random first and last layers, which may overlap or leave gaps.
  task automatic random_table();
    for (int s = 0; s < 10; s++) begin
      int first;
      first = $urandom_range(60);
      sl_first[6*s +: 6] = 6'(first);
      sl_last[6*s +: 6] = 6'(first + $urandom_range(8) - 2);
    end
  endtask

  task automatic wait_idle();
    while (busy || frame_ready) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
  endtask

  // SCENARIOS
  initial begin
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = 0;
    end
    rst_n = 1'b0;
    run = 1'b0;
    hit_valid = 1'b0;
    hit_last = 1'b0;
    hit_data = '0;
    default_table();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    check(!hit_ready, "hit_ready low while RUN is low");
    run <= 1'b1;

    add_junk(5);
    add_frame(0, 0);
    add_frame(12, 5);
    drive_words(0);
    wait_idle();

    add_frame(400, 10);
    add_junk(3);
    add_frame(300, 0);
    drive_words(20);
    wait_idle();

    // More than 512 mapped hits
    add_frame(700, 5);
    drive_words(0);
    wait_idle();

    // Hit IDs wrap at 1024, and the layer drops saturate at 1023
    add_frame(1300, 85);
    drive_words(0);
    wait_idle();

    // The overflow drops saturate at 1023
    add_frame(1800, 0);
    drive_words(0);
    wait_idle();

    for (int trial = 0; trial < 6; trial++) begin
      random_table();
      add_junk($urandom_range(4));
      add_frame($urandom_range(600), $urandom_range(30));
      drive_words($urandom_range(50));
      wait_idle();
    end
    default_table();

    // RUN low between frames holds the stream, RUN low inside a frame does not
    fork
      begin
        add_frame(50, 0);
        add_frame(60, 0);
        drive_words(10);
      end
      begin
        repeat (20) @(posedge clk);
        run <= 1'b0;
        repeat (200) @(posedge clk);
        check(model_state == MODEL_CLOSED || model_state == MODEL_IDLE, "RUN low lets the open frame finish");
        run <= 1'b1;
      end
    join
    wait_idle();

    // A core reset inside a frame drops it, and ingest waits for a header
    fork
      begin
        add_frame(100, 0);
        add_frame(20, 0);
        drive_words(0);
      end
      begin
        while (!(model_state == MODEL_OPEN && model_kept > 20)) begin
          @(posedge clk);
        end
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    wait_idle();
    add_frame(30, 0);
    drive_words(0);
    wait_idle();

    check(frames_checked == frames_closed && frames_checked >= 17,
          $sformatf("%0d frames checked, %0d closed", frames_checked, frames_closed));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("ingest unit test failed");
    end
    $finish;
  end

endmodule
