`timescale 1ns / 1ps

module swale_doa_tb;

  localparam real FE_PERIOD = 1.666;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real HOLD = 0.05;
  localparam int MIN_RESET_FE = 16;
  localparam int READY_EDGES = 6;
  localparam int RESET_EDGES = 2;
  localparam int TEST_RELEASE_EDGES = 2;
  localparam int FUNC_RELEASE_EDGES = 4;
  localparam real EDGE_GUARD = 0.02;
  localparam int REOPEN_EDGES = 10;
  // rst_fe_n also drops packets still in the FIFO, so a cut waits this long for the loader to take
  // the previous packet, which can need more than 600 cycles while a detection rotates
  localparam int LOAD_WAIT = 3000;
  localparam int QUIET_CYCLES = 3000;
  localparam int STALL_LIMIT = 80000;
  localparam int BEAT_TIMEOUT = 200000;
  localparam int DETECTION_LIMIT = 64000;
  localparam int ERROR_LIMIT = 40;

  localparam int BEAT_CAPACITY = 4096;
  localparam int PACKET_CAPACITY = 1024;
  localparam int REPORT_CAPACITY = 1024;
  localparam int SEGMENT_CAPACITY = 32;
  localparam int DIRECTION_CAPACITY = 64;

  // segment numbers, in the order that tests/cases/generate.py writes them
  localparam int SEG_WORKLOAD = 0;
  localparam int SEG_STREAM = 1;
  localparam int SEG_CASES = 2;
  localparam int SEG_CONFIGURATION = 3;
  localparam int SEG_MALFORMED = 4;
  localparam int SEG_BACKPRESSURE = 5;
  localparam int SEG_CORE_TRAFFIC = 6;
  localparam int SEG_AFTER_CUT = 7;
  localparam int SEG_DETECTOR = 8;
  localparam int SEG_TRAP = 9;
  localparam int SEG_SHORT = 10;
  localparam int SEG_FE_STREAM = 11;
  localparam int SEG_FIRST = 12;
  localparam int SEG_FIRST_NEXT = 13;
  localparam int SEG_ANGLES = 14;
  localparam int SEG_DIRECTIONS = 15;
  localparam int SEGMENTS = 16;

  // packets of the trap segment, whose later beats parse as record headers or a configuration
  // if the rest of a cut packet is forwarded
  localparam int TRAP_RECORD = 0;
  localparam int TRAP_LONG_CONFIG = 1;
  localparam int TRAP_CONFIG = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;

  localparam logic [2:0] STATUS_VALID = 3'd0;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_ready = 1'b0;
  logic test_mode = 1'b0;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_last;
  logic [7:0] scan_out;

  swale_doa dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .rst_core_n (rst_core_n),
    .rst_fe_n   (rst_fe_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // vectors
  logic [128:0] beat_memory [BEAT_CAPACITY];
  logic [47:0] packet_memory [PACKET_CAPACITY];
  logic [96:0] report_memory [REPORT_CAPACITY];
  logic [111:0] segment_memory [SEGMENT_CAPACITY];

  // one line per record of the directions segment, {u3, u2, u1, u0, bound, count, tag}, with the true
  // directions in Q1.15 and the bound in Q1.15 steps
  logic [103:0] direction_memory [DIRECTION_CAPACITY];

  function automatic int packet_first(int segment);
    return int'(segment_memory[segment][31:16]);
  endfunction

  function automatic int packet_count(int segment);
    return int'(segment_memory[segment][47:32]);
  endfunction

  function automatic int prefix_count(int segment);
    return int'(segment_memory[segment][63:48]);
  endfunction

  function automatic int report_first(int segment);
    return int'(segment_memory[segment][79:64]);
  endfunction

  function automatic int report_count(int segment);
    return int'(segment_memory[segment][95:80]);
  endfunction

  function automatic int detection_count(int segment);
    return int'(segment_memory[segment][111:96]);
  endfunction

  function automatic int beat_first(int packet);
    return int'(packet_memory[packet][31:0]);
  endfunction

  function automatic int beat_count(int packet);
    return int'(packet_memory[packet][47:32]);
  endfunction

  // run state
  string test = "workload";
  int unsigned seed = 1;
  real core_period = 1.176;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  bit checking = 1'b0;
  int ready_mode = READY_HIGH;
  int core_cycle = 0;
  int fe_cycle = 0;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic string describe(logic last, logic [63:0] data);
    return $sformatf("tag %04h index %0d order %0d sweeps %0d status %0d u %0d mantissa %0d exponent %0d last %0d",
                     data[15:0], data[17:16], data[20:18], data[23:21], data[26:24],
                     $signed(data[42:27]), data[58:43], $signed(data[63:59]), last);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: core cycle %0d: %s", test, core_cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test, errors);
      $finish;
    end
  endtask

  // clocks
  // Outputs are sampled SAMPLE_LEAD before each rising edge and inputs change HOLD after it, so
  // the checks do not depend on the order in which the simulator wakes processes at an edge.
  event fe_sample;
  event core_sample;
  realtime fe_edge_time = 0.0;
  realtime core_edge_time = 0.0;

  task automatic start_clocks();
    real core_phase;
    real fe_phase;
    core_phase = core_period * real'(random_below(1000)) / 1000.0;
    fe_phase = FE_PERIOD * real'(random_below(1000)) / 1000.0;
    fork
      begin
        #(core_phase);
        forever begin
          clk_core = 1'b1;
          core_edge_time = $realtime;
          #(core_period / 2.0);
          clk_core = 1'b0;
          #(core_period / 2.0 - SAMPLE_LEAD);
          -> core_sample;
          #(SAMPLE_LEAD);
        end
      end
      begin
        #(fe_phase);
        forever begin
          clk_fe = 1'b1;
          fe_edge_time = $realtime;
          #(FE_PERIOD / 2.0);
          clk_fe = 1'b0;
          #(FE_PERIOD / 2.0 - SAMPLE_LEAD);
          -> fe_sample;
          #(SAMPLE_LEAD);
        end
      end
    join_none
  endtask

  task automatic fe_align();
    @(posedge clk_fe);
    #(HOLD);
  endtask

  task automatic fe_safe();
    realtime since = $realtime - fe_edge_time;
    if (since < 0.5 * HOLD || since > FE_PERIOD - 2.0 * SAMPLE_LEAD) begin
      fe_align();
    end
  endtask

  task automatic core_align();
    @(posedge clk_core);
    #(HOLD);
  endtask

  // A reset port edge that falls on a clock edge would hide a combinational path from the reset to
  // an output, so every reset edge is kept EDGE_GUARD away from both clocks.
  function automatic bit near_edge(realtime last, real period);
    realtime since = $realtime - last;
    return since < EDGE_GUARD || since > period - EDGE_GUARD;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(fe_edge_time, FE_PERIOD) || near_edge(core_edge_time, core_period)) begin
      #(EDGE_GUARD);
    end
  endtask

  // reset monitors
  int core_reset_edges = 0;
  int core_reset_fe_edges = 0;
  int fe_reset_edges = 0;
  int fe_release_edges = 0;
  int core_release_edges = 0;

  always @(posedge clk_fe) begin
    fe_cycle <= fe_cycle + 1;
    fe_reset_edges <= rst_fe_n ? 0 : fe_reset_edges + 1;
    fe_release_edges <= rst_fe_n ? fe_release_edges + 1 : 0;
    core_reset_fe_edges <= rst_core_n ? 0 : core_reset_fe_edges + 1;
  end

  // ingress monitor
  int beats_accepted = 0;
  int beats_since_clear = 0;
  int ingress_stall_cycles = 0;
  int reopen_edges = -1;
  int longest_reopen = 0;

  always @(fe_sample) begin
    if (checking) begin
      if (fe_reset_edges >= RESET_EDGES && in_ready) begin
        fail($sformatf("in_ready high %0d clk_fe edges into rst_fe_n", fe_reset_edges + 1));
      end
      if (test_mode && rst_fe_n && fe_release_edges < TEST_RELEASE_EDGES && in_ready) begin
        fail($sformatf("in_ready high %0d clk_fe edges after rst_fe_n rose in test mode", fe_release_edges));
      end
      if (!test_mode && rst_fe_n && fe_release_edges < FUNC_RELEASE_EDGES && in_ready) begin
        fail($sformatf("in_ready high %0d clk_fe edges after rst_fe_n rose", fe_release_edges));
      end
      if (core_reset_fe_edges >= READY_EDGES && in_ready) begin
        fail($sformatf("in_ready high %0d clk_fe edges after rst_core_n", core_reset_fe_edges + 1));
      end
      if (in_valid && !in_ready && rst_fe_n && rst_core_n) begin
        ingress_stall_cycles++;
      end

      // reopening after a reset, counted from the first edge with both resets high
      if (!rst_fe_n || !rst_core_n) begin
        reopen_edges = 0;
      end else if (reopen_edges >= 0) begin
        reopen_edges++;
        if (in_ready) begin
          if (reopen_edges > longest_reopen) longest_reopen = reopen_edges;
          reopen_edges = -1;
        end else if (reopen_edges > REOPEN_EDGES && in_valid) begin
          fail($sformatf("in_ready still low %0d clk_fe edges after the resets ended", reopen_edges));
          reopen_edges = -1;
        end
      end
    end
    if (!rst_fe_n || !rst_core_n) begin
      beats_since_clear = 0;
    end else if (in_valid && in_ready) begin
      beats_since_clear++;
    end
    if (in_valid && in_ready) begin
      beats_accepted++;
    end
  end

  // true directions
  // The distance is taken in 16 bits, which wraps it modulo 2 in u. Endfire is held as 0x8000 and
  // stands for both u = 1 and u = -1.
  bit direction_check = 1'b0;
  int direction_record = 0;
  int directions_checked = 0;

  function automatic int wrapped_distance(logic [15:0] reported, logic [15:0] truth);
    logic signed [15:0] difference;
    difference = reported - truth;
    return difference < 0 ? -int'(difference) : int'(difference);
  endfunction

  task automatic check_direction(logic last, logic [63:0] data);
    logic [103:0] entry;
    int count;
    int bound;
    int nearest = 0;
    int distance = 1 << 16;

    if (direction_record >= detection_count(SEG_DIRECTIONS)) begin
      fail($sformatf("no true directions for report %s", describe(last, data)));
      return;
    end
    entry = direction_memory[direction_record];
    count = int'(entry[23:16]);
    bound = int'(entry[39:24]);
    if (last) begin
      direction_record++;
    end
    if (entry[15:0] != data[15:0]) begin
      fail($sformatf("tag %04h: true directions are for tag %04h", data[15:0], entry[15:0]));
      return;
    end
    // every record of the segment holds targets that the specification requires to be resolved
    if (data[26:24] != STATUS_VALID) begin
      fail($sformatf("tag %04h: status %0d where the %0d targets must give VALID reports", data[15:0], data[26:24],
                     count));
      return;
    end

    for (int target = 0; target < count; target++) begin
      logic [15:0] truth = entry[40 + 16 * target +: 16];
      if (wrapped_distance(data[42:27], truth) < distance) begin
        distance = wrapped_distance(data[42:27], truth);
        nearest = int'($signed(truth));
      end
    end
    directions_checked++;
    if (distance > bound) begin
      string truth_text = nearest == -32768 ? "+-1" : $sformatf("%.5f", real'(nearest) / 32768.0);
      fail($sformatf("tag %04h: reported u %0d (%.5f) is %0d steps from the nearest true u %0d (%s), bound %0d",
                     data[15:0], $signed(data[42:27]), real'($signed(data[42:27])) / 32768.0, distance,
                     nearest, truth_text, bound));
    end
  endtask

  // expected reports
  typedef struct packed {
    logic optional;
    logic [15:0] group;
    logic [31:0] interval;
    logic last;
    logic [63:0] data;
  } expect_t;

  expect_t expected [$];
  int group_serial = 0;
  bit mid_group = 1'b0;
  int last_report_cycle = 0;
  int last_activity_cycle = 0;
  int longest_interval = 0;
  int reports_accepted = 0;
  int detections_done = 0;

  function automatic int outstanding_detections();
    int count = 0;
    foreach (expected[index]) begin
      if (expected[index].last && !expected[index].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  // push report groups first .. first + count - 1 of a segment (count < 0: to the end)
  task automatic push_groups(int segment, int first, int count, bit optional);
    int group = 0;
    for (int index = 0; index < report_count(segment); index++) begin
      logic [96:0] entry;
      expect_t item;
      entry = report_memory[report_first(segment) + index];
      if (group >= first && (count < 0 || group < first + count)) begin
        item.optional = optional;
        item.group = 16'(group_serial + group);
        item.interval = entry[96:65];
        item.last = entry[64];
        item.data = entry[63:0];
        expected.push_back(item);
      end
      if (entry[64]) begin
        group++;
      end
    end
    group_serial += group;
  endtask

  task automatic push_segment(int segment);
    push_groups(segment, 0, -1, 1'b0);
  endtask

  task automatic flush_expected();
    expected.delete();
    mid_group = 1'b0;
  endtask

  task automatic accept_report(logic last, logic [63:0] data);
    expect_t item;
    int interval;

    while (expected.size() > 0 && expected[0].optional && !mid_group
           && {expected[0].last, expected[0].data} != {last, data}) begin
      logic [15:0] group = expected[0].group;
      while (expected.size() > 0 && expected[0].group == group) begin
        void'(expected.pop_front());
      end
    end

    reports_accepted++;
    last_activity_cycle = core_cycle;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected report: %s", describe(last, data)));
      return;
    end

    item = expected.pop_front();
    mid_group = !item.last;
    if (direction_check) begin
      check_direction(last, data);
    end
    if (item.data != data || item.last != last) begin
      string fields = "";
      if (item.data[15:0] != data[15:0]) fields = {fields, " tag"};
      if (item.data[17:16] != data[17:16]) fields = {fields, " index"};
      if (item.data[20:18] != data[20:18]) fields = {fields, " order"};
      if (item.data[23:21] != data[23:21]) fields = {fields, " sweeps"};
      if (item.data[26:24] != data[26:24]) fields = {fields, " status"};
      if (item.data[42:27] != data[42:27]) fields = {fields, " u"};
      if (item.data[58:43] != data[58:43]) fields = {fields, " mantissa"};
      if (item.data[63:59] != data[63:59]) fields = {fields, " exponent"};
      if (item.last != last) fields = {fields, " last"};
      fail($sformatf("report %0d mismatch in%s: got %s, expected %s", reports_accepted, fields,
                     describe(last, data), describe(item.last, item.data)));
    end
    $display("REPORT %0d cycle %0d got %0d %016h expected %0d %016h", reports_accepted, core_cycle,
             last, data, item.last, item.data);

    if (last) begin
      detections_done++;
      interval = core_cycle - last_report_cycle;
      if (item.interval != 0) begin
        if (interval > longest_interval) begin
          longest_interval = interval;
        end
        if (interval != int'(item.interval)) begin
          fail($sformatf("detection %04h: %0d cycles since the previous detection's last report, model %0d",
                         data[15:0], interval, item.interval));
        end
      end
      $display("DETECTION %04h cycle %0d interval %0d model %0d", data[15:0], core_cycle, interval, item.interval);
      last_report_cycle = core_cycle;
    end
  endtask

  // egress monitor
  bit held_valid = 1'b0;
  logic [64:0] held_report = '0;
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    core_release_edges <= rst_core_n ? core_release_edges + 1 : 0;
  end

  always @(core_sample) begin
    if (checking) begin
      if (!out_valid && (out_data != '0 || out_last)) begin
        fail($sformatf("idle output not zero: out_data %016h out_last %0d", out_data, out_last));
      end
      if (held_valid && rst_core_n && !reset_seen && (!out_valid || {out_last, out_data} != held_report)) begin
        fail($sformatf("report withdrawn or changed while out_ready was low: had %s, now valid %0d %s",
                       describe(held_report[64], held_report[63:0]), out_valid, describe(out_last, out_data)));
      end
      if (test_mode && rst_core_n && core_release_edges < TEST_RELEASE_EDGES && out_valid) begin
        fail($sformatf("out_valid high %0d clk_core edges after rst_core_n rose in test mode", core_release_edges));
      end
      if (core_reset_edges >= RESET_EDGES && out_valid) begin
        fail($sformatf("out_valid high %0d clk_core edges into rst_core_n", core_reset_edges + 1));
      end
      if (core_reset_edges == RESET_EDGES) begin
        flush_expected();
      end
      if (out_valid && out_ready) begin
        accept_report(out_last, out_data);
      end
    end
    held_valid = out_valid && !out_ready;
    held_report = {out_last, out_data};
    reset_seen = !rst_core_n;
  end

  // output edges in test mode
  // In test mode the resets are synchronous inputs, so the outputs may change only at an edge of their
  // own clock. A change at a reset port's edge shows a combinational path from that port.
  int fe_falls_open = 0;
  int core_falls_offered = 0;

  always @(in_ready) begin
    if (checking && test_mode && $realtime != fe_edge_time) begin
      fail($sformatf("in_ready changed to %0d off a clk_fe edge in test mode (rst_fe_n %0d, rst_core_n %0d)",
                     in_ready, rst_fe_n, rst_core_n));
    end
  end

  always @(out_valid, out_data, out_last) begin
    if (checking && test_mode && $realtime != core_edge_time) begin
      fail($sformatf("out_valid, out_data or out_last changed off a clk_core edge in test mode (rst_fe_n %0d, rst_core_n %0d)",
                     rst_fe_n, rst_core_n));
    end
  end

  // egress ready
  int burst_left = 0;
  bit burst_level = 1'b0;

  always @(posedge clk_core) begin
    #(HOLD);
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      READY_RANDOM: out_ready = random_below(4) != 0;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? 50 + random_below(400) : 200 + random_below(2000);
        end
        burst_left--;
        out_ready = burst_level;
      end
    endcase
  end

  // ingress driver
  int gap_percent = 0;

  task automatic idle_fe(int cycles);
    in_valid = 1'b0;
    fe_safe();
    repeat (cycles) begin
      in_valid = 1'b0;
      in_data = random_beat();
      in_last = random_below(2) == 1;
      fe_align();
    end
  endtask

  task automatic send_range(int packet, int from, int to, output bit aborted);
    aborted = 1'b0;
    if (!in_valid) begin
      fe_safe();
    end
    for (int index = from; index < to; index++) begin
      logic [128:0] beat;
      bit taken;
      int waited = 0;
      beat = beat_memory[beat_first(packet) + index];
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        idle_fe(1 + random_below(4));
      end
      in_valid = 1'b1;
      in_data = beat[127:0];
      in_last = beat[128];
      do begin
        @(fe_sample);
        taken = in_ready;
        waited++;
        if (!rst_fe_n) begin
          aborted = 1'b1;
          break;
        end
        if (waited > BEAT_TIMEOUT) begin
          fail($sformatf("beat %0d of packet %0d not accepted in %0d clk_fe cycles", index, packet, waited));
          aborted = 1'b1;
          break;
        end
        fe_align();
      end while (!taken);
      if (aborted) begin
        break;
      end
    end
    in_valid = 1'b0;
    in_data = random_beat();
    in_last = random_below(2) == 1;
  endtask

  task automatic send_packet(int packet);
    bit aborted;
    send_range(packet, 0, beat_count(packet), aborted);
    if (aborted) begin
      fail($sformatf("packet %0d cut by rst_fe_n", packet));
    end
  endtask

  task automatic send_segment(int segment);
    for (int index = prefix_count(segment); index < packet_count(segment); index++) begin
      send_packet(packet_first(segment) + index);
    end
  endtask

  task automatic send_packets(int segment, int first, int count);
    for (int index = first; index < first + count; index++) begin
      send_packet(packet_first(segment) + index);
    end
  endtask

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_reports();
    int since = core_cycle;
    forever begin
      bit optional_only = 1'b1;
      @(posedge clk_core);
      if (expected.size() == 0) begin
        break;
      end
      if (last_activity_cycle > since) begin
        since = last_activity_cycle;
      end
      foreach (expected[index]) begin
        if (!expected[index].optional) begin
          optional_only = 1'b0;
        end
      end
      if (optional_only && !mid_group && core_cycle - since > QUIET_CYCLES) begin
        flush_expected();
        break;
      end
      if (core_cycle - since > STALL_LIMIT) begin
        fail($sformatf("no report for %0d clk_core cycles, %0d missing, next expected %s", STALL_LIMIT,
                       expected.size(), describe(expected[0].last, expected[0].data)));
        flush_expected();
        break;
      end
    end
  endtask

  task automatic wait_outstanding(int limit);
    int deadline = core_cycle + STALL_LIMIT;
    while (outstanding_detections() > limit && core_cycle < deadline) begin
      @(posedge clk_core);
    end
    if (outstanding_detections() > limit) begin
      fail($sformatf("%0d detections still outstanding", outstanding_detections()));
    end
  endtask

  task automatic wait_quiet(int cycles);
    int earlier = reports_accepted;
    wait_core(cycles);
    if (reports_accepted != earlier) begin
      fail("report from a discarded packet");
    end
  endtask

  // resets
  task automatic reset_pulse(bit core, bit front_end, int fe_cycles, bit align);
    if (align) begin
      fe_align();
      #(real'(random_below(600)) * 0.001);
    end
    clear_of_edges();
    if (checking && front_end && in_ready) fe_falls_open++;
    if (checking && core && out_valid) core_falls_offered++;
    if (core) rst_core_n = 1'b0;
    if (front_end) rst_fe_n = 1'b0;
    if (front_end) in_valid = 1'b0;
    repeat (fe_cycles) @(posedge clk_fe);
    #(HOLD + real'(random_below(600)) * 0.001);
    clear_of_edges();
    if (core) rst_core_n = 1'b1;
    if (front_end) rst_fe_n = 1'b1;
  endtask

  // first reset: judge no output before it has acted
  task automatic power_up();
    ready_mode = READY_HIGH;
    repeat (MIN_RESET_FE - 2) @(posedge clk_fe);
    checking = 1'b1;
    repeat (2) @(posedge clk_fe);
    #(HOLD + real'(random_below(600)) * 0.001);
    clear_of_edges();
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    idle_fe(8);
  endtask

  task automatic finish_run();
    wait_reports();
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected reports never came", expected.size()));
    end
    if (test_mode && (fe_falls_open == 0 || core_falls_offered == 0)) begin
      fail($sformatf("output edge check not exercised: rst_fe_n fell %0d times with in_ready high, rst_core_n %0d times with out_valid high",
                     fe_falls_open, core_falls_offered));
    end
    $display("run %s: %0d beats accepted, %0d reports, %0d detections, %0d clk_core cycles, in_ready reopened within %0d clk_fe edges",
             test, beats_accepted, reports_accepted, detections_done, core_cycle, longest_reopen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test, errors);
    end
    $finish;
  endtask

  // runs
  task automatic run_timed(int segment);
    ready_mode = READY_HIGH;
    push_segment(segment);
    send_segment(segment);
    wait_reports();
  endtask

  task automatic run_checked(int segment);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    push_segment(segment);
    send_segment(segment);
    wait_reports();
  endtask

  task automatic run_directions();
    direction_check = 1'b1;
    run_checked(SEG_DIRECTIONS);
    direction_check = 1'b0;
    $display("run directions: %0d VALID reports of %0d detections checked against the true directions",
             directions_checked, direction_record);
    if (direction_record != detection_count(SEG_DIRECTIONS) || directions_checked == 0) begin
      fail($sformatf("%0d of %0d detections and %0d reports reached the direction check", direction_record,
                     detection_count(SEG_DIRECTIONS), directions_checked));
    end
  endtask

  task automatic run_backpressure();
    int longest_stall = 0;
    int stall = 0;
    ready_mode = READY_LOW;
    push_segment(SEG_BACKPRESSURE);
    fork
      send_segment(SEG_BACKPRESSURE);
      begin
        while (stall < 3000 && core_cycle < 400000) begin
          @(fe_sample);
          stall = (in_valid && !in_ready) ? stall + 1 : 0;
          if (stall > longest_stall) longest_stall = stall;
        end
        ready_mode = READY_BURSTS;
      end
    join
    wait_reports();
    if (longest_stall < 3000) begin
      fail($sformatf("in_ready never stayed low under egress back-pressure (longest stall %0d clk_fe cycles)",
                     longest_stall));
    end
  endtask

  task automatic cut_for_core(int packet, int beats, int follow_segment, int follow_group);
    bit aborted;
    send_range(packet, 0, beats, aborted);
    idle_fe(random_below(3));
    fork
      reset_pulse(1'b1, 1'b0, MIN_RESET_FE, 1'b1);
      send_range(packet, beats, beat_count(packet), aborted);
    join
    if (follow_group < 0) begin
      push_segment(follow_segment);
      send_segment(follow_segment);
    end else begin
      push_groups(follow_segment, follow_group, 1, 1'b0);
      send_packets(follow_segment, follow_group, 1);
    end
    wait_reports();
  endtask

  task automatic run_core_reset();
    int trap_record = packet_first(SEG_TRAP) + TRAP_RECORD;
    int trap_long = packet_first(SEG_TRAP) + TRAP_LONG_CONFIG;
    int trap_config = packet_first(SEG_TRAP) + TRAP_CONFIG;
    int short_group = 0;
    ready_mode = READY_RANDOM;

    // mid-traffic, from the first report onwards
    push_segment(SEG_CORE_TRAFFIC);
    send_segment(SEG_CORE_TRAFFIC);
    while (reports_accepted == 0 && core_cycle < 200000) @(posedge clk_core);
    wait_core(random_below(3000));
    reset_pulse(1'b1, 1'b0, MIN_RESET_FE, 1'b1);
    wait_quiet(2000);

    // released at every beat of a record
    for (int beats = 1; beats <= 11; beats++) begin
      if (beats == 10) begin
        cut_for_core(trap_record, beats, SEG_DETECTOR, -1);
      end else begin
        cut_for_core(trap_record, beats, SEG_SHORT, short_group++);
      end
    end

    // and of a configuration packet
    for (int beats = 1; beats <= 4; beats++) begin
      if (beats >= 3) begin
        cut_for_core(trap_long, beats, SEG_DETECTOR, -1);
      end else begin
        cut_for_core(trap_long, beats, SEG_SHORT, short_group++);
      end
    end
    cut_for_core(trap_config, 1, SEG_DETECTOR, -1);

    push_segment(SEG_AFTER_CUT);
    send_segment(SEG_AFTER_CUT);
    wait_reports();
  endtask

  task automatic run_fe_reset();
    int trap_record = packet_first(SEG_TRAP) + TRAP_RECORD;
    int first = packet_first(SEG_FE_STREAM);
    ready_mode = READY_RANDOM;
    push_groups(SEG_FE_STREAM, 0, 1, 1'b0);
    send_packets(SEG_FE_STREAM, 0, 2);

    // cut a record at every write pointer value
    for (int position = 0; position < 8; position++) begin
      bit aborted;
      int beats;
      wait_outstanding(2);
      wait_core(LOAD_WAIT);
      beats = ((position - beats_since_clear - 1) % 8 + 8) % 8 + 1;
      send_range(trap_record, 0, beats, aborted);
      idle_fe(random_below(3));
      reset_pulse(1'b0, 1'b1, MIN_RESET_FE, 1'b1);
      if (position + 2 < packet_count(SEG_FE_STREAM)) begin
        push_groups(SEG_FE_STREAM, position + 1, 1, 1'b0);
        send_packet(first + position + 2);
      end
    end
    wait_reports();
  endtask

  task automatic run_both_reset();
    int short_group = 0;
    ready_mode = READY_RANDOM;

    // both together from a random point of the traffic
    for (int start = 0; start < 3; start++) begin
      push_segment(SEG_CORE_TRAFFIC);
      fork
        begin
          bit aborted;
          for (int index = 0; index < packet_count(SEG_CORE_TRAFFIC); index++) begin
            send_range(packet_first(SEG_CORE_TRAFFIC) + index, 0,
                       beat_count(packet_first(SEG_CORE_TRAFFIC) + index), aborted);
            if (aborted) break;
          end
        end
        begin
          wait_core(random_below(start == 0 ? 400 : 30000));
          reset_pulse(1'b1, 1'b1, MIN_RESET_FE, 1'b1);
        end
      join
      wait_quiet(2000);
    end

    // each reset in each cycle of the last beat's crossing
    for (int offset = 0; offset < 8; offset++) begin
      for (int core = 1; core >= 0; core--) begin
        bit aborted;
        int packet = packet_first(SEG_SHORT) + short_group;
        push_groups(SEG_SHORT, short_group++, 1, 1'b1);
        send_range(packet, 0, beat_count(packet), aborted);
        wait_core(offset);
        #(real'(random_below(1000)) * 0.001 * core_period);
        reset_pulse(core == 1, core == 0, MIN_RESET_FE, 1'b0);
        wait_reports();
      end
    end

    // both with a report held at the port and in_ready high
    ready_mode = READY_LOW;
    push_segment(SEG_FIRST);
    send_segment(SEG_FIRST);
    while (!out_valid) @(posedge clk_core);
    wait_core(20);
    reset_pulse(1'b1, 1'b1, MIN_RESET_FE, 1'b1);
    flush_expected();
    ready_mode = READY_RANDOM;

    push_segment(SEG_AFTER_CUT);
    send_segment(SEG_AFTER_CUT);
    wait_reports();
  endtask

  // a second reset 0 to 14 clk_fe cycles after the first, while a packet sent after the first is in flight
  task automatic run_repeat_reset();
    ready_mode = READY_RANDOM;
    for (int gap = 0; gap < 15; gap++) begin
      bit aborted;
      int packet = packet_first(SEG_SHORT) + gap;
      bit first_core = gap % 4 == 1 || gap % 4 == 3;
      bit first_front = gap % 4 != 1;
      bit second_core = gap % 4 >= 2;
      bit second_front = gap % 4 != 2;
      reset_pulse(first_core, first_front, MIN_RESET_FE, 1'b1);
      push_groups(SEG_SHORT, gap, 1, 1'b1);
      fork
        send_range(packet, 0, beat_count(packet), aborted);
        begin
          repeat (gap) @(posedge clk_fe);
          #(real'(random_below(1000)) * 0.001 * FE_PERIOD);
          reset_pulse(second_core, second_front, MIN_RESET_FE, 1'b0);
        end
      join
      wait_reports();
    end

    push_segment(SEG_AFTER_CUT);
    send_segment(SEG_AFTER_CUT);
    wait_reports();
  endtask

  task automatic expect_first_transfer();
    core_align();
    ready_mode = READY_HIGH;
    out_ready = 1'b1;
    @(core_sample);
    if (!out_valid) begin
      fail("no report offered in the first clk_core cycle after rst_fe_n");
    end
  endtask

  task automatic hold_first_beat(int packet, bit early);
    if (!early) begin
      fe_align();
    end
    in_valid = 1'b1;
    in_data = beat_memory[beat_first(packet)][127:0];
    in_last = beat_memory[beat_first(packet)][128];
  endtask

  task automatic run_first_access();
    ready_mode = READY_LOW;

    // rst_fe_n with a report waiting
    push_segment(SEG_FIRST);
    send_segment(SEG_FIRST);
    while (!out_valid && core_cycle < 200000) @(posedge clk_core);
    wait_core(20);
    reset_pulse(1'b0, 1'b1, MIN_RESET_FE, 1'b1);
    push_segment(SEG_FIRST_NEXT);
    fork
      expect_first_transfer();
      begin
        hold_first_beat(packet_first(SEG_FIRST_NEXT) + 1, 1'b1);
        send_segment(SEG_FIRST_NEXT);
      end
    join
    wait_reports();

    // rst_core_n with a beat waiting through the reset
    ready_mode = READY_LOW;
    push_segment(SEG_FIRST);
    send_segment(SEG_FIRST);
    while (!out_valid && core_cycle < 400000) @(posedge clk_core);
    fork
      reset_pulse(1'b1, 1'b0, MIN_RESET_FE, 1'b1);
      begin
        while (rst_core_n) @(posedge clk_fe);
        repeat (READY_EDGES + 1) @(posedge clk_fe);
        hold_first_beat(packet_first(SEG_FIRST), 1'b0);
      end
    join
    flush_expected();
    core_align();
    ready_mode = READY_HIGH;
    out_ready = 1'b1;
    push_segment(SEG_FIRST);
    send_segment(SEG_FIRST);
    wait_reports();

    // both, with the beat offered at the first clk_fe edge after release
    ready_mode = READY_LOW;
    push_segment(SEG_FIRST);
    send_segment(SEG_FIRST);
    while (!out_valid && core_cycle < 600000) @(posedge clk_core);
    reset_pulse(1'b1, 1'b1, MIN_RESET_FE, 1'b1);
    flush_expected();
    push_segment(SEG_FIRST);
    hold_first_beat(packet_first(SEG_FIRST), 1'b0);
    core_align();
    ready_mode = READY_HIGH;
    out_ready = 1'b1;
    send_segment(SEG_FIRST);
    wait_reports();
  endtask

  // watchdog
  int core_limit = 2000000;

  always @(posedge clk_core) begin
    if (core_cycle > core_limit) begin
      fail($sformatf("watchdog: run still going after %0d clk_core cycles", core_cycle));
      $display("BENCH FAIL %s: %0d failed checks", test, errors);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    test_mode = 1'($test$plusargs("test_mode"));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) random_state = 32'h1;
    $display("RUN test %s seed %0d core period %0.3f ns test_mode %0d", test, seed, core_period, test_mode);

    $readmemh("tests/cases/beats.hex", beat_memory);
    $readmemh("tests/cases/packets.hex", packet_memory);
    $readmemh("tests/cases/reports.hex", report_memory);
    $readmemh("tests/cases/segments.hex", segment_memory);
    $readmemh("tests/cases/directions.hex", direction_memory);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (int'(segment_memory[segment][15:0]) != segment || packet_count(segment) == 0) begin
        fail($sformatf("vector segment %0d missing or out of order; run python3 tests/cases/generate.py", segment));
        $display("BENCH FAIL %s: %0d failed checks", test, errors);
        $finish;
      end
    end

    start_clocks();
    power_up();

    case (test)
      "workload": run_timed(SEG_WORKLOAD);
      "stream": begin
        run_timed(SEG_STREAM);
        $display("FIGURE detection_cycles %0d", longest_interval);
        if (longest_interval == 0 || longest_interval > DETECTION_LIMIT) begin
          fail($sformatf("longest detection interval %0d cycles, limit %0d", longest_interval, DETECTION_LIMIT));
        end
      end
      "cases": begin
        run_checked(SEG_CASES);
        run_checked(SEG_ANGLES);
        run_directions();
      end
      "configuration": run_checked(SEG_CONFIGURATION);
      "malformed": run_checked(SEG_MALFORMED);
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fe_reset": run_fe_reset();
      "both_reset": begin
        run_both_reset();
        if (!test_mode) begin
          run_repeat_reset();
        end
      end
      "repeat_reset": run_repeat_reset();
      "first_access": run_first_access();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
