`timescale 1ps / 1ps

module xstate_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int FE_PERIOD = 1666;
  localparam int FE_PHASE = 377;
  localparam int DRIVE_DELAY = 100;
  localparam int RESET_AT = 100;
  localparam int BEAT_CAPACITY = 4096;
  localparam int PACKET_CAPACITY = 1024;
  localparam int REPORT_CAPACITY = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int BEAT_TIMEOUT = 40000;

  // in_ready and out_valid are low from the second edge of their clock after the port reset
  // falls, so the checks start there rather than at the release
  localparam int RESET_EDGES = 2;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_ready = 1'b0;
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FE_PHASE);
    forever begin
      clk_fe = ~clk_fe;
      #(FE_PERIOD / 2);
    end
  end

  // settings
  int reset_cycles = 0;
  int idle_cycles = 500;
  int ready_value = 1;
  int send_packets = 0;
  int first_packet = 0;
  int first_report = 0;
  int expected_reports = -1;
  int expected_detections = 1;
  int report_limit = 40000;
  string beat_file = "";
  string packet_file = "";
  string report_file = "";

  logic [128:0] beat_memory [BEAT_CAPACITY];
  logic [47:0] packet_memory [PACKET_CAPACITY];
  logic [96:0] report_memory [REPORT_CAPACITY];

  // run state
  bit in_reset = 1'b0;
  int core_edges = 0;
  int fe_edges = 0;
  time core_start = 0;
  time fe_start = 0;
  int core_checked = 0;
  int fe_checked = 0;
  int errors = 0;
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;
  int unknown_out_last = 0;
  int unknown_out_data = 0;
  int unknown_scan_out = 0;
  int busy_in_reset = 0;
  int beats_sent = 0;
  int reports_seen = 0;
  int report_mismatches = 0;
  int detections_seen = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XSTATE ERROR %0t ps: %s", $time, message);
    end
  endtask

  // edge counts from the reset assertion, which comes before the first edge of either clock
  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges == RESET_EDGES) begin
      core_start = $time;
    end
  end

  always @(posedge clk_fe) begin
    fe_edges++;
    if (fe_edges == RESET_EDGES) begin
      fe_start = $time;
    end
  end

  // core outputs, sampled mid-cycle
  always @(negedge clk_core) begin
    if (core_edges >= RESET_EDGES) begin
      core_checked++;
      if ($isunknown(out_valid)) begin
        unknown_out_valid++;
        fail($sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(out_last)) begin
        unknown_out_last++;
        fail($sformatf("out_last is %b", out_last));
      end
      if ($isunknown(out_data)) begin
        unknown_out_data++;
        fail($sformatf("out_data is %h with out_valid %b", out_data, out_valid));
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        fail($sformatf("scan_out is %b", scan_out));
      end
      if (in_reset && out_valid !== 1'b0) begin
        busy_in_reset++;
        fail($sformatf("out_valid is %b during reset", out_valid));
      end
    end
  end

  always @(negedge clk_fe) begin
    if (fe_edges >= RESET_EDGES) begin
      fe_checked++;
      if ($isunknown(in_ready)) begin
        unknown_in_ready++;
        fail($sformatf("in_ready is %b", in_ready));
      end
      if (in_reset && in_ready !== 1'b0) begin
        busy_in_reset++;
        fail($sformatf("in_ready is %b during reset", in_ready));
      end
    end
  end

  // reports, compared with the vectors while traffic flows
  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (expected_reports >= 0 && reports_seen >= expected_reports) begin
        report_mismatches++;
        fail($sformatf("report %0d is %b %h, beyond the %0d expected", reports_seen, out_last, out_data,
                       expected_reports));
      end else if (report_file != "") begin
        if ({out_last, out_data} !== report_memory[first_report + reports_seen][64:0]) begin
          report_mismatches++;
          fail($sformatf("report %0d is %b %h, expected %b %h", reports_seen, out_last, out_data,
                         report_memory[first_report + reports_seen][64],
                         report_memory[first_report + reports_seen][63:0]));
        end
      end
      $display("report %0d: %h last %b", reports_seen, out_data, out_last);
      reports_seen++;
      if (out_last === 1'b1) begin
        detections_seen++;
      end
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic send_beat(logic [128:0] beat, output bit accepted);
    int waited;
    @(posedge clk_fe);
    #(DRIVE_DELAY);
    in_valid = 1'b1;
    in_data = beat[127:0];
    in_last = beat[128];
    @(posedge clk_fe);
    waited = 0;
    while (in_ready !== 1'b1 && waited < BEAT_TIMEOUT) begin
      @(posedge clk_fe);
      waited++;
    end
    accepted = in_ready === 1'b1;
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    if (accepted) begin
      beats_sent++;
    end else begin
      fail($sformatf("beat %0d not accepted within %0d clk_fe cycles", beats_sent, BEAT_TIMEOUT));
    end
  endtask

  // Words are copied out before the test, because Icarus gives $isunknown of a memory word with a
  // computed index as 1.
  function automatic bit packets_loaded();
    logic [47:0] packet;
    logic [128:0] beat;
    int first;
    int count;
    if (first_packet < 0 || first_packet + send_packets > PACKET_CAPACITY) begin
      return 1'b0;
    end
    for (int p = first_packet; p < first_packet + send_packets; p++) begin
      packet = packet_memory[p];
      if ($isunknown(packet)) begin
        return 1'b0;
      end
      first = int'(packet[31:0]);
      count = int'(packet[47:32]);
      if (count < 1 || first + count > BEAT_CAPACITY) begin
        return 1'b0;
      end
      for (int b = first; b < first + count; b++) begin
        beat = beat_memory[b];
        if ($isunknown(beat)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit reports_loaded();
    logic [96:0] report;
    if (report_file == "" || first_report < 0 || first_report + expected_reports > REPORT_CAPACITY) begin
      return 1'b0;
    end
    for (int r = first_report; r < first_report + expected_reports; r++) begin
      report = report_memory[r];
      if ($isunknown(report[64:0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int first;
    int count;
    int waited;
    bit accepted;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1) begin
      $display("XSTATE ERROR: no +reset_cycles given");
      $display("XSTATE RESULT FAIL");
      $finish;
    end
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("out_ready=%d", ready_value));
    void'($value$plusargs("send=%d", send_packets));
    void'($value$plusargs("first_packet=%d", first_packet));
    void'($value$plusargs("first_report=%d", first_report));
    void'($value$plusargs("expected_reports=%d", expected_reports));
    void'($value$plusargs("detections=%d", expected_detections));
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("beats=%s", beat_file));
    void'($value$plusargs("packets=%s", packet_file));
    void'($value$plusargs("reports=%s", report_file));
    if (send_packets > 0) begin
      $readmemh(beat_file, beat_memory);
      $readmemh(packet_file, packet_memory);
    end
    if (report_file != "") begin
      $readmemh(report_file, report_memory);
    end

    // vectors that did not load leave unknown entries, which stop the run here
    if (send_packets > 0 && !packets_loaded()) begin
      $display("XSTATE ERROR: packets %0d to %0d not in %s", first_packet, first_packet + send_packets - 1,
               packet_file);
      $display("XSTATE RESULT FAIL");
      $finish;
    end
    if (expected_reports > 0 && !reports_loaded()) begin
      $display("XSTATE ERROR: reports %0d to %0d not in %s", first_report,
               first_report + expected_reports - 1, report_file);
      $display("XSTATE RESULT FAIL");
      $finish;
    end
    out_ready = ready_value[0];

    // both resets together, held for exactly the minimum length
    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    in_reset = 1'b1;
    #(reset_cycles * FE_PERIOD);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    in_reset = 1'b0;
    $display("reset held for %0d clk_fe cycles, released at %0t ps", reset_cycles, $time);

    // idle
    wait_core(idle_cycles);
    $display("idle for %0d clk_core cycles", idle_cycles);

    // traffic
    if (send_packets > 0) begin
      out_ready = 1'b1;
      accepted = 1'b1;
      for (int p = first_packet; p < first_packet + send_packets && accepted; p++) begin
        first = int'(packet_memory[p][31:0]);
        count = int'(packet_memory[p][47:32]);
        for (int b = 0; b < count && accepted; b++) begin
          send_beat(beat_memory[first + b], accepted);
        end
      end
      waited = 0;
      while (accepted && detections_seen < expected_detections && waited < report_limit) begin
        wait_core(1);
        waited++;
      end
      if (accepted && detections_seen < expected_detections) begin
        fail($sformatf("%0d of %0d detections reported within %0d clk_core cycles of the last beat",
                       detections_seen, expected_detections, report_limit));
      end
      $display("last report %0d clk_core cycles after the last beat", waited);
      wait_core(50);
      if (expected_reports >= 0 && reports_seen != expected_reports) begin
        fail($sformatf("%0d reports, expected %0d", reports_seen, expected_reports));
      end
    end

    $display("checked %0d clk_core cycles from %0t ps and %0d clk_fe cycles from %0t ps",
             core_checked, core_start, fe_checked, fe_start);
    $display("unknown samples: in_ready %0d, out_valid %0d, out_last %0d, out_data %0d, scan_out %0d",
             unknown_in_ready, unknown_out_valid, unknown_out_last, unknown_out_data, unknown_scan_out);
    $display("ready or valid high during reset: %0d", busy_in_reset);
    $display("beats sent %0d, reports %0d, report mismatches %0d, detections %0d", beats_sent, reports_seen,
             report_mismatches, detections_seen);
    if (errors == 0) begin
      $display("XSTATE RESULT PASS");
    end else begin
      $display("XSTATE RESULT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
