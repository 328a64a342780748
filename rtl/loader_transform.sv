module loader_transform (
  input  logic        clk,
  input  logic        gclk,
  input  logic        gate_enable,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        shift_in,
  input  logic [31:0] sample_in,

  input  logic        start,
  input  logic [1:0]  slot,
  output logic        done,
  output logic [4:0]  exponent,

  output logic        ld_req,
  output logic [2:0]  ld_bank,
  output logic [6:0]  ld_addr,
  output logic [63:0] ld_wdata,
  input  logic        ld_gnt
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    MAX      = 3'd1,
    SCALE    = 3'd2,
    WRITE    = 3'd3,
    IDENTITY = 3'd4
  } phase_t;

  phase_t phase;
  logic   identity_phase;

  logic [31:0] buffer [40];

  logic       issuing;
  logic [7:0] step_select;
  logic       step_half;
  logic [5:0] step_k;
  logic       step_valid;
  logic       step_last;
  logic       advance;
  logic       rotate;
  logic       buffer_enable;
  logic       buffer_clock;
  logic       stage_enable;
  logic       stage_clock;
  logic       word_enable;
  logic       word_clock;

  logic [31:0] near_sample;
  logic [31:0] far_sample;

  logic        s1_valid;
  logic        s1_max;
  logic        s1_half;
  logic        s1_zero;
  logic [31:0] s1_near;
  logic [31:0] s1_far;

  logic               s2_valid;
  logic               s2_max;
  logic               s2_half;
  logic               s2_zero;
  logic signed [16:0] s2_sum_re;
  logic signed [16:0] s2_sum_im;
  logic signed [16:0] s2_diff_re;
  logic signed [16:0] s2_diff_im;

  logic               s3_valid;
  logic signed [17:0] s3_lo;
  logic signed [17:0] s3_hi;

  logic               s4_valid;
  logic signed [17:0] s4_lo;
  logic signed [17:0] s4_hi;

  logic        s5_valid;
  logic [15:0] s5_lo;
  logic [15:0] s5_hi;

  logic [16:0] magnitude;
  logic [16:0] magnitude_next;
  logic [4:0]  magnitude_bits;
  logic        scale_right;
  logic [2:0]  right_amount;
  logic [3:0]  left_amount;
  logic [3:0]  round_half;

  logic [63:0] word_lo;
  logic [63:0] word_hi;
  logic [1:0]  fill;
  logic        pending_lo;
  logic        pending_hi;
  logic [2:0]  write_m;
  logic [3:0]  write_word;

  logic [3:0] identity_column;
  logic [1:0] identity_word;
  logic [3:0] identity_row;
  logic [63:0] identity_data;
  logic [6:0] identity_addr;
  logic [6:0] data_addr;

  logic [6:0] slot_base;
  logic       pipeline_empty;

  // step sequence
  assign advance = !(pending_lo || pending_hi);
  assign rotate = shift_in || (advance && issuing);
  assign step_valid = issuing && ((phase == WRITE && step_half) ? (step_k < 6'd27) : (step_k < 6'd25));
  assign step_last = (step_k == 6'd39) && step_select[7] && (phase == MAX || step_half);
  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= IDLE;
      issuing <= 1'b0;
      identity_phase <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MAX;
            issuing <= 1'b1;
          end
        end
        MAX: begin
          if (step_last) begin
            phase <= SCALE;
            issuing <= 1'b0;
          end
        end
        SCALE: begin
          if (pipeline_empty) begin
            phase <= WRITE;
            issuing <= 1'b1;
          end
        end
        WRITE: begin
          if (advance && step_last) begin
            issuing <= 1'b0;
          end
          if (!issuing && pipeline_empty && advance) begin
            phase <= IDENTITY;
            identity_phase <= 1'b1;
          end
        end
        IDENTITY: begin
          if (ld_gnt && identity_column == 4'd15 && identity_word == 2'd3) begin
            phase <= IDLE;
            identity_phase <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          identity_phase <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!issuing) begin
      step_select <= 8'd1;
      step_half <= 1'b0;
      step_k <= 6'd0;
    end else if (advance) begin
      if (step_k == 6'd39) begin
        step_k <= 6'd0;
        if (phase == MAX || step_half) begin
          step_select <= {step_select[6:0], step_select[7]};
        end
        if (phase == WRITE) begin
          step_half <= !step_half;
        end
      end else begin
        step_k <= step_k + 6'd1;
      end
    end
  end

  // sample ring, x[k] at position 0
  // One gate serves the whole ring because every rotation moves all 40 samples. The loader's
  // own enable is folded into each gate here, so that no gate is clocked from another gate.
  assign buffer_enable = gate_enable && (rotate || rst);

  clock_gate u_buffer_clock_gate (
    .clk     (clk),
    .en      (buffer_enable),
    .test_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    for (int i = 0; i < 39; i++) begin
      buffer[i] <= buffer[i+1];
    end
    buffer[39] <= shift_in ? sample_in : buffer[0];
  end

  // pipeline clock gates
  assign stage_enable = gate_enable && (advance || rst);
  assign word_enable = gate_enable && ((advance && s5_valid) || rst);

  clock_gate u_stage_clock_gate (
    .clk     (clk),
    .en      (stage_enable),
    .test_en (scan_en),
    .gclk    (stage_clock)
  );

  clock_gate u_word_clock_gate (
    .clk     (clk),
    .en      (word_enable),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  // stage 1: x[k+m] and x[k+15-m]
  // The column is kept one-hot because its select fans out to 64 ring read muxes.
  always_comb begin
    near_sample = '0;
    far_sample = '0;
    for (int m = 0; m < 8; m++) begin
      near_sample = near_sample | (buffer[m] & {32{step_select[m]}});
      far_sample = far_sample | (buffer[15 - m] & {32{step_select[m]}});
    end
  end

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    s1_max <= phase == MAX;
    s1_half <= step_half;
    s1_zero <= step_k >= 6'd25;
    s1_near <= near_sample;
    s1_far <= far_sample;
  end

  // stage 2: sum and difference
  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    s2_max <= s1_max;
    s2_half <= s1_half;
    s2_zero <= s1_zero;
    s2_sum_re <= 17'(signed'(s1_near[15:0])) + 17'(signed'(s1_far[15:0]));
    s2_sum_im <= 17'(signed'(s1_near[31:16])) + 17'(signed'(s1_far[31:16]));
    s2_diff_re <= 17'(signed'(s1_near[15:0])) - 17'(signed'(s1_far[15:0]));
    s2_diff_im <= 17'(signed'(s1_near[31:16])) - 17'(signed'(s1_far[31:16]));
  end

  // stage 3: largest magnitude as an or of all magnitudes, or the element pair
  assign magnitude_next = magnitude
                        | 17'(s2_sum_re < 0 ? -s2_sum_re : s2_sum_re)
                        | 17'(s2_sum_im < 0 ? -s2_sum_im : s2_sum_im)
                        | 17'(s2_diff_re < 0 ? -s2_diff_re : s2_diff_re)
                        | 17'(s2_diff_im < 0 ? -s2_diff_im : s2_diff_im);

  always_ff @(posedge gclk) begin
    if (phase == IDLE) begin
      magnitude <= 17'd0;
    end else if (s2_valid && s2_max) begin
      magnitude <= magnitude_next;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !s2_max;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (s2_zero) begin
      s3_lo <= 18'sd0;
      s3_hi <= 18'sd0;
    end else if (s2_half) begin
      s3_lo <= -18'(s2_sum_im);
      s3_hi <= 18'(s2_diff_re);
    end else begin
      s3_lo <= 18'(s2_sum_re);
      s3_hi <= 18'(s2_diff_im);
    end
  end

  // block exponent
  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (magnitude[i]) begin
        magnitude_bits = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      exponent <= 5'd0;
      scale_right <= 1'b0;
      right_amount <= 3'd0;
      left_amount <= 4'd0;
      round_half <= 4'd0;
    end else if (phase == SCALE && pipeline_empty) begin
      if (magnitude_bits == 5'd0) begin
        exponent <= 5'd0;
        scale_right <= 1'b0;
        left_amount <= 4'd0;
      end else if (magnitude_bits > 5'd13) begin
        exponent <= magnitude_bits - 5'd13;
        scale_right <= 1'b1;
        right_amount <= 3'(magnitude_bits - 5'd13);
        round_half <= 4'd1 << (magnitude_bits - 5'd14);
      end else begin
        exponent <= magnitude_bits - 5'd13;
        scale_right <= 1'b0;
        left_amount <= 4'(5'd13 - magnitude_bits);
      end
    end
  end

  // stage 4: round to nearest, ties away from zero
  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (scale_right) begin
      s4_lo <= s3_lo + 18'(round_half) - 18'(s3_lo < 0);
      s4_hi <= s3_hi + 18'(round_half) - 18'(s3_hi < 0);
    end else begin
      s4_lo <= s3_lo;
      s4_hi <= s3_hi;
    end
  end

  // stage 5: shift to the block exponent
  always_ff @(posedge stage_clock) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    if (scale_right) begin
      s5_lo <= 16'(s4_lo >>> right_amount);
      s5_hi <= 16'(s4_hi >>> right_amount);
    end else begin
      s5_lo <= 16'(s4_lo <<< left_amount);
      s5_hi <= 16'(s4_hi <<< left_amount);
    end
  end

  // word assembly, column m in the low word and column 8+m in the high word
  always_ff @(posedge word_clock) begin
    word_lo <= {s5_lo, word_lo[63:16]};
    word_hi <= {s5_hi, word_hi[63:16]};
  end

  always_ff @(posedge gclk) begin
    if (rst || phase == IDLE) begin
      fill <= 2'd0;
      pending_lo <= 1'b0;
      pending_hi <= 1'b0;
      write_m <= 3'd0;
      write_word <= 4'd0;
    end else begin
      if (advance && s5_valid) begin
        fill <= fill + 2'd1;
        if (fill == 2'd3) begin
          pending_lo <= 1'b1;
          pending_hi <= 1'b1;
        end
      end
      if (ld_gnt && pending_lo) begin
        pending_lo <= 1'b0;
      end else if (ld_gnt && pending_hi) begin
        pending_hi <= 1'b0;
        if (write_word == 4'd12) begin
          write_word <= 4'd0;
          write_m <= write_m + 3'd1;
        end else begin
          write_word <= write_word + 4'd1;
        end
      end
    end
  end

  // identity rows of V
  always_ff @(posedge gclk) begin
    if (phase != IDENTITY) begin
      identity_column <= 4'd0;
      identity_word <= 2'd0;
    end else if (ld_gnt) begin
      identity_word <= identity_word + 2'd1;
      if (identity_word == 2'd3) begin
        identity_column <= identity_column + 4'd1;
      end
    end
  end

  assign identity_row = {identity_word, 2'd0};
  assign identity_data = {
    (identity_row + 4'd3 == identity_column) ? 16'h4000 : 16'h0000,
    (identity_row + 4'd2 == identity_column) ? 16'h4000 : 16'h0000,
    (identity_row + 4'd1 == identity_column) ? 16'h4000 : 16'h0000,
    (identity_row == identity_column) ? 16'h4000 : 16'h0000
  };

  // store write port
  // identity_phase is a decoded copy of phase == IDENTITY, so that the 64-bit data select starts at a flop.
  assign slot_base = (slot == 2'd2) ? 7'd68 : ((slot == 2'd1) ? 7'd34 : 7'd0);
  assign ld_req = pending_lo || pending_hi || identity_phase;

  assign identity_addr = slot_base + (identity_column >= 4'd8 ? 7'd30 : 7'd13) + {5'd0, identity_word};
  assign data_addr = slot_base + (pending_lo ? 7'd0 : 7'd17) + {3'd0, write_word};
  assign ld_bank = identity_phase ? 3'(identity_column) : write_m;
  assign ld_addr = identity_phase ? identity_addr : data_addr;
  assign ld_wdata = identity_phase ? identity_data : (pending_lo ? word_lo : word_hi);

  assign done = identity_phase && ld_gnt && (identity_column == 4'd15) && (identity_word == 2'd3);

  // R8: the gates are open while the domain is in reset
  always @(posedge clk) begin
    if (rst) begin
      assert (buffer_enable && stage_enable && word_enable)
        else $error("transform clock gate closed during reset");
    end
  end

endmodule
