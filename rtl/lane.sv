module lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        go,
  input  logic        desc_valid,
  input  logic [3:0]  desc_i,
  input  logic [3:0]  desc_j,
  input  logic        desc_swap,
  input  logic        desc_norm_only,
  input  logic [1:0]  slot,
  output logic        take,
  output logic        done,
  output logic        rotated,
  output logic        busy,

  output logic        norm_valid,
  output logic [3:0]  norm_i,
  output logic [3:0]  norm_j,
  output logic [39:0] alpha_i,
  output logic [39:0] alpha_j,

  output logic        bank_req,
  output logic        bank_we,
  output logic [2:0]  bank_sel,
  output logic [6:0]  bank_addr,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_rdata,

  output logic        req_valid,
  output logic [1:0]  req_op,
  output logic [2:0]  req_id,
  output logic [51:0] req_a,
  output logic [39:0] req_b,
  output logic [39:0] req_g,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_id,
  input  logic        rsp_conv,
  input  logic [17:0] rsp_c,
  input  logic [17:0] rsp_s
);

  localparam logic [7:0] REQUEST_AT = 8'd54;
  localparam logic [7:0] RESPONSE_AT = 8'd87;
  localparam logic [7:0] NORM_ONLY_END = 8'd55;
  localparam logic [7:0] ROTATE_END = 8'd155;
  localparam logic [7:0] NORM_READS = 8'd52;
  localparam logic [7:0] ROTATE_START = 8'd88;
  localparam int WRITE_DELAY = 9;

  // clock gate
  logic gclk;
  logic gate_enable;

  assign gate_enable = busy | go | rst;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // pair state
  logic [7:0] timer;
  logic       running;
  logic       rotating;
  logic [3:0] drain;
  logic [3:0] column_i;
  logic [3:0] column_j;
  logic       swap;
  logic       norm_only;
  logic [6:0] first_base;
  logic [6:0] second_base;
  logic [2:0] first_bank;
  logic [2:0] second_bank;

  logic       response_here;
  logic       turn_rotate;
  logic       pair_end;
  logic       start_pair;

  assign response_here = rsp_valid && rsp_id == 3'(LANE);
  assign turn_rotate = running && !norm_only && timer == RESPONSE_AT && response_here && !rsp_conv;
  assign pair_end = running && ((norm_only && timer == NORM_ONLY_END) || (!norm_only && timer == RESPONSE_AT && !turn_rotate) || timer == ROTATE_END);
  assign start_pair = go || (pair_end && desc_valid);
  assign busy = running || drain != 4'd0;

  function automatic logic [6:0] column_base(input logic [1:0] slot_index, input logic upper);
    logic [6:0] slot_base;
    case (slot_index)
      2'd1: slot_base = 7'd34;
      2'd2: slot_base = 7'd68;
      default: slot_base = 7'd0;
    endcase
    column_base = upper ? slot_base + 7'd17 : slot_base;
  endfunction

  logic [3:0] desc_first;
  logic [3:0] desc_second;

  assign desc_first = desc_swap ? desc_j : desc_i;
  assign desc_second = desc_swap ? desc_i : desc_j;

  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      rotating <= 1'b0;
      timer <= '0;
      drain <= '0;
    end else if (start_pair) begin
      running <= 1'b1;
      rotating <= 1'b0;
      timer <= '0;
    end else if (pair_end) begin
      running <= 1'b0;
      rotating <= 1'b0;
      drain <= 4'd12;
    end else begin
      if (running) begin
        timer <= timer + 8'd1;
      end
      if (turn_rotate) begin
        rotating <= 1'b1;
      end
      if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  // pair descriptor
  logic pair_clock;
  logic pair_enable;

  assign pair_enable = gate_enable && (rst || start_pair);

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (pair_enable),
    .test_en (test_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    column_i <= desc_i;
    column_j <= desc_j;
    swap <= desc_swap;
    norm_only <= desc_norm_only;
    first_bank <= desc_first[2:0];
    second_bank <= desc_second[2:0];
    first_base <= column_base(slot, desc_first[3]);
    second_base <= column_base(slot, desc_second[3]);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      take <= 1'b0;
      done <= 1'b0;
      rotated <= 1'b0;
    end else begin
      take <= start_pair;
      done <= pair_end && !desc_valid;
      rotated <= turn_rotate;
    end
  end

  // next read
  logic [7:0] next_timer;
  logic       norm_read;
  logic       rotate_read;
  logic [5:0] read_word;
  logic       read_second;
  logic       read_due;
  logic [2:0] read_bank;
  logic [6:0] read_addr;

  assign next_timer = timer + 8'd1;
  assign norm_read = running && !pair_end && next_timer < NORM_READS && !next_timer[1];
  assign rotate_read = (rotating || turn_rotate) && !pair_end && next_timer >= ROTATE_START && !next_timer[1];
  assign read_word = rotate_read ? next_timer[7:2] - 6'd22 : next_timer[7:2];
  assign read_second = start_pair ? 1'b0 : next_timer[0];
  assign read_due = start_pair || norm_read || rotate_read;

  always_comb begin
    if (start_pair) begin
      read_bank = desc_first[2:0];
      read_addr = column_base(slot, desc_first[3]);
    end else if (read_second) begin
      read_bank = second_bank;
      read_addr = second_base + {1'b0, read_word};
    end else begin
      read_bank = first_bank;
      read_addr = first_base + {1'b0, read_word};
    end
  end

  // read history, one entry per cycle
  logic [WRITE_DELAY:1] past_read;
  logic [WRITE_DELAY:1] past_second;
  logic [WRITE_DELAY:1] past_rotate;
  logic [5:1]           past_first_word;
  logic [5:1]           past_word_one;
  logic [2:0]           past_bank [1:WRITE_DELAY];
  logic [6:0]           past_addr [1:WRITE_DELAY];

  logic request_second;
  logic request_rotate;
  logic request_first_word;
  logic request_word_one;
  logic write_second;

  always_ff @(posedge gclk) begin
    if (rst) begin
      past_read <= '0;
    end else begin
      past_read <= {past_read[WRITE_DELAY-1:1], bank_req && !bank_we};
    end
  end

  always_ff @(posedge gclk) begin
    past_second <= {past_second[WRITE_DELAY-1:1], request_second};
    past_rotate <= {past_rotate[WRITE_DELAY-1:1], request_rotate};
    past_first_word <= {past_first_word[4:1], request_first_word};
    past_word_one <= {past_word_one[4:1], request_word_one};
    past_bank[1] <= bank_sel;
    past_addr[1] <= bank_addr;
    for (int k = 2; k <= WRITE_DELAY; k++) begin
      past_bank[k] <= past_bank[k-1];
      past_addr[k] <= past_addr[k-1];
    end
  end

  // bank request, a write-back exactly ten cycles after its read
  logic write_due;

  assign write_due = past_read[WRITE_DELAY] && past_rotate[WRITE_DELAY];

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_req <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_req <= write_due || read_due;
      bank_we <= write_due;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_due) begin
      bank_sel <= past_bank[WRITE_DELAY];
      bank_addr <= past_addr[WRITE_DELAY];
      write_second <= past_second[WRITE_DELAY];
      request_second <= 1'b0;
      request_rotate <= 1'b0;
      request_first_word <= 1'b0;
      request_word_one <= 1'b0;
    end else begin
      bank_sel <= read_bank;
      bank_addr <= read_addr;
      request_second <= read_second;
      request_rotate <= rotate_read;
      request_first_word <= start_pair;
      request_word_one <= norm_read && read_word == 6'd1;
    end
  end

  // lane input
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [15:0] first_last;
  logic        first_clock;
  logic        second_clock;
  logic        last_clock;
  logic        first_enable;
  logic        second_enable;
  logic        last_enable;

  assign first_enable = gate_enable && (rst || (past_read[1] && !past_second[1]));

  clock_gate u_first_gate (
    .clk     (clk),
    .en      (first_enable),
    .test_en (test_en),
    .gclk    (first_clock)
  );

  assign second_enable = gate_enable && (rst || (past_read[1] && past_second[1]));

  clock_gate u_second_gate (
    .clk     (clk),
    .en      (second_enable),
    .test_en (test_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= bank_rdata;
  end

  always_ff @(posedge second_clock) begin
    second_word <= bank_rdata;
  end

  // the next first word overwrites first_word in frame cycle 5, so the last element is kept for cycle 6
  assign last_enable = gate_enable && (rst || (past_read[5] && !past_second[5]));

  clock_gate u_last_gate (
    .clk     (clk),
    .en      (last_enable),
    .test_en (test_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge last_clock) begin
    first_last <= first_word[63:48];
  end

  // load control from the read history
  localparam logic [1:0] KIND_FF = 2'd0;
  localparam logic [1:0] KIND_FS = 2'd1;
  localparam logic [1:0] KIND_SS = 2'd2;

  logic rotate_first_at [3:6];
  logic norm_first_at [1:5];

  always_comb begin
    for (int k = 3; k <= 6; k++) begin
      rotate_first_at[k] = past_read[k] && !past_second[k] && past_rotate[k];
    end
    for (int k = 1; k <= 5; k++) begin
      norm_first_at[k] = past_read[k] && !past_second[k] && !past_rotate[k];
    end
  end

  logic       load_rotate;
  logic [1:0] load_element;

  always_comb begin
    load_rotate = 1'b0;
    load_element = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (rotate_first_at[3+k]) begin
        load_rotate = 1'b1;
        load_element = 2'(k);
      end
    end
  end

  // frames 0 and 1 of a norm pass start late, because the first multiplier stage still
  // carries the last elements of the previous rotation in frame cycles 0 to 3
  logic       norm_early [1:5];
  logic       norm_late [1:5];
  logic       norm_later [1:5];
  logic       next_norm;
  logic [1:0] next_kind;
  logic       next_first_word;
  logic       load_norm;
  logic [1:0] load_kind;
  logic       load_first_word;
  logic       factor_a_second;
  logic       factor_b_first;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      norm_early[k] = norm_first_at[k] && !past_first_word[k] && !past_word_one[k];
      norm_late[k] = norm_first_at[k] && past_word_one[k];
      norm_later[k] = norm_first_at[k] && past_first_word[k];
    end
  end

  // decided a cycle ahead, so that the multiplier input select leaves a register
  always_comb begin
    next_norm = 1'b1;
    next_kind = KIND_FF;
    next_first_word = 1'b0;
    if (norm_later[3] || norm_late[2] || norm_early[1]) begin
      next_kind = KIND_FF;
      next_first_word = norm_later[3];
    end else if (norm_later[4] || norm_late[3] || norm_early[2]) begin
      next_kind = KIND_FS;
      next_first_word = norm_later[4];
    end else if (norm_later[5] || norm_late[4] || norm_early[3]) begin
      next_kind = KIND_SS;
      next_first_word = norm_later[5];
    end else begin
      next_norm = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_norm <= 1'b0;
    end else begin
      load_norm <= next_norm;
    end
  end

  always_ff @(posedge gclk) begin
    load_kind <= next_kind;
    load_first_word <= next_first_word;
    factor_a_second <= next_kind == KIND_SS;
    factor_b_first <= next_kind == KIND_FF;
  end

  // rotation operands
  logic signed [17:0] rotate_c;
  logic signed [17:0] rotate_s;
  logic signed [17:0] rotate_minus_s;
  logic               rotate_swap;
  logic               rotate_clock;
  logic               rotate_enable;

  assign rotate_enable = gate_enable && (rst || turn_rotate);

  clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (rotate_enable),
    .test_en (test_en),
    .gclk    (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotate_c <= rsp_c;
    rotate_s <= rsp_s;
    rotate_minus_s <= -rsp_s;
    rotate_swap <= swap;
  end

  logic signed [15:0] element_first;
  logic signed [15:0] element_second;
  logic signed [15:0] element_i;
  logic signed [15:0] element_j;

  always_comb begin
    case (load_element)
      2'd0: element_first = first_word[15:0];
      2'd1: element_first = first_word[31:16];
      2'd2: element_first = first_word[47:32];
      default: element_first = first_last;
    endcase
    element_second = second_word[16*load_element +: 16];
    element_i = rotate_swap ? element_second : element_first;
    element_j = rotate_swap ? element_first : element_second;
  end

  logic signed [15:0] operand_i;
  logic signed [15:0] operand_j;
  logic               operand_valid;
  logic [1:0]         operand_element;
  logic               operand_clock;
  logic               operand_enable;

  assign operand_enable = gate_enable && (rst || load_rotate);

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (operand_enable),
    .test_en (test_en),
    .gclk    (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_i <= element_i;
    operand_j <= element_j;
  end

  always_ff @(posedge gclk) begin
    operand_element <= load_element;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load_rotate;
    end
  end

  // multiplier inputs, rotation from the operand registers and norms straight from the lane input
  logic signed [15:0] factor_a [4];
  logic signed [17:0] factor_b [4];

  always_comb begin
    if (operand_valid) begin
      factor_a[0] = operand_i;
      factor_b[0] = rotate_c;
      factor_a[1] = operand_j;
      factor_b[1] = rotate_minus_s;
      factor_a[2] = operand_i;
      factor_b[2] = rotate_s;
      factor_a[3] = operand_j;
      factor_b[3] = rotate_c;
    end else begin
      for (int m = 0; m < 4; m++) begin
        factor_a[m] = factor_a_second ? second_word[16*m +: 16] : first_word[16*m +: 16];
        factor_b[m] = 18'(signed'(factor_b_first ? first_word[16*m +: 16] : second_word[16*m +: 16]));
      end
    end
  end

  // three-input carry-save adder, modulo 2^40
  function automatic logic [79:0] carry_save(input logic [39:0] x, input logic [39:0] y, input logic [39:0] z);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0]), 1'b0};
    carry_save = {sum, carry};
  endfunction

  // radix-4 booth product left as {sum, carry}, so the stage has no carry chain.
  // each row keeps its sign bit inverted and SIGN_ROWS adds back -2^17 for all nine rows, which avoids sign extension
  localparam logic [39:0] SIGN_ROWS = 40'h0555560000;

  function automatic logic [69:0] booth_product(input logic [15:0] a, input logic [17:0] b);
    logic [18:0] digits;
    logic [39:0] row [10];
    logic [39:0] correction;
    logic [17:0] magnitude;
    logic [17:0] term;
    logic        one;
    logic        two;
    logic        negative;
    logic [79:0] level_a;
    logic [79:0] level_b;
    logic [79:0] level_c;
    logic [79:0] level_d;
    logic [79:0] level_e;
    logic [79:0] level_f;
    logic [79:0] level_g;
    logic [79:0] level_h;

    digits = {b, 1'b0};
    correction = '0;
    for (int k = 0; k < 9; k++) begin
      one = digits[2*k+1] ^ digits[2*k];
      two = (digits[2*k+2] & ~digits[2*k+1] & ~digits[2*k]) | (~digits[2*k+2] & digits[2*k+1] & digits[2*k]);
      negative = digits[2*k+2];
      magnitude = one ? {a[15], a[15], a} : two ? {a[15], a, 1'b0} : 18'd0;
      term = magnitude ^ {18{negative}};
      row[k] = 40'({~term[17], term[16:0]}) << (2 * k);
      correction[2*k] = negative;
    end
    row[9] = SIGN_ROWS | correction;

    // ten rows to two in five levels
    level_a = carry_save(row[9], row[0], row[1]);
    level_b = carry_save(row[2], row[3], row[4]);
    level_c = carry_save(row[5], row[6], row[7]);
    level_d = carry_save(level_a[79:40], level_a[39:0], level_b[79:40]);
    level_e = carry_save(level_b[39:0], level_c[79:40], level_c[39:0]);
    level_f = carry_save(level_d[79:40], level_d[39:0], level_e[79:40]);
    level_g = carry_save(level_f[79:40], level_f[39:0], level_e[39:0]);
    level_h = carry_save(level_g[79:40], level_g[39:0], row[8]);
    booth_product = {level_h[74:40], level_h[34:0]};
  endfunction

  // multiply, each product left in carry-save form
  logic [34:0]        product_sum [4];
  logic [34:0]        product_carry [4];
  logic               partial_valid;
  logic               partial_rotate;
  logic [1:0]         partial_element;
  logic [1:0]         partial_kind;
  logic               partial_first_word;

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 4; m++) begin
      {product_sum[m], product_carry[m]} <= booth_product(factor_a[m], factor_b[m]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid || load_norm;
    end
  end

  always_ff @(posedge gclk) begin
    partial_rotate <= operand_valid;
    partial_element <= operand_element;
    partial_kind <= load_kind;
    partial_first_word <= load_first_word;
  end

  // dot products of two, the rotated pair or half of a norm term
  logic [79:0]        dot_low_first;
  logic [79:0]        dot_low_second;
  logic [79:0]        dot_high_first;
  logic [79:0]        dot_high_second;
  logic signed [34:0] dot_low;
  logic signed [34:0] dot_high;
  logic               dot_valid;
  logic               dot_rotate;
  logic [1:0]         dot_element;
  logic [1:0]         dot_kind;
  logic               dot_first_word;

  assign dot_low_first = carry_save(40'(product_sum[0]), 40'(product_carry[0]), 40'(product_sum[1]));
  assign dot_low_second = carry_save(dot_low_first[79:40], dot_low_first[39:0], 40'(product_carry[1]));
  assign dot_high_first = carry_save(40'(product_sum[2]), 40'(product_carry[2]), 40'(product_sum[3]));
  assign dot_high_second = carry_save(dot_high_first[79:40], dot_high_first[39:0], 40'(product_carry[3]));

  always_ff @(posedge gclk) begin
    dot_low <= dot_low_second[74:40] + dot_low_second[34:0];
    dot_high <= dot_high_second[74:40] + dot_high_second[34:0];
    dot_rotate <= partial_rotate;
    dot_element <= partial_element;
    dot_kind <= partial_kind;
    dot_first_word <= partial_first_word;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= partial_valid;
    end
  end

  // norm accumulators, one adder for the three sums
  logic signed [39:0] sum_ff;
  logic signed [39:0] sum_fs;
  logic signed [39:0] sum_ss;
  logic signed [39:0] sum_base;
  logic [79:0]        sum_terms;
  logic signed [39:0] sum_next;
  logic               norm_update;
  logic               sum_ff_clock;
  logic               sum_fs_clock;
  logic               sum_ss_clock;
  logic               sum_ff_enable;
  logic               sum_fs_enable;
  logic               sum_ss_enable;

  always_comb begin
    case (dot_kind)
      KIND_FF: sum_base = sum_ff;
      KIND_FS: sum_base = sum_fs;
      default: sum_base = sum_ss;
    endcase
    if (dot_first_word) begin
      sum_base = 40'sd0;
    end
  end

  assign sum_terms = carry_save(sum_base, 40'(dot_low), 40'(dot_high));
  assign sum_next = sum_terms[79:40] + sum_terms[39:0];
  assign norm_update = dot_valid && !dot_rotate;

  assign sum_ff_enable = gate_enable && (rst || (norm_update && dot_kind == KIND_FF));

  clock_gate u_sum_ff_gate (
    .clk     (clk),
    .en      (sum_ff_enable),
    .test_en (test_en),
    .gclk    (sum_ff_clock)
  );

  assign sum_fs_enable = gate_enable && (rst || (norm_update && dot_kind == KIND_FS));

  clock_gate u_sum_fs_gate (
    .clk     (clk),
    .en      (sum_fs_enable),
    .test_en (test_en),
    .gclk    (sum_fs_clock)
  );

  assign sum_ss_enable = gate_enable && (rst || (norm_update && dot_kind != KIND_FF && dot_kind != KIND_FS));

  clock_gate u_sum_ss_gate (
    .clk     (clk),
    .en      (sum_ss_enable),
    .test_en (test_en),
    .gclk    (sum_ss_clock)
  );

  always_ff @(posedge sum_ff_clock) begin
    sum_ff <= sum_next;
  end

  always_ff @(posedge sum_fs_clock) begin
    sum_fs <= sum_next;
  end

  always_ff @(posedge sum_ss_clock) begin
    sum_ss <= sum_next;
  end

  assign alpha_i = swap ? sum_ss : sum_ff;
  assign alpha_j = swap ? sum_ff : sum_ss;
  assign norm_i = column_i;
  assign norm_j = column_j;

  // round to nearest with ties away from zero, then saturate
  function automatic logic [15:0] round_saturate(input logic signed [34:0] value);
    logic signed [18:0] shifted;
    shifted = 19'((value + (value < 0 ? 35'sd32767 : 35'sd32768)) >>> 16);
    if (shifted > 19'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = shifted[15:0];
    end
  endfunction

  logic [15:0] result_i;
  logic [15:0] result_j;
  logic [15:0] result_first;
  logic [15:0] result_second;
  logic [47:0] part_first;
  logic [47:0] part_second;
  logic [63:0] write_first;
  logic [63:0] write_other;
  logic        result_update;
  logic        write_clock;
  logic        write_enable;

  assign result_i = round_saturate(dot_low);
  assign result_j = round_saturate(dot_high);
  assign result_first = rotate_swap ? result_j : result_i;
  assign result_second = rotate_swap ? result_i : result_j;
  assign result_update = dot_valid && dot_rotate;

  // elements 0 to 2 wait in part_*, element 3 completes the write words
  for (genvar e = 0; e < 3; e++) begin : gen_part
    logic        part_clock;
    logic        part_enable;
    logic [15:0] first;
    logic [15:0] second;

    assign part_enable = gate_enable && (rst || (result_update && dot_element == 2'(e)));

    clock_gate u_part_gate (
      .clk     (clk),
      .en      (part_enable),
      .test_en (test_en),
      .gclk    (part_clock)
    );

    always_ff @(posedge part_clock) begin
      first <= result_first;
      second <= result_second;
    end

    assign part_first[16*e +: 16] = first;
    assign part_second[16*e +: 16] = second;
  end

  assign write_enable = gate_enable && (rst || (result_update && dot_element == 2'd3));

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (test_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_first <= {result_first, part_first};
    write_other <= {result_second, part_second};
  end

  assign bank_wdata = write_second ? write_other : write_first;

  // parameter request
  always_ff @(posedge gclk) begin
    if (rst) begin
      req_valid <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      req_valid <= running && !norm_only && timer == REQUEST_AT;
      norm_valid <= running && norm_only && timer == REQUEST_AT;
    end
  end

  assign req_op = 2'd0;
  assign req_id = req_valid ? 3'(LANE) : 3'd0;
  assign req_a = req_valid ? {12'd0, alpha_i} : 52'd0;
  assign req_b = req_valid ? alpha_j : 40'd0;
  assign req_g = req_valid ? sum_fs : 40'd0;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst) begin
      assert (gate_enable) else $error("lane %0d: clock gate closed during reset", LANE);
      assert (pair_enable && first_enable && second_enable && last_enable) else $error("lane %0d: input gate closed during reset", LANE);
      assert (rotate_enable && operand_enable) else $error("lane %0d: operand gate closed during reset", LANE);
      assert (sum_ff_enable && sum_fs_enable && sum_ss_enable) else $error("lane %0d: accumulator gate closed during reset", LANE);
      assert (gen_part[0].part_enable && gen_part[1].part_enable && gen_part[2].part_enable && write_enable) else $error("lane %0d: write word gate closed during reset", LANE);
    end else if (!$isunknown(rst)) begin
      assert (!(go && running)) else $error("lane %0d: step start while a pair runs", LANE);
      assert (!(write_due && read_due)) else $error("lane %0d: read and write-back in one cycle", LANE);
      assert (!(operand_valid && load_norm)) else $error("lane %0d: multiplier claimed twice", LANE);
      if (running && !norm_only && timer == RESPONSE_AT) begin
        assert (response_here) else $error("lane %0d: no parameter response 32 cycles after the request", LANE);
      end
    end
  end
`endif

endmodule
