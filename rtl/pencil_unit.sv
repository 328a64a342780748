module pencil_unit
  import swale_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic                pn_start,
  input  logic [1:0]          pn_slot,
  input  logic [15:0]         pn_tag,
  input  logic [7:0]          pn_thr,
  input  logic [4:0]          pn_exp,
  input  logic [2:0]          pn_sweeps,
  input  logic                pn_malformed,
  input  logic [16*40-1:0]    pn_alpha,
  output logic                pn_done,

  output logic                pn_req,
  output logic [2:0]          pn_bank,
  output logic [6:0]          pn_addr,
  input  logic                pn_gnt,
  input  logic                pn_rvalid,
  input  logic [63:0]         pn_rdata,

  output logic                req_valid,
  output logic [1:0]          req_op,
  output logic [2:0]          req_id,
  output logic [51:0]         req_a,
  output logic [39:0]         req_b,
  output logic [39:0]         req_g,
  input  logic                rsp_valid,
  input  logic [2:0]          rsp_id,
  input  logic                rsp_conv,
  input  logic [17:0]         rsp_c,
  input  logic [17:0]         rsp_s,
  input  logic [25:0]         rsp_q,

  output logic                rp_valid,
  output logic [63:0]         rp_data,
  output logic                rp_last,
  input  logic                rp_ready
);

  typedef enum logic [4:0] {
    IDLE,
    RANK,
    PRODUCT,
    COUNT,
    ORDER,
    READ,
    ORIENT,
    LEAST,
    BACK,
    NORM,
    HESS,
    QR_DECIDE,
    QR_SUB,
    QR_LEFT,
    QR_RIGHT,
    QR_ADD,
    EIGEN,
    ATAN,
    SETUP,
    REPORT
  } state_t;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_SHORT = 3'd1;
  localparam logic [2:0] KIND_WIDE = 3'd2;
  localparam logic [2:0] KIND_DIV = 3'd3;
  localparam logic [2:0] KIND_SQRT = 3'd4;

  localparam logic [2:0] SOURCE_VALUE = 3'd0;
  localparam logic [2:0] SOURCE_A = 3'd1;
  localparam logic [2:0] SOURCE_B = 3'd2;
  localparam logic [2:0] SOURCE_HOLD_A = 3'd3;
  localparam logic [2:0] SOURCE_HOLD_B = 3'd4;
  localparam logic [2:0] SOURCE_WIDE_X = 3'd5;
  localparam logic [2:0] SOURCE_WIDE_Y = 3'd6;

  localparam int PSI_BITS = 13;
  localparam int DEFLATION_SHIFT = 11;
  localparam logic [16:0] DEFLATION_FLOOR = 17'd1;
  localparam logic signed [17:0] HALF_ROOT_TWO = 18'sd23170;
  localparam logic signed [17:0] ONE_Q16 = 18'sd65536;

  // (2/pi) atan(t) coefficients of t^1..t^7, Q2.22
  localparam logic signed [24:0] ATAN_C1 = 25'sd2670127;
  localparam logic signed [24:0] ATAN_C2 = 25'sd328;
  localparam logic signed [24:0] ATAN_C3 = -25'sd884106;
  localparam logic signed [24:0] ATAN_C4 = -25'sd69596;
  localparam logic signed [24:0] ATAN_C5 = 25'sd822588;
  localparam logic signed [24:0] ATAN_C6 = -25'sd577485;
  localparam logic signed [24:0] ATAN_C7 = 25'sd135296;

  logic gclk;
  logic gate_en;
  logic done_pulse;

  state_t state;
  logic [7:0] tick;

  // clock gate
  assign gate_en = rst | pn_start | (state != IDLE) | done_pulse;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // storage
  logic signed [15:0] rf [124];
  logic signed [24:0] wide [16];
  logic               quotient_valid;
  logic [3:0]         quotient_index;
  logic signed [24:0] quotient;

  logic [6:0]         rf_a_address;
  logic [6:0]         rf_b_address;
  logic signed [15:0] rf_a;
  logic signed [15:0] rf_b;

  // read addresses are decoded before the read stage register, so each port is an AND-OR of the entries
  logic [123:0] read_a_select;
  logic [123:0] read_b_select;

  always_comb begin
    rf_a = '0;
    rf_b = '0;
    for (int k = 0; k < 124; k++) begin
      rf_a = rf_a | (read_a_select[k] ? rf[k] : 16'sd0);
      rf_b = rf_b | (read_b_select[k] ? rf[k] : 16'sd0);
    end
  end

  // ranking and order
  logic [39:0] top_value [4];
  logic [3:0]  top_index [4];
  logic [3:0]  top_valid;
  logic [55:0] threshold;
  logic [55:0] threshold_carry;
  logic [55:0] threshold_addend;
  logic        threshold_low_carry;
  logic [4:0]  count;
  logic [2:0]  order;
  logic [15:0] tau_square;
  logic [7:0]  threshold_input;
  logic [39:0] alpha_now;
  logic [3:0]  alpha_index;
  logic [2:0]  insert_at;

  // tau^2 is used from its top bit down, one bit a cycle
  always_ff @(posedge gclk) begin
    threshold_input <= pn_thr;
    if (state == RANK) begin
      tau_square <= threshold_input * threshold_input;
    end else if (state == PRODUCT) begin
      tau_square <= tau_square << 1;
    end
  end

  // the norm of column tick is fetched one cycle ahead, with its own column counter because tick has a
  // large fanout
  logic [3:0] column_next;

  always_ff @(posedge gclk) begin
    if (state == IDLE || state == PRODUCT) begin
      column_next <= 4'd1;
    end else begin
      column_next <= column_next + 4'd1;
    end
  end

  assign alpha_index = state == IDLE || state == PRODUCT ? 4'd0 : column_next;

  always_ff @(posedge gclk) begin
    alpha_now <= pn_alpha[40*alpha_index +: 40];
  end

  always_comb begin
    insert_at = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (top_valid[i] && top_value[i] >= alpha_now) begin
        insert_at = 3'(i + 1);
      end
    end
  end

  // phase counters
  logic [4:0] read_word;
  logic [3:0] read_slot;
  logic [63:0] word_data;
  logic signed [15:0] carry;
  logic [4:0] op_word;
  logic [3:0] op_slot;
  logic       op_live;

  // orientation of the pencil, from the weight of each column on eight null vectors
  logic signed [18:0] sum_ones;
  logic signed [18:0] sum_split;
  logic signed [18:0] sum_alternate;
  logic signed [18:0] sum_pairs;
  logic signed [20:0] sum_outer_low;
  logic signed [20:0] sum_outer_high;
  logic signed [20:0] sum_inner_low;
  logic signed [20:0] sum_inner_high;
  logic [20:0]        weight [8];
  logic [2:0]         orientation;
  logic               exchange;
  logic [3:0]         orient_row;
  logic [1:0]         orient_column;

  logic [1:0] column;
  logic [1:0] level;
  logic [2:0] issue_count;
  logic [7:0] next_issue;
  logic [2:0] resp_count;
  logic [2:0] apply_pair;
  logic [4:0] apply_slot;
  logic       apply_active;
  logic [2:0] pairs;
  logic [4:0] frame;

  logic signed [17:0] cos_r;
  logic signed [17:0] sin_r;
  logic signed [15:0] hold_a;
  logic signed [15:0] hold_b;

  logic [1:0] back_row;
  logic [2:0] back_span;
  logic [1:0] back_ops;
  logic [3:0] div_sign;
  logic [1:0] div_out;
  logic [1:0] resp_j;
  logic [23:0] psi_bits;
  logic [3:0]  norm_shift;
  logic [3:0]  shift_now;
  logic [1:0]  norm_i;
  logic [1:0]  norm_j;

  logic [1:0] hess_index;
  logic [1:0] hess_p;
  logic [1:0] hess_q;
  logic [1:0] hess_col;
  logic [7:0] hess_right;

  logic [3:0] iteration;
  logic [3:0] iterations;
  logic [1:0] qr_k;
  logic       qr_active;
  logic [1:0] qr_low;
  logic [1:0] qr_high;
  logic signed [15:0] sigma;
  logic [2:0] in_window;
  logic signed [17:0] rot_c [3];
  logic signed [17:0] rot_s [3];
  logic       prev_valid;
  logic [1:0] prev_high;
  logic [16:0] prev_sub;

  logic signed [26:0] eig_value [4];
  logic [2:0]  eig_status [4];
  logic [2:0]  pair_start;
  logic [3:0]  root_valid;
  logic signed [26:0] root [4];
  logic signed [26:0] pair_sum [4];
  logic signed [16:0] pair_difference [4];
  logic [2:0]  merged;

  logic [16:0] t_value [4];
  logic [15:0] mantissa [4];
  logic [3:0]  octant_swap;
  logic [3:0]  octant_negative;
  logic [2:0]  horner_step;
  logic [2:0]  horner_index;
  logic        horner_live;

  logic [1:0] ranks [4];
  logic [1:0] report_index;
  logic [2:0] report_count;
  logic [2:0] report_kind;

  logic response;
  assign response = rsp_valid && rsp_id == PENCIL_ID;

  // matrix taps for the deflation test and the closed form
  logic signed [15:0] diagonal [4];
  logic signed [15:0] below [4];
  logic signed [15:0] above [4];
  logic [16:0] diagonal_magnitude [4];
  logic [16:0] below_magnitude [4];
  logic [3:0]  split;
  logic [3:0]  split_q;

  always_ff @(posedge gclk) begin
    split_q <= split;
  end

  always_comb begin
    above[3] = 16'sd0;
    below[0] = 16'sd0;
    for (int i = 0; i < 3; i++) begin
      above[i] = rf[9*i+1];
      below[i+1] = rf[9*i+8];
    end
    for (int i = 0; i < 4; i++) begin
      diagonal[i] = rf[9*i];
      diagonal_magnitude[i] = diagonal[i] < 0 ? 17'(-18'(diagonal[i])) : 17'(diagonal[i]);
      below_magnitude[i] = below[i] < 0 ? 17'(-18'(below[i])) : 17'(below[i]);
    end
    split[0] = 1'b1;
    for (int k = 1; k < 4; k++) begin
      split[k] = k >= order
              || below_magnitude[k] <= DEFLATION_FLOOR
              || (28'(below_magnitude[k]) << DEFLATION_SHIFT) <= 28'(18'(diagonal_magnitude[k]) + 18'(diagonal_magnitude[k-1]));
    end
  end

  // active window of the QR step
  logic signed [3:0] window_high;
  logic signed [3:0] window_low;
  logic              window_stop;
  logic              exceptional;
  logic signed [16:0] shift_value;
  logic signed [16:0] shift_value_q;
  logic signed [3:0] window_high_q;
  logic signed [3:0] window_low_q;
  logic              window_stop_q;

  always_ff @(posedge gclk) begin
    window_high_q <= window_high;
    window_low_q <= window_low;
    window_stop_q <= window_stop;
  end

  always_comb begin
    window_high = 4'(order) - 4'sd1;
    window_stop = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (!window_stop && window_high > 0) begin
        if (split_q[window_high[1:0]]) begin
          window_high = window_high - 4'sd1;
        end else if (window_high == 4'sd1 || split_q[window_high[1:0] - 2'd1]) begin
          window_high = window_high - 4'sd2;
        end else begin
          window_stop = 1'b1;
        end
      end
    end
    window_low = window_high - 4'sd2;
    for (int n = 0; n < 2; n++) begin
      if (window_low > 0 && !split_q[window_low[1:0]]) begin
        window_low = window_low - 4'sd1;
      end
    end
    exceptional = window_stop_q && prev_valid && prev_high == window_high_q[1:0]
               && below_magnitude[window_high_q[1:0]] >= prev_sub;
    shift_value = 17'(diagonal[window_high_q[1:0]]);
    if (exceptional) begin
      shift_value = 17'(diagonal[window_high_q[1:0]]) + 17'(below_magnitude[window_high_q[1:0]])
                  - 17'(below_magnitude[window_high_q[1:0]] >> 2);
    end
  end

  // block structure after the last iteration
  logic [2:0] block_size [4];
  logic [1:0] block_start [4];
  logic [2:0] block_size_q [4];
  logic [1:0] block_start_q [4];

  // sums and differences of neighbouring diagonal entries for the 2 by 2 blocks
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 3; k++) begin
      pair_sum[k] <= 27'(diagonal[k]) + 27'(diagonal[k+1]);
      pair_difference[k] <= 17'(diagonal[k]) - 17'(diagonal[k+1]);
    end
    pair_sum[3] <= 27'(diagonal[3]);
    pair_difference[3] <= 17'(diagonal[3]);
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      block_size_q[i] <= block_size[i];
      block_start_q[i] <= block_start[i];
    end
  end

  always_comb begin
    block_size[3] = 3'd1;
    block_size[2] = split_q[3] ? 3'd1 : 3'd2;
    for (int s = 0; s < 2; s++) begin
      block_size[s] = 3'd1;
      if (!split_q[s+1]) begin
        block_size[s] = split_q[s+2] ? 3'd2 : 3'd3;
      end
    end
    block_start[0] = 2'd0;
    for (int i = 1; i < 4; i++) begin
      block_start[i] = split_q[i] ? 2'(i) : block_start[i-1];
    end
  end

  // pairs of the least-squares tree: rows column + 2^(level+1) i and 2^level below
  logic [3:0] level_step;
  logic [3:0] rows_left;

  assign level_step = 4'd1 << level;
  assign rows_left = 4'd14 - 4'(column);
  assign pairs = 3'(((rows_left - level_step) >> (3'(level) + 3'd1)) + 4'd1);
  assign frame = 5'({order, 2'b00}) - 5'({column, 1'b0});

  function automatic logic [3:0] tree_row(input logic [1:0] base, input logic [1:0] tree_level, input logic [2:0] pair);
    tree_row = 4'(base) + 4'(4'(pair) << (3'(tree_level) + 3'd1));
  endfunction

  logic [3:0] issue_p;
  logic [3:0] issue_q;
  logic [3:0] apply_p;
  logic [3:0] apply_q;
  logic [2:0] apply_which;

  assign apply_which = response ? resp_count : apply_pair;
  assign issue_p = tree_row(column, level, issue_count);
  assign issue_q = issue_p + level_step;
  assign apply_p = tree_row(column, level, apply_which);
  assign apply_q = apply_p + level_step;

  // Hessenberg rotations: (1, 2, 0) at order 3; (2, 3, 0), (1, 2, 0), (2, 3, 1) at order 4
  always_comb begin
    hess_p = 2'd1;
    hess_q = 2'd2;
    hess_col = 2'd0;
    if (order == 3'd4) begin
      hess_p = hess_index == 2'd1 ? 2'd1 : 2'd2;
      hess_q = hess_p + 2'd1;
      hess_col = hess_index == 2'd2 ? 2'd1 : 2'd0;
    end
    hess_right = 8'd42 + 8'({2'(order - 3'd1 - 3'(hess_col)), 1'b0});
  end

  assign back_span = order - 3'(back_row);

  // phase limits that depend on slowly changing counters are registered. They settle one cycle after
  // a change and are only compared from the second cycle of a phase on.
  logic [7:0] least_end;
  logic [7:0] back_count;
  logic [7:0] back_end;
  logic [7:0] hess_left_end;
  logic [7:0] hess_right_end;
  logic [7:0] hess_end;

  always_ff @(posedge gclk) begin
    least_end <= 8'(pairs) * 8'(frame) + 8'd39;
    back_count <= 8'(order) * 8'(back_ops);
    back_end <= 8'(order) * 8'(back_ops) + 8'd39;
    hess_left_end <= hess_right - 8'd6;
    hess_right_end <= hess_right + 8'({order, 1'b0});
    hess_end <= hess_right + 8'({order, 1'b0}) + 8'd6;
  end
  assign back_ops = 2'((back_span + 3'd1) >> 1);
  assign iterations = order == 3'd4 ? 4'd10 : order == 3'd3 ? 4'd8 : 4'd0;

  // normalization of the pencil matrix
  always_comb begin
    shift_now = 4'd0;
    for (int i = 0; i < 24; i++) begin
      if (psi_bits[i] && i + 1 > PSI_BITS) begin
        shift_now = 4'(i + 1 - PSI_BITS);
      end
    end
  end

  // octant reduction
  logic [23:0] octant_numerator;
  logic [23:0] octant_denominator;
  logic        octant_swapped;
  logic        octant_sign;
  logic [23:0] octant_numerator_q;
  logic [23:0] octant_denominator_q;
  logic        octant_swapped_q;
  logic        octant_sign_q;
  logic [1:0]  atan_i;

  // two register stages around the octant reduction, so its requests go out two cycles late
  assign atan_i = 2'(tick - 8'd2);

  always_ff @(posedge gclk) begin
    octant_numerator_q <= octant_numerator;
    octant_denominator_q <= octant_denominator;
    octant_swapped_q <= octant_swapped;
    octant_sign_q <= octant_sign;
  end

  // eigenvalue select for the octant reduction, equal to tick[1:0] in ATAN but kept apart from tick
  logic [1:0] octant_index;

  always_ff @(posedge gclk) begin
    if (state == ATAN) begin
      octant_index <= octant_index + 2'd1;
    end else begin
      octant_index <= '0;
    end
  end

  pencil_octant u_octant (
    .clk         (gclk),
    .value       (eig_value[octant_index]),
    .point       (5'(5'd25 - 5'(norm_shift))),
    .orientation (orientation),
    .numerator   (octant_numerator),
    .denominator (octant_denominator),
    .swapped     (octant_swapped),
    .negative    (octant_sign)
  );

  // dot-product unit
  logic               read_valid;
  logic signed [17:0] read_m1;
  logic signed [24:0] read_x;
  logic signed [17:0] read_m2;
  logic signed [24:0] read_y;
  logic [4:0]         read_shift;
  logic               read_accumulate;
  logic [2:0]         read_kind;
  logic [6:0]         read_address;
  logic               read_write;
  logic               read_hold_load;
  logic signed [17:0] read_m1_value;
  logic signed [24:0] read_x_value;
  logic signed [17:0] read_m2_value;
  logic signed [24:0] read_y_value;
  logic [2:0]         read_m1_source;
  logic [2:0]         read_m2_source;
  logic [2:0]         read_x_source;
  logic [2:0]         read_y_source;
  logic [3:0]         read_wide_x;
  logic [3:0]         read_wide_y;
  logic               read_issue_valid;
  logic               read_issue_ports;
  logic [1:0]         read_issue_op;
  logic [51:0]        read_issue_a;
  logic [39:0]        read_issue_b;
  logic               op_valid;
  logic signed [17:0] op_m1;
  logic signed [24:0] op_x;
  logic signed [17:0] op_m2;
  logic signed [24:0] op_y;
  logic [4:0]         op_shift;
  logic               op_accumulate;
  logic [2:0]         op_kind;
  logic [6:0]         op_address;
  logic               op_write;
  logic               hold_load;
  logic [2:0]         m1_source;
  logic [2:0]         m2_source;
  logic [2:0]         x_source;
  logic [2:0]         y_source;
  logic [3:0]         wide_x_index;
  logic [3:0]         wide_y_index;
  logic               issue_from_ports;

  logic               dot_valid;
  logic [2:0]         dot_kind;
  logic [6:0]         dot_address;
  logic               dot_write;
  logic signed [47:0] dot_value;
  logic               dot_negative;
  logic               dot_positive;
  logic signed [15:0] dot_short;
  logic signed [24:0] dot_wide;

  pencil_dot u_dot (
    .clk           (gclk),
    .rst           (rst),
    .in_valid      (read_valid),
    .in_m1         (read_m1),
    .in_x          (read_x),
    .in_m2         (read_m2),
    .in_y          (read_y),
    .in_shift      (read_shift),
    .in_accumulate (read_accumulate),
    .in_kind       (read_kind),
    .in_address    (read_address),
    .in_write      (read_write),
    .out_valid     (dot_valid),
    .out_kind      (dot_kind),
    .out_address   (dot_address),
    .out_write     (dot_write),
    .out_value     (dot_value),
    .out_negative  (dot_negative),
    .out_positive  (dot_positive),
    .out_short     (dot_short),
    .out_wide      (dot_wide)
  );

  // parameter requests issued by the sequencer
  logic        issue_valid;
  logic [1:0]  issue_op;
  logic [51:0] issue_a;
  logic [39:0] issue_b;

  function automatic logic [51:0] guard(input logic signed [15:0] value);
    guard = 52'({value, 8'd0} & 24'hFFFFFF);
  endfunction

  // read-word elements: carry, then the four rows of the word
  logic signed [15:0] element [5];
  logic signed [4:0]  pair_row;
  logic [1:0]         read_column;
  logic [1:0]         read_part;

  always_comb begin
    element[0] = carry;
    for (int r = 0; r < 4; r++) begin
      element[r+1] = word_data[16*r +: 16];
    end
    read_column = op_word[3:2];
    read_part = op_word[1:0];
    pair_row = 5'({read_part, 2'b00}) - 5'sd1 + 5'(op_slot[2:1]);
  end

  always_comb begin
    if (read_slot >= 4'd3) begin
      op_word = read_word;
      op_slot = read_slot - 4'd3;
    end else begin
      op_word = read_word - 5'd1;
      op_slot = read_slot + 4'd6;
    end
    op_live = state == READ && tick >= 8'd3 && op_word < 5'({order, 2'b00});
  end

  function automatic logic [6:0] exchanged(input logic [6:0] address, input logic [2:0] half);
    exchanged = {address[6:3], address[2:0] < half ? address[2:0] + half : address[2:0] - half};
  endfunction

  // operation select
  logic [1:0] rotation_row;
  logic [1:0] rotation_column;
  logic [1:0] u_index;

  always_comb begin
    op_valid = 1'b0;
    op_m1 = '0;
    op_x = '0;
    op_m2 = '0;
    op_y = '0;
    op_shift = 5'd0;
    op_accumulate = 1'b0;
    op_kind = KIND_NONE;
    op_address = '0;
    op_write = 1'b0;
    rf_a_address = '0;
    rf_b_address = '0;
    hold_load = 1'b0;
    m1_source = SOURCE_VALUE;
    m2_source = SOURCE_VALUE;
    x_source = SOURCE_VALUE;
    y_source = SOURCE_VALUE;
    wide_x_index = '0;
    wide_y_index = '0;
    issue_from_ports = 1'b0;
    issue_valid = 1'b0;
    issue_op = OP_GIVENS;
    issue_a = '0;
    issue_b = '0;
    rotation_row = '0;
    rotation_column = '0;
    u_index = '0;

    case (state)
      READ: begin
        if (op_live && op_slot < 4'd8 && pair_row >= 0 && pair_row != 5'sd7) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_shift = 5'd1;
          op_x = 25'(element[3'(op_slot[2:1])]);
          op_y = 25'(element[3'(op_slot[2:1]) + 3'd1]);
          if (!op_slot[0]) begin
            op_m1 = 18'sd1;
            op_m2 = 18'sd1;
            op_address = {pair_row[3:0], 1'b0, read_column};
          end else if (pair_row < 5'sd7) begin
            op_m1 = 18'sd1;
            op_m2 = -18'sd1;
            op_address = {pair_row[3:0] + 4'd8, 3'(order) + 3'(read_column)};
          end else begin
            op_m1 = -18'sd1;
            op_m2 = 18'sd1;
            op_address = {pair_row[3:0] - 4'd8, 3'(order) + 3'(read_column)};
          end
        end else if (op_live && op_slot == 4'd8 && read_part[0]) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_shift = 5'd15;
          op_x = 25'(element[4]);
          if (!read_part[1]) begin
            op_m1 = HALF_ROOT_TWO;
            op_address = {4'd7, 1'b0, read_column};
          end else begin
            op_m1 = -HALF_ROOT_TWO;
            op_address = {4'd7, 3'(order) + 3'(read_column)};
          end
        end
      end

      ORIENT: begin
        // left matrix (L + R) / 2, (L - R) / 2, (2 L + R) / 4 or (2 L - R) / 4 in place of L, with L
        // and R the halves after the exchange; the first two orientations write nothing
        if (tick < 8'd15 * 8'(order)) begin
          rf_a_address = {orient_row, 1'b0, orient_column};
          rf_b_address = {orient_row, 3'(order) + 3'(orient_column)};
          if (exchange) begin
            rf_a_address = {orient_row, 3'(order) + 3'(orient_column)};
            rf_b_address = {orient_row, 1'b0, orient_column};
          end
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = orientation >= 3'd2;
          op_shift = orientation[2] ? 5'd2 : 5'd1;
          op_m1 = orientation[2] ? 18'sd2 : 18'sd1;
          x_source = SOURCE_A;
          op_m2 = orientation[0] ? -18'sd1 : 18'sd1;
          y_source = SOURCE_B;
          op_address = rf_a_address;
        end
      end

      LEAST: begin
        if (tick == next_issue && issue_count < pairs) begin
          rf_a_address = {issue_p, 1'b0, column};
          rf_b_address = {issue_q, 1'b0, column};
          issue_valid = 1'b1;
          issue_op = OP_GIVENS;
          issue_from_ports = 1'b1;
        end
        if (response) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_m1 = 18'sd1;
          op_x = 25'({1'b0, rsp_q[23:0]});
          op_shift = 5'd8;
          op_address = {apply_p, 1'b0, column};
        end else if (apply_active && apply_slot == frame - 5'd1) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_address = {apply_q, 1'b0, column};
        end else if (apply_active) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_shift = 5'd16;
          op_m1 = cos_r;
          if (apply_slot[0]) begin
            rf_a_address = {apply_p, 3'(column) + 3'd1 + 3'((apply_slot - 5'd1) >> 1)};
            rf_b_address = {apply_q, 3'(column) + 3'd1 + 3'((apply_slot - 5'd1) >> 1)};
            hold_load = 1'b1;
            x_source = SOURCE_A;
            op_m2 = sin_r;
            y_source = SOURCE_B;
            op_address = {apply_p, 3'(column) + 3'd1 + 3'((apply_slot - 5'd1) >> 1)};
          end else begin
            x_source = SOURCE_HOLD_B;
            op_m2 = -sin_r;
            y_source = SOURCE_HOLD_A;
            op_address = {apply_q, 3'(column) + 3'd1 + 3'((apply_slot - 5'd2) >> 1)};
          end
        end
      end

      BACK: begin
        if (tick < back_count) begin
          op_valid = 1'b1;
          if (back_ops == 2'd1 || !tick[0]) begin
            // R psi - C, so that no register value needs negating
            rf_a_address = {2'b00, back_row, 3'(order) + 3'(back_ops == 2'd1 ? tick[1:0] : tick[2:1])};
            rf_b_address = {2'b00, back_row, 3'(back_row) + 3'd1};
            op_m1 = -ONE_Q16;
            x_source = SOURCE_A;
            if (3'(back_row) + 3'd1 < order) begin
              m2_source = SOURCE_B;
              y_source = SOURCE_WIDE_Y;
              wide_y_index = {back_row + 2'd1, back_ops == 2'd1 ? tick[1:0] : tick[2:1]};
            end
          end else begin
            rf_a_address = {2'b00, back_row, 3'(back_row) + 3'd2};
            rf_b_address = {2'b00, back_row, 3'(back_row) + 3'd3};
            op_accumulate = 1'b1;
            m1_source = SOURCE_A;
            x_source = SOURCE_WIDE_X;
            wide_x_index = {back_row + 2'd2, tick[2:1]};
            if (3'(back_row) + 3'd3 < order) begin
              m2_source = SOURCE_B;
              y_source = SOURCE_WIDE_Y;
              wide_y_index = {back_row + 2'd3, tick[2:1]};
            end
          end
          op_shift = 5'd16;
          if (back_ops == 2'd1 || tick[0]) begin
            op_kind = KIND_DIV;
          end
        end
      end

      NORM: begin
        if (tick < 8'(order) * 8'(order)) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_m1 = 18'sd1;
          x_source = SOURCE_WIDE_X;
          wide_x_index = {norm_i, norm_j};
          op_shift = 5'(shift_now);
          op_address = {2'b00, norm_i, 1'b0, norm_j};
        end
      end

      HESS: begin
        if (tick == 8'd0) begin
          rf_a_address = {2'b00, hess_p, 1'b0, hess_col};
          rf_b_address = {2'b00, hess_q, 1'b0, hess_col};
          issue_valid = 1'b1;
          issue_op = OP_GIVENS;
          issue_from_ports = 1'b1;
        end
        if (tick == 8'd34) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_m1 = 18'sd1;
          op_x = 25'({1'b0, rsp_q[23:0]});
          op_shift = 5'd8;
          op_address = {2'b00, hess_p, 1'b0, hess_col};
        end else if (tick == 8'd35) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_address = {2'b00, hess_q, 1'b0, hess_col};
        end else if (tick >= 8'd36 && tick < hess_left_end) begin
          rotation_column = hess_col + 2'd1 + 2'((tick - 8'd36) >> 1);
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_shift = 5'd16;
          op_m1 = cos_r;
          if (tick[0]) begin
            x_source = SOURCE_HOLD_B;
            op_m2 = -sin_r;
            y_source = SOURCE_HOLD_A;
            op_address = {2'b00, hess_q, 1'b0, rotation_column};
          end else begin
            rf_a_address = {2'b00, hess_p, 1'b0, rotation_column};
            rf_b_address = {2'b00, hess_q, 1'b0, rotation_column};
            hold_load = 1'b1;
            x_source = SOURCE_A;
            op_m2 = sin_r;
            y_source = SOURCE_B;
            op_address = {2'b00, hess_p, 1'b0, rotation_column};
          end
        end else if (tick >= hess_right && tick < hess_right_end) begin
          rotation_row = 2'((tick - hess_right) >> 1);
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_shift = 5'd16;
          op_m1 = cos_r;
          if (tick[0] == hess_right[0]) begin
            rf_a_address = {2'b00, rotation_row, 1'b0, hess_p};
            rf_b_address = {2'b00, rotation_row, 1'b0, hess_q};
            hold_load = 1'b1;
            x_source = SOURCE_A;
            op_m2 = sin_r;
            y_source = SOURCE_B;
            op_address = {2'b00, rotation_row, 1'b0, hess_p};
          end else begin
            x_source = SOURCE_HOLD_B;
            op_m2 = -sin_r;
            y_source = SOURCE_HOLD_A;
            op_address = {2'b00, rotation_row, 1'b0, hess_q};
          end
        end
      end

      QR_SUB, QR_ADD: begin
        if (tick < 8'(order)) begin
          rf_a_address = 7'(9 * tick[1:0]);
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = qr_active && tick[1:0] >= qr_low && tick[1:0] <= qr_high;
          op_m1 = 18'sd1;
          x_source = SOURCE_A;
          op_m2 = state == QR_SUB ? -18'sd1 : 18'sd1;
          op_y = 25'(sigma);
          op_address = 7'(9 * tick[1:0]);
        end
      end

      QR_LEFT: begin
        if (tick == 8'd0) begin
          rf_a_address = 7'(9 * qr_k);
          rf_b_address = 7'(9 * qr_k + 8);
          issue_valid = 1'b1;
          issue_op = OP_GIVENS;
          issue_from_ports = 1'b1;
        end
        if (tick == 8'd34) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = in_window[qr_k];
          op_m1 = 18'sd1;
          op_x = 25'({1'b0, rsp_q[23:0]});
          op_shift = 5'd8;
          op_address = 7'(9 * qr_k);
        end else if (tick == 8'd35) begin
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = in_window[qr_k];
          op_address = 7'(9 * qr_k + 8);
        end else if (tick >= 8'd36 && tick < 8'd36 + 8'({3'(order) - 3'd1 - 3'(qr_k), 1'b0})) begin
          rotation_column = qr_k + 2'd1 + 2'((tick - 8'd36) >> 1);
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = in_window[qr_k];
          op_shift = 5'd16;
          op_m1 = cos_r;
          if (!tick[0]) begin
            rf_a_address = {2'b00, qr_k, 1'b0, rotation_column};
            rf_b_address = {2'b00, qr_k + 2'd1, 1'b0, rotation_column};
            hold_load = 1'b1;
            x_source = SOURCE_A;
            op_m2 = sin_r;
            y_source = SOURCE_B;
            op_address = {2'b00, qr_k, 1'b0, rotation_column};
          end else begin
            x_source = SOURCE_HOLD_B;
            op_m2 = -sin_r;
            y_source = SOURCE_HOLD_A;
            op_address = {2'b00, qr_k + 2'd1, 1'b0, rotation_column};
          end
        end
      end

      QR_RIGHT: begin
        if (tick < 8'({3'(qr_k) + 3'd2, 1'b0})) begin
          rotation_row = tick[2:1];
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = in_window[qr_k];
          op_shift = 5'd16;
          op_m1 = rot_c[qr_k];
          if (!tick[0]) begin
            rf_a_address = {2'b00, rotation_row, 1'b0, qr_k};
            rf_b_address = {2'b00, rotation_row, 1'b0, qr_k + 2'd1};
            hold_load = 1'b1;
            x_source = SOURCE_A;
            op_m2 = rot_s[qr_k];
            y_source = SOURCE_B;
            op_address = {2'b00, rotation_row, 1'b0, qr_k};
          end else begin
            x_source = SOURCE_HOLD_B;
            op_m2 = -rot_s[qr_k];
            y_source = SOURCE_HOLD_A;
            op_address = {2'b00, rotation_row, 1'b0, qr_k + 2'd1};
          end
        end
      end

      EIGEN: begin
        if (tick >= 8'd2 && tick <= 8'd4 && pair_start[2'(tick - 8'd2)]) begin
          op_valid = 1'b1;
          op_kind = KIND_SQRT;
          op_m1 = 18'(pair_difference[2'(tick - 8'd2)]);
          op_x = 25'(pair_difference[2'(tick - 8'd2)]);
          op_m2 = 18'(above[2'(tick - 8'd2)]) <<< 2;
          op_y = 25'(below[2'(tick - 8'd1)]);
        end
      end

      ATAN: begin
        if (tick >= 8'd2 && tick < 8'd2 + 8'(order)) begin
          issue_valid = 1'b1;
          issue_op = OP_DIV;
          issue_a = 52'(octant_numerator_q);
          issue_b = 40'(octant_denominator_q);
        end else if (tick >= 8'd2 && tick < 8'd2 + 8'({order, 1'b0})) begin
          issue_valid = 1'b1;
          issue_op = OP_SQRT;
          issue_a = 52'(top_value[2'(tick - 8'd2 - 8'(order))]);
        end
        if (horner_live && horner_index < 3'(order)) begin
          op_valid = 1'b1;
          op_kind = KIND_WIDE;
          op_address = 7'(horner_index);
          op_shift = 5'd16;
          op_m1 = 18'(t_value[horner_index[1:0]]);
          if (horner_step == 3'd0) begin
            op_x = ATAN_C7;
          end else begin
            x_source = SOURCE_WIDE_X;
            wide_x_index = {2'b00, horner_index[1:0]};
          end
          op_m2 = horner_step == 3'd6 ? 18'sd0 : ONE_Q16;
          case (horner_step)
            3'd0: op_y = ATAN_C6;
            3'd1: op_y = ATAN_C5;
            3'd2: op_y = ATAN_C4;
            3'd3: op_y = ATAN_C3;
            3'd4: op_y = ATAN_C2;
            3'd5: op_y = ATAN_C1;
            default: op_y = '0;
          endcase
        end else if (tick >= 8'd86 && tick < 8'd86 + 8'(order)) begin
          // u = +-(f or 1 - f), rounded from Q2.22 to Q1.15
          u_index = 2'(tick - 8'd86);
          op_valid = 1'b1;
          op_kind = KIND_SHORT;
          op_write = 1'b1;
          op_address = 7'd120 + 7'(u_index);
          op_shift = 5'd7;
          x_source = SOURCE_WIDE_X;
          wide_x_index = {2'b00, u_index};
          op_y = 25'sd4194304;
          op_m1 = (octant_negative[u_index] ^ octant_swap[u_index]) ? -18'sd1 : 18'sd1;
          op_m2 = !octant_swap[u_index] ? 18'sd0 : octant_negative[u_index] ? -18'sd1 : 18'sd1;
        end
      end

      default: begin
      end
    endcase

    if (exchange && (state == LEAST || state == BACK)) begin
      rf_a_address = exchanged(rf_a_address, order);
      rf_b_address = exchanged(rf_b_address, order);
      op_address = exchanged(op_address, order);
    end
  end

  // read stage: register-file and wide-register operands are read one cycle after the select
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_issue_valid <= 1'b0;
    end else begin
      read_valid <= op_valid;
      read_issue_valid <= issue_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_shift <= op_shift;
    read_accumulate <= op_accumulate;
    read_kind <= op_kind;
    read_address <= op_address;
    read_write <= op_write;
    read_hold_load <= hold_load;
    read_m1_value <= op_m1;
    read_x_value <= op_x;
    read_m2_value <= op_m2;
    read_y_value <= op_y;
    read_m1_source <= m1_source;
    read_m2_source <= m2_source;
    read_x_source <= x_source;
    read_y_source <= y_source;
    read_wide_x <= wide_x_index;
    read_wide_y <= wide_y_index;
    for (int k = 0; k < 124; k++) begin
      read_a_select[k] <= rf_a_address == 7'(k);
      read_b_select[k] <= rf_b_address == 7'(k);
    end
    read_issue_ports <= issue_from_ports;
    read_issue_op <= issue_op;
    read_issue_a <= issue_a;
    read_issue_b <= issue_b;
  end

  function automatic logic signed [24:0] operand(input logic [2:0] source, input logic signed [24:0] value,
                                                 input logic signed [15:0] a, input logic signed [15:0] b,
                                                 input logic signed [15:0] held_a, input logic signed [15:0] held_b,
                                                 input logic signed [24:0] wide_x, input logic signed [24:0] wide_y);
    case (source)
      SOURCE_A: operand = 25'(a);
      SOURCE_B: operand = 25'(b);
      SOURCE_HOLD_A: operand = 25'(held_a);
      SOURCE_HOLD_B: operand = 25'(held_b);
      SOURCE_WIDE_X: operand = wide_x;
      SOURCE_WIDE_Y: operand = wide_y;
      default: operand = value;
    endcase
  endfunction

  logic signed [24:0] wide_x;
  logic signed [24:0] wide_y;

  assign wide_x = wide[read_wide_x];
  assign wide_y = wide[read_wide_y];
  assign read_x = operand(read_x_source, read_x_value, rf_a, rf_b, hold_a, hold_b, wide_x, wide_y);
  assign read_y = operand(read_y_source, read_y_value, rf_a, rf_b, hold_a, hold_b, wide_x, wide_y);
  assign read_m1 = read_m1_source == SOURCE_A ? 18'(rf_a) : read_m1_value;
  assign read_m2 = read_m2_source == SOURCE_B ? 18'(rf_b) : read_m2_value;

  // store read port
  // The request is registered from the cycle before its read slot, because the store's loader grant
  // and write-data select of every bank depend on it within one cycle.
  logic       request_first;
  logic       request_next;
  logic [4:0] request_word;
  logic [3:0] request_index;
  logic [1:0] request_offset;

  assign request_first = state == ORDER && count != 5'd0;
  assign request_next = state == READ && read_slot == 4'd8 && read_word + 5'd1 < 5'({order, 2'b00});
  assign request_word = request_first ? 5'd0 : read_word + 5'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pn_req <= 1'b0;
    end else begin
      pn_req <= request_first || request_next;
    end
    request_index <= top_index[request_word[3:2]];
    request_offset <= request_word[1:0];
  end

  assign pn_bank = request_index[2:0];
  assign pn_addr = 7'(7'd34 * 7'(pn_slot)) + (request_index[3] ? 7'd17 : 7'd0) + 7'd13 + 7'(request_offset);

  // writes from the dot-product unit
  always_ff @(posedge gclk) begin
    if (dot_valid && dot_kind == KIND_SHORT && dot_write) begin
      rf[dot_address] <= dot_short;
    end
  end

  always_ff @(posedge gclk) begin
    if (dot_valid && dot_kind == KIND_WIDE) begin
      wide[dot_address[3:0]] <= dot_wide;
    end
    if (quotient_valid) begin
      wide[quotient_index] <= quotient;
    end
  end

  // quotients are written one cycle after their response, still before the next row reads them
  always_ff @(posedge gclk) begin
    if (rst) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= state == BACK && response;
    end
    quotient_index <= {back_row, resp_j};
    quotient <= div_sign[resp_j] ? -25'(rsp_q[23:0]) : 25'(rsp_q[23:0]);
  end

  always_ff @(posedge gclk) begin
    if (read_hold_load) begin
      hold_a <= rf_a;
      hold_b <= rf_b;
    end
  end

  // parameter requests
  logic [23:0] div_numerator;

  // R's diagonal sits at column i + d in the exchanged orientation
  logic signed [15:0] exchanged_diagonal [4];
  logic signed [15:0] pivot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      exchanged_diagonal[i] = rf[8*i+i+1];
      case (order)
        3'd2: exchanged_diagonal[i] = rf[8*i+((i+2)%8)];
        3'd3: exchanged_diagonal[i] = rf[8*i+((i+3)%8)];
        3'd4: exchanged_diagonal[i] = rf[8*i+((i+4)%8)];
        default: begin
        end
      endcase
    end
    pivot = exchange ? exchanged_diagonal[back_row] : rf[9*back_row];
  end
  logic [47:0] dot_magnitude;

  assign dot_magnitude = dot_value < 0 ? 48'(-dot_value) : 48'(dot_value);
  assign div_numerator = dot_magnitude > 48'hFFFFFF ? 24'hFFFFFF : dot_magnitude[23:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_op <= '0;
      req_id <= '0;
      req_a <= '0;
      req_b <= '0;
    end else if (dot_valid && dot_kind == KIND_DIV) begin
      req_valid <= 1'b1;
      req_op <= OP_DIV;
      req_id <= PENCIL_ID;
      req_a <= 52'(div_numerator);
      req_b <= 40'(pivot);
    end else if (dot_valid && dot_kind == KIND_SQRT) begin
      req_valid <= 1'b1;
      req_op <= OP_SQRT;
      req_id <= PENCIL_ID;
      req_a <= dot_value < 0 ? 52'd0 : 52'(dot_value) << 16;
      req_b <= '0;
    end else if (read_issue_valid) begin
      req_valid <= 1'b1;
      req_op <= read_issue_op;
      req_id <= PENCIL_ID;
      req_a <= read_issue_ports ? guard(rf_a) : read_issue_a;
      req_b <= read_issue_ports ? 40'(guard(rf_b)) : read_issue_b;
    end else begin
      req_valid <= 1'b0;
      req_op <= '0;
      req_id <= '0;
      req_a <= '0;
      req_b <= '0;
    end
  end

  assign req_g = '0;

  // sequencer
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      tick <= '0;
    end else begin
      tick <= tick + 8'd1;
      case (state)
        IDLE: begin
          tick <= '0;
          if (pn_start && pn_malformed) begin
            state <= SETUP;
          end else if (pn_start) begin
            state <= RANK;
          end
        end
        RANK: begin
          if (tick == 8'd15) begin
            state <= PRODUCT;
            tick <= '0;
          end
        end
        PRODUCT: begin
          if (tick == 8'd17) begin
            state <= COUNT;
            tick <= '0;
          end
        end
        COUNT: begin
          if (tick == 8'd15) begin
            state <= ORDER;
            tick <= '0;
          end
        end
        ORDER: begin
          tick <= '0;
          if (count == 5'd0) begin
            state <= SETUP;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          if (tick == 8'd36 * 8'(order) + 8'd8) begin
            state <= ORIENT;
            tick <= '0;
          end
        end
        ORIENT: begin
          if (tick == 8'd15 * 8'(order) + 8'd5) begin
            state <= LEAST;
            tick <= '0;
          end
        end
        LEAST: begin
          if (tick == least_end) begin
            tick <= '0;
            if (level == 2'd3 && 3'(column) == order - 3'd1) begin
              state <= BACK;
            end
          end
        end
        BACK: begin
          if (tick == back_end) begin
            tick <= '0;
            if (back_row == 2'd0) begin
              state <= NORM;
            end
          end
        end
        NORM: begin
          if (tick == 8'(order) * 8'(order) + 8'd6) begin
            tick <= '0;
            if (order >= 3'd3) begin
              state <= HESS;
            end else begin
              state <= EIGEN;
            end
          end
        end
        HESS: begin
          if (tick == hess_end) begin
            tick <= '0;
            if (order == 3'd3 || hess_index == 2'd2) begin
              state <= QR_DECIDE;
            end
          end
        end
        QR_DECIDE: begin
          if (tick == 8'd3) begin
            tick <= '0;
            state <= QR_SUB;
          end
        end
        QR_SUB: begin
          if (tick == 8'd6) begin
            tick <= '0;
            state <= QR_LEFT;
          end
        end
        QR_LEFT: begin
          if (tick == 8'd43) begin
            tick <= '0;
            if (3'(qr_k) == order - 3'd2) begin
              state <= QR_RIGHT;
            end
          end
        end
        QR_RIGHT: begin
          if (tick == 8'({3'(qr_k) + 3'd4, 1'b0})) begin
            tick <= '0;
            if (3'(qr_k) == order - 3'd2) begin
              state <= QR_ADD;
            end
          end
        end
        QR_ADD: begin
          if (tick == 8'(order) + 8'd6) begin
            tick <= '0;
            if (iteration == iterations - 4'd1) begin
              state <= EIGEN;
            end else begin
              state <= QR_DECIDE;
            end
          end
        end
        EIGEN: begin
          if (tick == 8'd44) begin
            tick <= '0;
            state <= ATAN;
          end
        end
        ATAN: begin
          if (tick == 8'd96) begin
            tick <= '0;
            state <= SETUP;
          end
        end
        SETUP: begin
          tick <= '0;
          state <= REPORT;
        end
        REPORT: begin
          tick <= '0;
          if (rp_ready && rp_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ranking, threshold and order
  // tau^2 amax is accumulated in carry-save form and resolved in two halves in the last two PRODUCT cycles
  assign threshold_addend = tau_square[15] ? 56'(top_value[0]) : 56'd0;

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      top_valid <= '0;
      count <= '0;
      order <= '0;
    end
    if (state == RANK && insert_at < 3'd4) begin
      for (int i = 3; i > 0; i--) begin
        if (3'(i) > insert_at) begin
          top_value[i] <= top_value[i-1];
          top_index[i] <= top_index[i-1];
          top_valid[i] <= top_valid[i-1];
        end
      end
      top_value[insert_at[1:0]] <= alpha_now;
      top_index[insert_at[1:0]] <= tick[3:0];
      top_valid[insert_at[1:0]] <= 1'b1;
    end
    if (state == COUNT && {alpha_now, 16'd0} > threshold) begin
      count <= count + 5'd1;
    end
    if (state == ORDER) begin
      order <= count > 5'd4 ? 3'd4 : 3'(count);
    end
  end

  // The clear leads its own chain, so that synthesis places it after the sum logic, next to the flops.
  // Folded into the sum logic, it let an unknown previous sum through in gate-level simulation.
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      threshold <= '0;
      threshold_carry <= '0;
    end else if (state == PRODUCT && tick < 8'd16) begin
      threshold <= (threshold << 1) ^ (threshold_carry << 1) ^ threshold_addend;
      threshold_carry <= (((threshold << 1) & (threshold_carry << 1)) | ((threshold << 1) & threshold_addend)
                          | ((threshold_carry << 1) & threshold_addend)) << 1;
    end else if (state == PRODUCT && tick == 8'd16) begin
      {threshold_low_carry, threshold[27:0]} <= 29'(threshold[27:0]) + 29'(threshold_carry[27:0]);
    end else if (state == PRODUCT && tick == 8'd17) begin
      threshold[55:28] <= threshold[55:28] + threshold_carry[55:28] + 28'(threshold_low_carry);
    end
  end

  // word reads
  always_ff @(posedge gclk) begin
    if (state != READ) begin
      read_word <= '0;
      read_slot <= '0;
    end else if (read_slot == 4'd8) begin
      read_slot <= '0;
      read_word <= read_word + 5'd1;
    end else begin
      read_slot <= read_slot + 4'd1;
    end
    if (pn_rvalid) begin
      word_data <= pn_rdata;
      carry <= word_data[63:48];
    end
  end

  // null-vector projections of each column: rows 0 to 7 by (1 1 1 1) and (1 -1 -1 1), rows 8 to 15
  // by (-1 1 -1 1) and (-1 -1 1 1), summed over the column's two words of each half
  logic signed [17:0] word_ones;
  logic signed [17:0] word_split;
  logic signed [17:0] word_alternate;
  logic signed [17:0] word_pairs;
  logic               word_first;

  assign word_ones = 18'(element[1]) + 18'(element[2]) + 18'(element[3]) + 18'(element[4]);
  assign word_split = 18'(element[1]) - 18'(element[2]) - 18'(element[3]) + 18'(element[4]);
  assign word_alternate = -18'(element[1]) + 18'(element[2]) - 18'(element[3]) + 18'(element[4]);
  assign word_pairs = -18'(element[1]) - 18'(element[2]) + 18'(element[3]) + 18'(element[4]);
  assign word_first = !read_part[0];

  // The sums are cleared in IDLE although the first word of each half overwrites them. That overwrite
  // shares the adder's logic, where gate-level simulation would let an unknown power-up sum through.
  logic sums_clear;
  logic lower_add;
  logic upper_add;

  assign sums_clear = state == IDLE;
  assign lower_add = op_live && op_slot == 4'd0 && !read_part[1];
  assign upper_add = op_live && op_slot == 4'd0 && read_part[1];

  clear_register #(.WIDTH(19)) u_sum_ones (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (lower_add),
    .d      ((word_first ? 19'sd0 : sum_ones) + 19'(word_ones)),
    .q      (sum_ones)
  );

  clear_register #(.WIDTH(19)) u_sum_split (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (lower_add),
    .d      ((word_first ? 19'sd0 : sum_split) + 19'(word_split)),
    .q      (sum_split)
  );

  clear_register #(.WIDTH(19)) u_sum_alternate (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (upper_add),
    .d      ((word_first ? 19'sd0 : sum_alternate) + 19'(word_alternate)),
    .q      (sum_alternate)
  );

  clear_register #(.WIDTH(19)) u_sum_pairs (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (upper_add),
    .d      ((word_first ? 19'sd0 : sum_pairs) + 19'(word_pairs)),
    .q      (sum_pairs)
  );

  // The last four null vectors are steering vectors rounded to multiples of 1/2 and scaled by 2. Their
  // word sums are formed one slot apart in one registered adder, the inner ones from slot 0 and the
  // outer ones from slot 1, and accumulated a slot later.
  // coefficients of rows 3 to 0 of each word
  function automatic logic signed [2:0] outer_coefficient(input logic [1:0] part, input int row);
    logic [11:0] coefficients;
    case (part)
      2'd0: coefficients = {3'sd2, -3'sd2, 3'sd1, 3'sd1};
      2'd1: coefficients = {-3'sd1, 3'sd2, -3'sd1, 3'sd0};
      2'd2: coefficients = {-3'sd1, -3'sd1, 3'sd2, -3'sd2};
      default: coefficients = {3'sd2, 3'sd0, -3'sd1, 3'sd2};
    endcase
    outer_coefficient = coefficients[3*row +: 3];
  endfunction

  function automatic logic signed [2:0] inner_coefficient(input logic [1:0] part, input int row);
    logic [11:0] coefficients;
    case (part)
      2'd0: coefficients = {-3'sd1, 3'sd1, 3'sd2, 3'sd2};
      2'd1: coefficients = {3'sd2, 3'sd0, -3'sd1, -3'sd2};
      2'd2: coefficients = {-3'sd2, -3'sd2, -3'sd1, 3'sd1};
      default: coefficients = {3'sd1, 3'sd2, 3'sd1, 3'sd0};
    endcase
    inner_coefficient = coefficients[3*row +: 3];
  endfunction

  logic signed [2:0]  coefficient [4];
  logic signed [19:0] word_steering;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      coefficient[r] = op_slot[0] ? outer_coefficient(read_part, r) : inner_coefficient(read_part, r);
    end
  end

  always_ff @(posedge gclk) begin
    word_steering <= 20'(element[1] * coefficient[0])
                   + 20'(element[2] * coefficient[1])
                   + 20'(element[3] * coefficient[2])
                   + 20'(element[4] * coefficient[3]);
  end

  logic inner_lower_add;
  logic inner_upper_add;
  logic outer_lower_add;
  logic outer_upper_add;

  assign inner_lower_add = op_live && op_slot == 4'd1 && !read_part[1];
  assign inner_upper_add = op_live && op_slot == 4'd1 && read_part[1];
  assign outer_lower_add = op_live && op_slot == 4'd2 && !read_part[1];
  assign outer_upper_add = op_live && op_slot == 4'd2 && read_part[1];

  clear_register #(.WIDTH(21)) u_sum_outer_low (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (outer_lower_add),
    .d      ((word_first ? 21'sd0 : sum_outer_low) + 21'(word_steering)),
    .q      (sum_outer_low)
  );

  clear_register #(.WIDTH(21)) u_sum_outer_high (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (outer_upper_add),
    .d      ((word_first ? 21'sd0 : sum_outer_high) + 21'(word_steering)),
    .q      (sum_outer_high)
  );

  clear_register #(.WIDTH(21)) u_sum_inner_low (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (inner_lower_add),
    .d      ((word_first ? 21'sd0 : sum_inner_low) + 21'(word_steering)),
    .q      (sum_inner_low)
  );

  clear_register #(.WIDTH(21)) u_sum_inner_high (
    .clk    (gclk),
    .clear  (sums_clear),
    .enable (inner_upper_add),
    .d      ((word_first ? 21'sd0 : sum_inner_high) + 21'(word_steering)),
    .q      (sum_inner_high)
  );

  // After a column's last word the eight projections are taken one a cycle, and each weight keeps the
  // larger of itself and its projection's magnitude. The outer sums are complete from the fourth step
  // on, and the lower sums are overwritten eight cycles after the first step, once the eighth has read
  // them.
  logic               column_done;
  logic               weigh_active;
  logic [2:0]         weigh_step;
  logic               weigh_last;
  logic signed [21:0] weigh_first;
  logic signed [21:0] weigh_second;
  logic signed [21:0] projection;

  assign column_done = op_live && read_part == 2'd3 && op_slot == 4'd1;

  always_ff @(posedge gclk) begin
    if (state != READ) begin
      weigh_active <= 1'b0;
      weigh_step <= '0;
    end else if (column_done) begin
      weigh_active <= 1'b1;
      weigh_step <= '0;
      weigh_last <= 3'(read_column) == order - 3'd1;
    end else if (weigh_active) begin
      weigh_active <= weigh_step != 3'd7;
      weigh_step <= weigh_step + 3'd1;
    end
  end

  always_comb begin
    weigh_first = 22'(sum_alternate);
    weigh_second = '0;
    case (weigh_step)
      3'd1: weigh_first = 22'(sum_ones);
      3'd2, 3'd3: begin
        weigh_first = 22'(sum_pairs);
        weigh_second = 22'(sum_split);
      end
      3'd4, 3'd5: begin
        weigh_first = 22'(sum_outer_high);
        weigh_second = 22'(sum_outer_low);
      end
      3'd6, 3'd7: begin
        weigh_first = 22'(sum_inner_high);
        weigh_second = 22'(sum_inner_low);
      end
      default: begin
      end
    endcase
    projection = weigh_step == 3'd3 || weigh_step == 3'd4 || weigh_step == 3'd7 ? weigh_first - weigh_second
               : weigh_first + weigh_second;
  end

  // projection magnitude registered, weight update and least weight in the next cycle
  logic        weigh_valid;
  logic [2:0]  weigh_index;
  logic        weigh_final;
  logic [20:0] weigh_magnitude;
  logic [20:0] weigh_current;
  logic        weigh_greater;
  logic [20:0] weigh_kept;
  logic [21:0] weigh_scaled;
  logic [21:0] lightest_weight;
  logic [2:0]  lightest;

  always_ff @(posedge gclk) begin
    weigh_valid <= weigh_active;
    weigh_index <= weigh_step;
    weigh_final <= weigh_last;
    weigh_magnitude <= projection < 0 ? 21'(-projection) : 21'(projection);
  end

  assign weigh_current = weight[weigh_index];
  assign weigh_greater = weigh_magnitude > weigh_current;
  assign weigh_kept = weigh_greater ? weigh_magnitude : weigh_current;

  for (genvar i = 0; i < 8; i++) begin : gen_weight
    clear_register #(.WIDTH(21)) u_weight (
      .clk    (gclk),
      .clear  (state != READ && state != ORIENT),
      .enable (weigh_valid && weigh_index == 3'(i) && weigh_greater),
      .d      (weigh_magnitude),
      .q      (weight[i])
    );
  end

  // The weights of orientations 2 and 3 count twice, for their shorter null vectors and narrower
  // eigenvalue ranges. The least is kept over the last column's steps, the lower orientation among
  // equals.
  assign weigh_scaled = weigh_index == 3'd2 || weigh_index == 3'd3 ? {weigh_kept, 1'b0} : 22'(weigh_kept);

  always_ff @(posedge gclk) begin
    if (weigh_valid && weigh_final && (weigh_index == 3'd0 || weigh_scaled < lightest_weight)) begin
      lightest_weight <= weigh_scaled;
      lightest <= weigh_index;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      orientation <= '0;
    end else if (state == READ && tick == 8'd36 * 8'(order) + 8'd8) begin
      orientation <= lightest;
    end
  end

  // the second, seventh and eighth orientations solve with the column halves exchanged
  assign exchange = orientation == 3'd1 || orientation[2:1] == 2'b11;

  // orientation pass, row by row
  always_ff @(posedge gclk) begin
    if (state != ORIENT) begin
      orient_row <= '0;
      orient_column <= '0;
    end else if (3'(orient_column) == order - 3'd1) begin
      orient_column <= '0;
      orient_row <= orient_row + 4'd1;
    end else begin
      orient_column <= orient_column + 2'd1;
    end
  end

  // least-squares tree
  always_ff @(posedge gclk) begin
    if (state != LEAST) begin
      column <= '0;
      level <= '0;
      issue_count <= '0;
      next_issue <= '0;
      resp_count <= '0;
      apply_active <= 1'b0;
      apply_slot <= '0;
    end else if (tick == least_end) begin
      level <= level + 2'd1;
      if (level == 2'd3) begin
        column <= column + 2'd1;
      end
      issue_count <= '0;
      next_issue <= '0;
      resp_count <= '0;
      apply_active <= 1'b0;
    end else begin
      if (tick == next_issue && issue_count < pairs) begin
        issue_count <= issue_count + 3'd1;
        next_issue <= next_issue + 8'(frame);
      end
      if (response) begin
        resp_count <= resp_count + 3'd1;
        apply_pair <= resp_count;
        apply_active <= 1'b1;
        apply_slot <= 5'd1;
      end else if (apply_active) begin
        apply_slot <= apply_slot + 5'd1;
        if (apply_slot == frame - 5'd1) begin
          apply_active <= 1'b0;
        end
      end
    end
  end

  // rotation parameters
  always_ff @(posedge gclk) begin
    if (response && (state == LEAST || state == HESS || state == QR_LEFT)) begin
      cos_r <= rsp_c;
    end
    if (response && state == QR_LEFT) begin
      rot_c[qr_k] <= rsp_c;
    end
  end

  // the sines are reset although every rotation writes its sine before using it. the mapped select
  // and negation of the m2 operand could otherwise carry an unknown sine into other operations in
  // four-state gate-level simulation.
  always_ff @(posedge gclk) begin
    if (rst) begin
      sin_r <= '0;
      for (int k = 0; k < 3; k++) begin
        rot_s[k] <= '0;
      end
    end else begin
      if (response && (state == LEAST || state == HESS || state == QR_LEFT)) begin
        sin_r <= rsp_s;
      end
      for (int k = 0; k < 3; k++) begin
        if (response && state == QR_LEFT && qr_k == 2'(k)) begin
          rot_s[k] <= rsp_s;
        end
      end
    end
  end

  // back substitution
  always_ff @(posedge gclk) begin
    if (state == READ) begin
      psi_bits <= '0;
    end
    if (state != BACK) begin
      back_row <= 2'(order - 3'd1);
      div_out <= '0;
      resp_j <= '0;
    end else begin
      if (dot_valid && dot_kind == KIND_DIV) begin
        div_sign[div_out] <= dot_positive;
        div_out <= div_out + 2'd1;
      end
      if (response) begin
        resp_j <= resp_j + 2'd1;
        psi_bits <= psi_bits | rsp_q[23:0];
      end
      if (tick == back_end) begin
        back_row <= back_row - 2'd1;
        div_out <= '0;
        resp_j <= '0;
      end
    end
  end

  // normalization
  always_ff @(posedge gclk) begin
    if (state != NORM) begin
      norm_i <= '0;
      norm_j <= '0;
    end else begin
      norm_shift <= shift_now;
      if (3'(norm_j) == order - 3'd1) begin
        norm_j <= '0;
        norm_i <= norm_i + 2'd1;
      end else begin
        norm_j <= norm_j + 2'd1;
      end
    end
  end

  // Hessenberg index
  always_ff @(posedge gclk) begin
    if (state != HESS) begin
      hess_index <= '0;
    end else if (tick == hess_end) begin
      hess_index <= hess_index + 2'd1;
    end
  end

  // QR iterations
  always_ff @(posedge gclk) begin
    // The clear takes priority over the count. With the count first, the mapped clear of a count bit
    // reduced to Q and not Q, which four-state simulation never resolves.
    if (rst || state == HESS) begin
      iteration <= '0;
      prev_valid <= 1'b0;
    end else if (state == QR_ADD && tick == 8'(order) + 8'd6) begin
      iteration <= iteration + 4'd1;
    end
    shift_value_q <= shift_value;
    if (state == QR_DECIDE && tick == 8'd3) begin
      qr_active <= window_stop_q;
      qr_high <= window_high_q[1:0];
      qr_low <= window_low_q[1:0];
      sigma <= shift_value_q > 17'sd32767 ? 16'sd32767 : shift_value_q < -17'sd32768 ? -16'sd32768 : 16'(shift_value_q);
      for (int k = 0; k < 3; k++) begin
        in_window[k] <= window_stop_q && 4'(k) >= window_low_q && 4'(k) < window_high_q;
      end
      prev_valid <= window_stop_q;
      prev_high <= window_high_q[1:0];
      prev_sub <= below_magnitude[window_high_q[1:0]];
    end
    if (!rst && (state == QR_LEFT || state == QR_RIGHT)) begin
      if (tick == 8'd43 && state == QR_LEFT) begin
        qr_k <= 3'(qr_k) == order - 3'd2 ? 2'd0 : qr_k + 2'd1;
      end
      if (state == QR_RIGHT && tick == 8'({3'(qr_k) + 3'd4, 1'b0})) begin
        qr_k <= qr_k + 2'd1;
      end
    end else begin
      qr_k <= '0;
    end
  end

  // eigenvalues from 1 by 1 and 2 by 2 blocks
  logic               eig_loading;
  logic signed [26:0] eig_load [4];

  assign eig_loading = state == EIGEN && tick == 8'd2;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (block_size_q[block_start_q[i]] == 3'd1) begin
        eig_load[i] = 27'(diagonal[i]) <<< 9;
      end else if (block_size_q[block_start_q[i]] == 3'd2) begin
        eig_load[i] = pair_sum[block_start_q[i]] <<< 8;
      end else begin
        eig_load[i] = '0;
      end
    end
  end

  // cleared in IDLE for the same reason as the projection sums, since the load shares logic with
  // the root's add
  for (genvar i = 0; i < 4; i++) begin : gen_eig_value
    clear_register #(.WIDTH(27)) u_eig_value (
      .clk    (gclk),
      .clear  (state == IDLE),
      .enable (eig_loading || root_valid[i]),
      .d      (root_valid[i] ? eig_value[i] + root[i] : eig_load[i]),
      .q      (eig_value[i])
    );
  end

  always_ff @(posedge gclk) begin
    if (eig_loading) begin
      for (int i = 0; i < 4; i++) begin
        if (block_size_q[block_start_q[i]] == 3'd1 || block_size_q[block_start_q[i]] == 3'd2) begin
          eig_status[i] <= STATUS_VALID;
        end else begin
          eig_status[i] <= STATUS_UNRESOLVED;
        end
      end
    end
    if (state == EIGEN && tick == 8'd1) begin
      merged <= '0;
      for (int s = 0; s < 3; s++) begin
        pair_start[s] <= 3'(s) < order && split_q[s] && block_size[s] == 3'd2;
      end
    end
    if (state == EIGEN && dot_valid && dot_kind == KIND_SQRT && dot_negative) begin
      merged[2'(tick - 8'd9)] <= 1'b1;
      eig_status[2'(tick - 8'd9)] <= STATUS_MERGED;
      eig_status[2'(tick - 8'd8)] <= STATUS_MERGED;
    end
  end

  // a root is added one cycle after its response, +root to the first entry of the pair and -root to the
  // second, so the last lands in the first cycle of ATAN
  logic [1:0] root_index;

  assign root_index = 2'(tick - 8'd42);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        root_valid[i] <= 1'b0;
      end else begin
        root_valid[i] <= state == EIGEN && response && !merged[root_index]
                         && (2'(i) == root_index || 2'(i) == root_index + 2'd1);
      end
      root[i] <= 2'(i) == root_index ? 27'(rsp_q) : -27'(rsp_q);
    end
  end

  // arctangent and singular values
  always_ff @(posedge gclk) begin
    if (state == ATAN && tick >= 8'd2 && tick < 8'd2 + 8'(order)) begin
      octant_swap[atan_i] <= octant_swapped_q;
      octant_negative[atan_i] <= octant_sign_q;
    end
    if (state == ATAN && response && tick < 8'd36 + 8'(order)) begin
      t_value[2'(tick - 8'd36)] <= rsp_q[16:0];
    end else if (state == ATAN && response) begin
      mantissa[2'(tick - 8'd36 - 8'(order))] <= rsp_q[25:2] > 24'd65535 ? 16'hFFFF : rsp_q[17:2];
    end
    if (state != ATAN) begin
      horner_live <= 1'b0;
      horner_step <= '0;
      horner_index <= '0;
    end else if (tick == 8'd36) begin
      horner_live <= 1'b1;
    end else if (horner_live) begin
      if (horner_index == 3'd6) begin
        horner_index <= '0;
        horner_step <= horner_step + 3'd1;
        if (horner_step == 3'd6) begin
          horner_live <= 1'b0;
        end
      end else begin
        horner_index <= horner_index + 3'd1;
      end
    end
  end

  // reports in ascending u, stable
  logic signed [15:0] u_value [4];
  logic [1:0]         rank_now [4];
  logic [1:0]         report_target;
  logic [63:0]        report_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      u_value[i] = rf[120+i];
    end
    for (int i = 0; i < 4; i++) begin
      rank_now[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < order && (u_value[j] < u_value[i] || (j < i && u_value[j] == u_value[i]))) begin
          rank_now[i] = rank_now[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    report_target = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < order && ranks[i] == report_index) begin
        report_target = 2'(i);
      end
    end
    report_data = {pn_exp, mantissa[report_index], u_value[report_target], eig_status[report_target],
                   pn_sweeps, order, report_index, pn_tag};
    if (report_kind == STATUS_MALFORMED) begin
      report_data = {48'd0, pn_tag} | (64'(STATUS_MALFORMED) << 24);
    end else if (report_kind == STATUS_ORDER_ZERO) begin
      report_data = {pn_exp, 32'd0, STATUS_ORDER_ZERO, pn_sweeps, 3'd0, 2'd0, pn_tag};
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SETUP) begin
      for (int i = 0; i < 4; i++) begin
        ranks[i] <= rank_now[i];
      end
      report_index <= '0;
      report_count <= order == 3'd0 ? 3'd1 : order;
      report_kind <= pn_malformed ? STATUS_MALFORMED : order == 3'd0 ? STATUS_ORDER_ZERO : STATUS_VALID;
    end else if (state == REPORT && (!rp_valid || rp_ready)) begin
      report_index <= report_index + 2'd1;
    end
  end

  // report port
  always_ff @(posedge gclk) begin
    if (rst) begin
      rp_valid <= 1'b0;
      rp_data <= '0;
      rp_last <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (state == REPORT && !rp_valid) begin
        rp_valid <= 1'b1;
        rp_data <= report_data;
        rp_last <= 3'(report_index) == report_count - 3'd1;
      end else if (rp_valid && rp_ready) begin
        if (rp_last) begin
          rp_valid <= 1'b0;
          rp_data <= '0;
          rp_last <= 1'b0;
          done_pulse <= 1'b1;
        end else begin
          rp_data <= report_data;
          rp_last <= 3'(report_index) == report_count - 3'd1;
        end
      end
    end
  end

  assign pn_done = done_pulse;

  // assertions
  always_ff @(posedge clk) begin
    if (rst) begin
      assert (gate_en);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!pn_req || pn_gnt);
      assert (pn_req == (state == READ && read_slot == 4'd0 && read_word < 5'({order, 2'b00})));
      assert (!pn_req || {request_index, request_offset} == {top_index[read_word[3:2]], read_word[1:0]});
      assert (!(read_issue_valid && dot_valid && (dot_kind == KIND_DIV || dot_kind == KIND_SQRT)));
      if (state == HESS || state == QR_LEFT) begin
        assert (response == (tick == 8'd34));
      end
    end
  end

endmodule
