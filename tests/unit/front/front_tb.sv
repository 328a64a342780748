`timescale 1ps / 1ps

module front_tb;

  localparam int FE_HALF = 833;
  localparam int CORE_HALF = 588;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int POOL_TAG = 'h1000;
  localparam int POOL_MAX = 64;
  localparam int STREAM_MAX = 4096;
  localparam int WORDS = 272;

  // clocks with a random phase
  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;
  int fe_phase;
  int core_phase;

  initial begin
    fe_phase = $urandom_range(0, 2 * FE_HALF - 1);
    #(fe_phase);
    forever begin
      #(FE_HALF) clk_fe = ~clk_fe;
    end
  end

  initial begin
    core_phase = $urandom_range(0, 2 * CORE_HALF - 1);
    #(core_phase);
    forever begin
      #(CORE_HALF) clk_core = ~clk_core;
    end
  end

  // ports
  logic         rst_fe_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_last = 1'b0;

  logic         rst_fe;
  logic         rst_core;
  logic         fifo_write;
  logic [128:0] fifo_wdata;
  logic         fifo_full;
  logic         fifo_clear;
  logic         flush_req;
  logic         flush_ack;
  logic         fifo_hold;
  logic         fifo_read_clear;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [128:0] fifo_data;

  logic         slot_free = 1'b0;
  logic [1:0]   slot_free_id = 2'd0;
  logic         slot_claim;
  logic         load_done;
  logic [15:0]  load_tag;
  logic [7:0]   load_thr;
  logic [2:0]   load_cap;
  logic [4:0]   load_exp;
  logic         load_malformed;
  logic         ld_req;
  logic [2:0]   ld_bank;
  logic [6:0]   ld_addr;
  logic [63:0]  ld_wdata;
  logic         ld_gnt;
  logic         grant_enable = 1'b0;

  reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_n     (rst_fe_n),
    .test_mode (1'b0),
    .rst       (rst_fe)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  ingress u_ingress (
    .clk        (clk_fe),
    .rst        (rst_fe),
    .core_rst   (rst_core),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .fifo_write (fifo_write),
    .fifo_wdata (fifo_wdata),
    .fifo_full  (fifo_full),
    .fifo_clear (fifo_clear),
    .flush_req  (flush_req),
    .flush_ack  (flush_ack)
  );

  async_fifo u_fifo (
    .scan_en  (1'b0),
    .wr_clk   (clk_fe),
    .wr_valid (fifo_write),
    .wr_data  (fifo_wdata),
    .wr_clear (fifo_clear),
    .wr_full  (fifo_full),
    .rd_clk   (clk_core),
    .rd_hold  (fifo_hold),
    .rd_clear (fifo_read_clear),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_data)
  );

  loader u_loader (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (1'b0),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .fifo_hold      (fifo_hold),
    .fifo_clear     (fifo_read_clear),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_data      (fifo_data),
    .slot_free      (slot_free),
    .slot_free_id   (slot_free_id),
    .slot_claim     (slot_claim),
    .load_done      (load_done),
    .load_tag       (load_tag),
    .load_thr       (load_thr),
    .load_cap       (load_cap),
    .load_exp       (load_exp),
    .load_malformed (load_malformed),
    .ld_req         (ld_req),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_wdata       (ld_wdata),
    .ld_gnt         (ld_gnt)
  );

  assign ld_gnt = ld_req && grant_enable;

  // vectors
  logic [128:0] stream_beats [STREAM_MAX];
  logic [39:0]  stream_events [STREAM_MAX];
  logic [63:0]  stream_words [STREAM_MAX * WORDS];
  logic [128:0] pool_beats [POOL_MAX * 11];
  logic [39:0]  pool_events [POOL_MAX];
  logic [63:0]  pool_words [POOL_MAX * WORDS];
  int stream_beat_count;
  int stream_event_count;

  // bookkeeping
  int errors = 0;
  string scenario = "power-up";

  typedef enum int {NOT_SENT, MUST, MAY, MUST_NOT, REPORTED} fate_t;
  fate_t pool_fate [POOL_MAX];
  logic [7:0] pool_thr [POOL_MAX];
  logic [2:0] pool_cap [POOL_MAX];
  bit pool_config_known [POOL_MAX];
  int next_pool = 0;
  int last_reported = -1;
  logic [7:0] config_thr = 8'h20;
  logic [2:0] config_cap = 3'd6;

  bit stream_mode = 1'b0;
  int stream_index = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t [%s] ERROR %s", $time, scenario, message);
    end
  endtask

  // front end: holds valid until accepted, drops its queue when reset
  logic [128:0] tx_queue [$];
  int valid_percent = 70;
  int accepted = 0;

  initial begin
    forever begin
      @(posedge clk_fe);
      if (in_valid && in_ready) begin
        void'(tx_queue.pop_front());
        accepted++;
      end
      #100;
      if (!rst_fe_n) begin
        tx_queue.delete();
        in_valid = 1'b0;
      end else if (tx_queue.size() == 0) begin
        in_valid = 1'b0;
      end else if (in_valid || $urandom_range(0, 99) < valid_percent) begin
        in_valid = 1'b1;
        in_data = tx_queue[0][127:0];
        in_last = tx_queue[0][128];
      end
    end
  end

  task automatic push_pool(input int index, input int first_beats = 11);
    for (int b = 0; b < first_beats; b++) begin
      tx_queue.push_back(pool_beats[index * 11 + b]);
    end
    pool_thr[index] = config_thr;
    pool_cap[index] = config_cap;
    pool_config_known[index] = 1'b1;
    if (first_beats == 11) begin
      pool_fate[index] = MUST;
    end
  endtask

  task automatic push_rest(input int index, input int from_beat);
    for (int b = from_beat; b < 11; b++) begin
      tx_queue.push_back(pool_beats[index * 11 + b]);
    end
  endtask

  task automatic push_config(input logic [7:0] thr, input logic [2:0] cap);
    tx_queue.push_back({1'b1, 109'd0, cap, thr, 8'h02});
    if (cap != 3'd0 && cap != 3'd7) begin
      config_thr = thr;
      config_cap = cap;
    end
  endtask

  task automatic push_junk(input int count);
    for (int i = 0; i < count; i++) begin
      tx_queue.push_back({1'b1, 120'(i), 8'h55});
    end
  endtask

  // every record in flight when a reset hits may or may not be reported
  task automatic void_in_flight(input bit core);
    for (int i = 0; i < POOL_MAX; i++) begin
      if (pool_fate[i] == MUST) begin
        pool_fate[i] = MAY;
        if (core) begin
          pool_config_known[i] = 1'b0;
        end
      end
    end
  endtask

  task automatic clear_pool();
    next_pool = 0;
    last_reported = -1;
    for (int i = 0; i < POOL_MAX; i++) begin
      pool_fate[i] = NOT_SENT;
    end
  endtask

  // slot manager
  int slot_busy = 0;
  int slot_percent = 50;
  logic [1:0] claimed_slot;
  int write_count = 0;
  int grant_percent = 60;
  logic [63:0] store [8][128];

  initial begin
    forever begin
      @(posedge clk_core);
      if (slot_claim && core_armed) begin
        claimed_slot = slot_free_id;
        write_count = 0;
        for (int bank = 0; bank < 8; bank++) begin
          for (int word = 0; word < 34; word++) begin
            store[bank][34 * slot_free_id + word] = 64'hdead_beef_dead_beef;
          end
        end
        slot_busy = $urandom_range(0, 40);
      end
      #100;
      grant_enable = $urandom_range(0, 99) < grant_percent;
      if (slot_claim) begin
        slot_free = 1'b0;
        slot_free_id = 2'((slot_free_id + 1) % 3);
      end else if (slot_busy > 0) begin
        slot_busy--;
      end else begin
        slot_free = $urandom_range(0, 99) < slot_percent;
      end
    end
  end

  // store writes
  always @(posedge clk_core) begin
    if (ld_req && ld_gnt && core_armed) begin
      if (ld_addr < 7'(34 * claimed_slot) || ld_addr >= 7'(34 * claimed_slot + 34)) begin
        fail($sformatf("write outside slot %0d at bank %0d address %0d", claimed_slot, ld_bank, ld_addr));
      end
      store[ld_bank][ld_addr] = ld_wdata;
      write_count++;
    end
    if (core_armed && rst_core && (ld_req || slot_claim || load_done)) begin
      fail("loader port active during core reset");
    end
  end

  // reports of the loader
  task automatic check_words(input int base, input bit from_stream);
    int mismatches;
    logic [63:0] expected;
    logic [63:0] actual;
    mismatches = 0;
    for (int column = 0; column < 16; column++) begin
      for (int word = 0; word < 17; word++) begin
        expected = from_stream ? stream_words[base + 17 * column + word] : pool_words[base + 17 * column + word];
        actual = store[column % 8][34 * claimed_slot + 17 * (column / 8) + word];
        if (actual !== expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("column %0d word %0d is %h, expected %h", column, word, actual, expected));
          end
        end
      end
    end
    if (write_count != WORDS) begin
      fail($sformatf("%0d writes for one record", write_count));
    end
  endtask

  function automatic logic [7:0] widen(input logic [4:0] value);
    return {{3{value[4]}}, value};
  endfunction

  int reports = 0;

  always @(posedge clk_core) begin
    if (load_done && core_armed) begin
      reports++;
      if (stream_mode) begin
        logic [39:0] event_line;
        if (stream_index >= stream_event_count) begin
          fail($sformatf("unexpected report, tag %h", load_tag));
        end else begin
          event_line = stream_events[stream_index];
          if (load_tag !== event_line[35:20] || load_malformed !== event_line[36]) begin
            fail($sformatf("event %0d: tag %h malformed %0d, expected tag %h malformed %0d", stream_index, load_tag, load_malformed, event_line[35:20], event_line[36]));
          end else if (load_malformed) begin
            if (write_count != 0 || load_exp !== 5'd0) begin
              fail($sformatf("malformed tag %h wrote %0d words, exponent %0d", load_tag, write_count, load_exp));
            end
          end else begin
            if (load_thr !== event_line[19:12] || load_cap !== event_line[10:8] || widen(load_exp) !== event_line[7:0]) begin
              fail($sformatf("tag %h: threshold %h cap %0d exponent %h, expected %h %0d %h", load_tag, load_thr, load_cap, widen(load_exp), event_line[19:12], event_line[10:8], event_line[7:0]));
            end
            check_words(stream_index * WORDS, 1'b1);
          end
        end
        stream_index++;
      end else begin
        int index;
        index = int'(load_tag) - POOL_TAG;
        if (index < 0 || index >= POOL_MAX || load_malformed) begin
          fail($sformatf("unknown report, tag %h malformed %0d", load_tag, load_malformed));
        end else begin
          if (pool_fate[index] == NOT_SENT || pool_fate[index] == MUST_NOT || pool_fate[index] == REPORTED) begin
            fail($sformatf("record %0d reported in state %s", index, pool_fate[index].name()));
          end
          if (index <= last_reported) begin
            fail($sformatf("record %0d reported after record %0d", index, last_reported));
          end
          if (pool_config_known[index] && (load_thr !== pool_thr[index] || load_cap !== pool_cap[index])) begin
            fail($sformatf("record %0d: threshold %h cap %0d, expected %h %0d", index, load_thr, load_cap, pool_thr[index], pool_cap[index]));
          end
          if (widen(load_exp) !== pool_events[index][7:0]) begin
            fail($sformatf("record %0d: exponent %h, expected %h", index, widen(load_exp), pool_events[index][7:0]));
          end
          check_words(index * WORDS, 1'b0);
          pool_fate[index] = REPORTED;
          last_reported = index;
        end
      end
    end
  end

  // monitors start once both resets have reached their domains, because the two ordinary
  // flops of each reset synchronizer carry random values for the first two edges
  bit fe_armed = 1'b0;
  bit core_armed = 1'b0;
  int fe_reset_run = 0;
  int core_reset_run = 0;

  always @(posedge clk_fe) begin
    fe_reset_run = rst_fe ? fe_reset_run + 1 : 0;
    if (fe_reset_run >= 3) begin
      fe_armed = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    core_reset_run = rst_core ? core_reset_run + 1 : 0;
    if (core_reset_run >= 3) begin
      core_armed = 1'b1;
    end
  end

  // reset-derived signals move only on their own clock edge
  time last_fe_edge = 0;
  time last_core_edge = 0;

  always @(posedge clk_fe) begin
    last_fe_edge = $time;
  end

  always @(posedge clk_core) begin
    last_core_edge = $time;
  end

  always @(rst_fe) begin
    if ($time != last_fe_edge && $time > 0) begin
      fail("front-end reset changed between clock edges");
    end
  end

  always @(rst_core) begin
    if ($time != last_core_edge && $time > 0) begin
      fail("core reset changed between clock edges");
    end
  end

  always @(u_loader.gate_enable) begin
    if ($time != last_core_edge && $time > 0) begin
      fail("loader gate enable changed between clock edges");
    end
  end

  // no transfer into logic in reset, and in_ready falls within three edges of the core reset, four
  // with the random synchronizers, whose core reset can arrive an edge late
  int core_reset_edges = 0;
  int ready_fall_edges = $test$plusargs("random_sync") ? 4 : 3;

  always @(posedge clk_fe) begin
    if (fe_armed && in_valid && in_ready && (rst_fe || u_ingress.core_rst_sync)) begin
      fail("beat accepted during reset");
    end
    if (fe_armed && core_reset_edges >= ready_fall_edges && in_ready) begin
      fail($sformatf("in_ready still high %0d edges after the core reset", ready_fall_edges));
    end
    core_reset_edges = rst_core ? core_reset_edges + 1 : 0;
  end

  // the write pointer seen by the core only steps forward outside a flush
  logic [3:0] previous_write_gray = 4'd0;
  logic [3:0] previous_read_gray = 4'd0;

  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  always @(posedge clk_core) begin
    if (core_armed && !fifo_hold && u_fifo.write_gray_sync != previous_write_gray && u_fifo.write_gray_sync != gray_step(previous_write_gray)) begin
      fail($sformatf("core saw the write pointer jump from %b to %b outside a flush", previous_write_gray, u_fifo.write_gray_sync));
    end
    previous_write_gray = u_fifo.write_gray_sync;
  end

  always @(posedge clk_fe) begin
    // the faster core can move its pointer twice in one front-end cycle
    if (fe_armed && u_ingress.open && u_fifo.read_gray_sync != previous_read_gray && u_fifo.read_gray_sync != gray_step(previous_read_gray)
        && u_fifo.read_gray_sync != gray_step(gray_step(previous_read_gray))) begin
      fail($sformatf("front end saw the read pointer jump from %b to %b while open", previous_read_gray, u_fifo.read_gray_sync));
    end
    previous_read_gray = u_fifo.read_gray_sync;
  end

  // FIFO contents, sampled just before each edge: the loader may take only a beat written since the
  // last write-side clear and not yet taken, in order
  logic [128:0] fifo_model [$];
  bit fifo_model_on = 1'b0;
  int fifo_reads = 0;

  always @(posedge clk_fe) begin
    #(2 * FE_HALF - 50);
    if (fe_armed && core_armed) begin
      if (fifo_clear) begin
        fifo_model.delete();
        fifo_model_on = 1'b1;
      end else if (fifo_write && fifo_model_on) begin
        fifo_model.push_back(fifo_wdata);
      end
    end
  end

  always @(posedge clk_core) begin
    #(2 * CORE_HALF - 50);
    if (fifo_model_on && fifo_valid && fifo_ready) begin
      fifo_reads++;
      if (fifo_model.size() == 0) begin
        fail($sformatf("loader took stale FIFO entry %h, nothing written since the last clear", fifo_data));
      end else begin
        if (fifo_data !== fifo_model[0]) begin
          fail($sformatf("loader took FIFO entry %h, expected %h", fifo_data, fifo_model[0]));
        end
        void'(fifo_model.pop_front());
      end
    end
  end

  // helpers
  task automatic wait_fe(input int cycles);
    repeat (cycles) @(posedge clk_fe);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic random_delay(input int maximum);
    #($urandom_range(0, maximum));
  endtask

  // both directions drained and the loader idle
  task automatic wait_quiet(input int limit = 200000, input bit waiting = 1'b0);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 64; i++) begin
      @(posedge clk_core);
      if (tx_queue.size() == 0 && !in_valid && !fifo_valid && !u_loader.beat_valid && (u_loader.state == 3'd0 || (waiting && u_loader.state == 3'd1)) && !rst_core && !fifo_hold) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 64) begin
      fail("no quiet state reached");
    end
  endtask

  task automatic check_fates();
    for (int i = 0; i < POOL_MAX; i++) begin
      if (pool_fate[i] == MUST) begin
        fail($sformatf("record %0d was never reported", i));
        pool_fate[i] = MAY;
      end
    end
  endtask

  task automatic pulse_reset(input bit front, input bit core, input int cycles);
    if (front) begin
      rst_fe_n = 1'b0;
      tx_queue.delete();
    end
    if (core) begin
      rst_core_n = 1'b0;
      config_thr = 8'h20;
      config_cap = 3'd6;
    end
    #(cycles * 2 * FE_HALF);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // in_ready must rise within the given edges after the release, with a beat already offered
  task automatic check_first_access(input int limit);
    int edges;
    int saved_percent;
    saved_percent = valid_percent;
    valid_percent = 100;
    edges = 0;
    while (edges < 40) begin
      @(posedge clk_fe);
      edges++;
      if (in_ready) begin
        break;
      end
    end
    if ($test$plusargs("show_access")) begin
      $display("%t [%s] in_ready rose %0d edges after the release", $time, scenario, edges);
    end
    if (edges > limit) begin
      fail($sformatf("in_ready rose %0d edges after the release, limit %0d", edges, limit));
    end
    valid_percent = saved_percent;
  endtask

  int pool_pointer;
  int reset_cycles = MIN_RESET_CYCLES;

  task automatic hold_reset(input bit front, input bit core, input int delay);
    #(delay);
    if (front) begin
      rst_fe_n = 1'b0;
      tx_queue.delete();
    end
    if (core) begin
      rst_core_n = 1'b0;
      config_thr = 8'h20;
      config_cap = 3'd6;
    end
    #(reset_cycles * 2 * FE_HALF);
    if (front) rst_fe_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  // two resets, the second starting offset ps after the first ends (earlier when negative), with
  // records sent from the end of the first
  task automatic reset_pair(input int first, input int second, input int offset);
    int length;
    length = reset_cycles * 2 * FE_HALF;
    void_in_flight(first != 0);
    fork
      hold_reset(first != 1, first != 0, 0);
      hold_reset(second != 1, second != 0, length + offset);
      begin
        #(length + 1);
        void_in_flight(second != 0);
        for (int i = 0; i < 2; i++) begin
          push_pool(next_pool % POOL_MAX);
          pool_fate[next_pool % POOL_MAX] = MAY;
          pool_config_known[next_pool % POOL_MAX] = 1'b0;
          next_pool++;
        end
      end
    join
    for (int i = 0; i < 2; i++) begin
      push_pool(next_pool % POOL_MAX);
      next_pool++;
    end
    check_first_access(first == 0 && second == 0 ? 7 : 9);
    wait_quiet();
    check_fates();
    if (next_pool >= POOL_MAX - 6) begin
      clear_pool();
    end
  endtask

  // one reset whose edge comes offset ps after a write to the FIFO
  task automatic reset_after_write(input int kind, input int offset);
    for (int i = 0; i < 2; i++) begin
      push_pool(next_pool % POOL_MAX);
      next_pool++;
    end
    wait_fe($urandom_range(0, 12));
    do begin
      @(posedge clk_fe);
    end while (!fifo_write);
    #(offset);
    void_in_flight(kind != 0);
    hold_reset(kind != 1, kind != 0, 0);
    for (int i = 0; i < 2; i++) begin
      push_pool(next_pool % POOL_MAX);
      next_pool++;
    end
    check_first_access(kind == 0 ? 7 : 9);
    wait_quiet();
    check_fates();
    if (next_pool >= POOL_MAX - 6) begin
      clear_pool();
    end
  endtask

  initial begin
    int sizes_file;
    int pool_beat_count;
    int pool_count;
    int cases;
    int length;
    int offset;
    bit gate_closed;

    for (int i = 0; i < POOL_MAX; i++) begin
      pool_fate[i] = NOT_SENT;
    end

    sizes_file = $fopen("sizes.txt", "r");
    if (sizes_file == 0) begin
      $display("FAIL: no vectors");
      $finish;
    end
    void'($fscanf(sizes_file, "%d %d %d %d", stream_beat_count, stream_event_count, pool_beat_count, pool_count));
    $fclose(sizes_file);
    $readmemh("stream_beats.hex", stream_beats);
    $readmemh("stream_events.hex", stream_events);
    $readmemh("stream_words.hex", stream_words);
    $readmemh("pool_beats.hex", pool_beats);
    $readmemh("pool_events.hex", pool_events);
    $readmemh("pool_words.hex", pool_words);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 8;
    end

    // power-up from a random state, both resets at the minimum length
    scenario = "power-up";
    #(reset_cycles * 2 * FE_HALF);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    wait_quiet();

    // stream of every packet kind against the model
    scenario = "stream";
    stream_mode = 1'b1;
    for (int i = 0; i < stream_beat_count; i++) begin
      tx_queue.push_back(stream_beats[i]);
    end
    wait_quiet(400000);
    if (stream_index != stream_event_count) begin
      fail($sformatf("%0d of %0d events reported", stream_index, stream_event_count));
    end
    stream_mode = 1'b0;
    $display("%t stream: %0d beats, %0d events", $time, stream_beat_count, stream_event_count);

    // loader waiting for a beat in mid-record, front-end reset at every pointer value
    scenario = "front reset, loader waiting";
    push_config(8'h31, 3'd3);
    for (int pointer = 0; pointer < 8; pointer++) begin
      pool_pointer = next_pool;
      next_pool++;
      push_junk(pointer);
      push_pool(pool_pointer, 5);
      pool_fate[pool_pointer] = MUST_NOT;
      wait_quiet(200000, 1'b1);
      gate_closed = !u_loader.gate_enable && u_loader.state == 3'd1;
      if (!gate_closed) begin
        fail("loader not waiting behind a closed gate");
      end
      random_delay(2 * FE_HALF);
      pulse_reset(1'b1, 1'b0, reset_cycles);
      push_pool(next_pool);
      next_pool++;
      check_first_access(7);
      wait_quiet();
    end
    check_fates();
    $display("%t front reset with the loader waiting: done", $time);

    // front-end reset while records sit in the FIFO behind a stalled loader
    scenario = "front reset, FIFO full";
    clear_pool();
    for (int round = 0; round < cases; round++) begin
      slot_percent = 0;
      push_pool(next_pool);
      next_pool++;
      pool_pointer = next_pool;
      push_pool(pool_pointer);
      next_pool++;
      pool_fate[pool_pointer] = MUST_NOT;
      while (u_loader.state != 3'd4) begin
        @(posedge clk_core);
      end
      wait_fe($urandom_range(0, 20));
      random_delay(2 * FE_HALF);
      pulse_reset(1'b1, 1'b0, reset_cycles);
      push_pool(next_pool);
      next_pool++;
      check_first_access(7);
      wait_fe($urandom_range(0, 30));
      slot_percent = 50;
      wait_quiet();
      check_fates();
      if (next_pool > POOL_MAX - 8) begin
        clear_pool();
      end
    end
    $display("%t front reset with a full FIFO: done", $time);

    // core reset at every beat of a record, the front end carries on with its packet
    scenario = "core reset";
    clear_pool();
    for (int beat = 0; beat <= 11; beat++) begin
      for (int late = 0; late < 2; late++) begin
        push_config(8'h44, 3'd2);
        pool_pointer = next_pool;
        next_pool++;
        if (beat > 0) begin
          push_pool(pool_pointer, beat);
        end
        wait_quiet(200000, 1'b1);
        if (beat > 0 && beat < 11) begin
          pool_fate[pool_pointer] = MUST_NOT;
        end
        random_delay(2 * CORE_HALF);
        config_thr = 8'h20;
        config_cap = 3'd6;
        fork
          pulse_reset(1'b0, 1'b1, reset_cycles);
          begin
            wait_fe(late ? 8 : $urandom_range(0, 3));
            if (beat == 0) begin
              push_pool(pool_pointer);
              pool_fate[pool_pointer] = late ? MUST : MAY;
            end else if (beat < 11) begin
              push_rest(pool_pointer, beat);
            end
            push_pool(next_pool);
            pool_fate[next_pool] = late ? MUST : MAY;
            next_pool++;
          end
        join
        check_first_access(9);
        wait_quiet();
        check_fates();
      end
    end

    // a configuration packet that arrives around a core reset never takes effect
    for (int round = 0; round < cases; round++) begin
      if (next_pool > POOL_MAX - 2) begin
        clear_pool();
      end
      tx_queue.push_back({1'b1, 109'd0, 3'd1, 8'h77, 8'h02});
      wait_fe($urandom_range(0, 3));
      random_delay(2 * FE_HALF);
      pulse_reset(1'b0, 1'b1, reset_cycles);
      // a packet not yet accepted when in_ready fell is a new packet after the reset
      if (tx_queue.size() != 0) begin
        config_thr = 8'h77;
        config_cap = 3'd1;
      end
      push_pool(next_pool);
      next_pool++;
      wait_quiet();
      check_fates();
    end
    $display("%t core reset: done", $time);

    // resets in each cycle of streaming traffic, alone and together
    scenario = "reset sweep";
    clear_pool();
    for (int round = 0; round < 3 * cases; round++) begin
      for (int i = 0; i < 4; i++) begin
        push_pool(next_pool % POOL_MAX);
        next_pool++;
      end
      offset = $urandom_range(0, 60);
      wait_fe(offset);
      random_delay(2 * FE_HALF);
      void_in_flight(round % 3 != 0);
      length = reset_cycles;
      case (round % 3)
        0: pulse_reset(1'b1, 1'b0, length);
        1: pulse_reset(1'b0, 1'b1, length);
        default: pulse_reset(1'b1, 1'b1, length);
      endcase
      for (int i = 0; i < 2; i++) begin
        push_pool(next_pool % POOL_MAX);
        next_pool++;
      end
      check_first_access(round % 3 == 0 ? 7 : 9);
      wait_quiet();
      check_fates();
      if (next_pool >= POOL_MAX - 6) begin
        clear_pool();
      end
    end
    $display("%t reset sweep: done", $time);

    // A second reset at a random point of each clk_core cycle from 8 clk_fe cycles before the end of
    // the first to 14 after it puts its edge in every cycle of the first one's flush handshake,
    // including the tail in which the acknowledgement is still up. Kinds are 0 front end, 1 core, 2 both.
    scenario = "repeated resets";
    clear_pool();
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        int earliest;
        earliest = (first == second || first == 2 || second == 2) ? 1 : -8 * 2 * FE_HALF;
        for (int offset = earliest; offset <= 14 * 2 * FE_HALF; offset += 2 * CORE_HALF) begin
          reset_pair(first, second, offset + $urandom_range(0, 2 * CORE_HALF - 1));
        end
      end
    end
    $display("%t repeated resets: done", $time);

    // each reset at each clk_core half period of the four clk_fe cycles after a FIFO write, which
    // covers the write pointer's crossing and the read pointer's return
    scenario = "pointer crossing";
    clear_pool();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8 * FE_HALF; offset += CORE_HALF) begin
        reset_after_write(kind, offset + $urandom_range(0, CORE_HALF - 1));
      end
    end
    $display("%t pointer crossing: done", $time);
    if (fifo_reads == 0) begin
      fail("FIFO model saw no read");
    end

    if (errors == 0 && reports > 0) begin
      $display("front_tb: %0d reports checked", reports);
      $display("PASS");
    end else begin
      $display("front_tb: %0d errors, %0d reports", errors, reports);
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(2000 * 1000 * 1000);
    $display("front_tb: timeout");
    $display("FAIL");
    $finish;
  end

endmodule
