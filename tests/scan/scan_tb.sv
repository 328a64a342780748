`timescale 1ps / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 10000;
  localparam int MARGIN = 128;
  localparam int CELL_STEPS = 64;

  logic         clk_core = 1'b0;
  logic         clk_fe = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic         out_last;

  swale_doa dut (
    .clk_core   (clk_core),
    .clk_fe     (clk_fe),
    .rst_core_n (1'b1),
    .rst_fe_n   (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'd0),
    .in_last    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_last   (out_last),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clocks, clk_fe a quarter period behind
  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2) clk_fe = ~clk_fe;
    end
  end

  // flop models under a directed check
  logic       cell_clk = 1'b0;
  logic       cell_d = 1'b0;
  logic       cell_si = 1'b0;
  logic       cell_se = 1'b0;
  logic [9:0] cell_qn;

  SDFHx1_ASAP7_75t_L   cell_sdfh_x1_l   (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[0]));
  SDFHx2_ASAP7_75t_L   cell_sdfh_x2_l   (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[1]));
  SDFHx3_ASAP7_75t_L   cell_sdfh_x3_l   (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[2]));
  SDFHx4_ASAP7_75t_L   cell_sdfh_x4_l   (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[3]));
  SDFHx1_ASAP7_75t_SL  cell_sdfh_x1_sl  (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[4]));
  SDFHx2_ASAP7_75t_SL  cell_sdfh_x2_sl  (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[5]));
  SDFHx3_ASAP7_75t_SL  cell_sdfh_x3_sl  (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[6]));
  SDFHx4_ASAP7_75t_SL  cell_sdfh_x4_sl  (.CLK(cell_clk), .D(cell_d), .SE(cell_se), .SI(cell_si), .QN(cell_qn[7]));
  DFFHQNx1_ASAP7_75t_L  cell_dff_x1_l   (.CLK(cell_clk), .D(cell_d), .QN(cell_qn[8]));
  DFFHQNx1_ASAP7_75t_SL cell_dff_x1_sl  (.CLK(cell_clk), .D(cell_d), .QN(cell_qn[9]));

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int cell_checks = 0;
  int cell_errors = 0;

  task automatic cell_compare(input logic [9:0] expected, input logic [9:0] mask);
    cell_checks++;
    if (((cell_qn ^ expected) & mask) != '0 || (^(cell_qn & mask)) === 1'bx) begin
      if (cell_errors < 4) begin
        $display("flop models: QN %b, expected %b (mask %b) at %0t", cell_qn, expected, mask, $time);
      end
      cell_errors++;
    end
  endtask

  // capture on the rising edge only, QN inverted, SE selecting SI over D
  task automatic check_cells();
    logic [9:0] expected = '0;
    logic [9:0] mask = '0;
    for (int step = 0; step < CELL_STEPS; step++) begin
      random_state = next_random(random_state);
      cell_d = random_state[0];
      cell_si = random_state[1];
      cell_se = random_state[2];
      #1000;
      cell_compare(expected, mask);

      cell_clk = 1'b1;
      #1000;
      expected = {{2{~cell_d}}, {8{~(cell_se ? cell_si : cell_d)}}};
      mask = '1;
      cell_compare(expected, mask);

      cell_d = ~cell_d;
      cell_si = ~cell_si;
      #1000;
      cell_compare(expected, mask);

      cell_clk = 1'b0;
      #1000;
      cell_compare(expected, mask);
    end
  endtask

  // chain lengths and polarity from the netlist trace
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          pattern_length;
  logic [7:0]  pattern [];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  bit          arguments_ok = 1'b1;

  task automatic compare(input int chain, input int cycle);
    logic [7:0] word;
    logic       expected;
    if (cycle >= length[chain]) begin
      word = pattern[cycle - length[chain]];
      expected = word[chain] ^ invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    int longest;
    int value;
    bit pass;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan: +length%0d is missing", chain);
        arguments_ok = 1'b0;
      end
      length[chain] = value;
      value = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan: +invert%0d is missing", chain);
        arguments_ok = 1'b0;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // one pseudo-random bit per chain and shift cycle
    pattern_length = longest + MARGIN;
    pattern = new[pattern_length];
    for (int cycle = 0; cycle < pattern_length; cycle++) begin
      random_state = next_random(random_state);
      pattern[cycle] = random_state[23:16];
    end

    check_cells();
    $display("flop models: %0d checks, %0d errors", cell_checks, cell_errors);

    fork
      begin
        logic [7:0] word;
        for (int cycle = 0; cycle < pattern_length; cycle++) begin
          @(negedge clk_fe);
          compare(0, cycle);
          word = pattern[cycle];
          scan_in[0] = word[0];
        end
      end
      begin
        logic [7:0] word;
        for (int cycle = 0; cycle < pattern_length; cycle++) begin
          @(negedge clk_core);
          for (int chain = 1; chain < CHAINS; chain++) begin
            compare(chain, cycle);
          end
          word = pattern[cycle];
          scan_in[7:1] = word[7:1];
        end
      end
    join

    pass = arguments_ok && cell_errors == 0 && cell_checks > 0;
    $display("scan: %0d shift cycles per chain", pattern_length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] >= MARGIN) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked, pass",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", checked[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches from shift cycle %0d, fail",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", checked[chain],
                 mismatches[chain], first_mismatch[chain]);
        pass = 1'b0;
      end
    end
    if (pass) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
