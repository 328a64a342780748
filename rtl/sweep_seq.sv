module sweep_seq #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  output logic                slot_free,
  output logic [1:0]          slot_free_id,
  input  logic                slot_claim,
  input  logic                load_done,
  input  logic [15:0]         load_tag,
  input  logic [7:0]          load_thr,
  input  logic [2:0]          load_cap,
  input  logic [4:0]          load_exp,
  input  logic                load_malformed,

  output logic [LANES-1:0]    lane_go,
  output logic [LANES-1:0]    lane_desc_valid,
  output logic [4*LANES-1:0]  lane_desc_i,
  output logic [4*LANES-1:0]  lane_desc_j,
  output logic [LANES-1:0]    lane_desc_swap,
  output logic                lane_norm_only,
  output logic [1:0]          lane_slot,
  input  logic [LANES-1:0]    lane_take,
  input  logic [LANES-1:0]    lane_done,
  input  logic [LANES-1:0]    lane_rotated,
  input  logic [LANES-1:0]    lane_norm_valid,
  input  logic [4*LANES-1:0]  lane_norm_i,
  input  logic [4*LANES-1:0]  lane_norm_j,
  input  logic [40*LANES-1:0] lane_alpha_i,
  input  logic [40*LANES-1:0] lane_alpha_j,

  output logic                pn_start,
  output logic [1:0]          pn_slot,
  output logic [15:0]         pn_tag,
  output logic [7:0]          pn_thr,
  output logic [4:0]          pn_exp,
  output logic [2:0]          pn_sweeps,
  output logic                pn_malformed,
  output logic [16*40-1:0]    pn_alpha,
  input  logic                pn_done
);

  localparam int SLOTS = 3;
  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_LOADING = 3'd1;
  localparam logic [2:0] SLOT_LOADED = 3'd2;
  localparam logic [2:0] SLOT_ROTATING = 3'd3;
  localparam logic [2:0] SLOT_PENCIL = 3'd4;
  localparam logic [3:0] LAST_STEP = 4'd14;
  localparam logic [3:0] NORM_STEP = 4'd15;
  localparam logic [3:0] STEP_DRAIN = 4'd11;

  // slot states
  logic [2:0]  slot_state [SLOTS];
  logic [1:0]  loading_slot;
  logic [15:0] slot_tag [SLOTS];
  logic [7:0]  slot_thr [SLOTS];
  logic [2:0]  slot_cap [SLOTS];
  logic [4:0]  slot_exp [SLOTS];
  logic        slot_malformed [SLOTS];

  always_comb begin
    slot_free = 1'b0;
    slot_free_id = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_FREE) begin
        slot_free = 1'b1;
        slot_free_id = 2'(s);
      end
    end
  end

  // loaded slots in load order
  logic [1:0] queue [SLOTS];
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign queue_push = load_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (queue_push) begin
      queue[queue_pop ? queue_count - 2'd1 : queue_count] <= loading_slot;
    end
  end

  // sequencer states
  typedef enum logic [1:0] {
    IDLE,
    START,
    STEP
  } state_t;

  state_t     state;
  logic       pencil_busy;
  logic [1:0] phase;
  logic [3:0] step;
  logic [2:0] sweeps;
  logic [2:0] cap;
  logic       rotated_in_sweep;
  logic       finish;
  logic [LANES-1:0] done_mask;
  logic       all_done;
  logic [3:0] drain;
  logic       go;
  logic       finishing;
  logic       step_ready;
  logic       launch;
  logic [2:0] sweeps_next;

  assign launch = state == IDLE && queue_count != 2'd0 && !pencil_busy;
  assign queue_pop = launch;
  assign finishing = state == STEP && !all_done && (done_mask | lane_done) == {LANES{1'b1}};
  assign step_ready = state == STEP && all_done && drain <= 4'd1 && phase == 2'd3;
  assign go = (state == START && !pn_malformed) || (step_ready && !finish);
  assign sweeps_next = sweeps + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pencil_busy <= 1'b0;
      pn_start <= 1'b0;
      step <= 4'd0;
      finish <= 1'b0;
      all_done <= 1'b0;
      done_mask <= '0;
    end else begin
      pn_start <= 1'b0;
      if (pn_done) begin
        pencil_busy <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (launch) begin
            state <= START;
          end
        end
        START: begin
          if (pn_malformed) begin
            pn_start <= 1'b1;
            pencil_busy <= 1'b1;
            state <= IDLE;
          end else begin
            state <= STEP;
          end
        end
        default: begin
          if (finishing) begin
            all_done <= 1'b1;
            if (step == NORM_STEP) begin
              finish <= 1'b1;
              step <= 4'd0;
            end else if (step == LAST_STEP && (!rotated_in_sweep || sweeps_next == cap)) begin
              step <= NORM_STEP;
            end else if (step == LAST_STEP) begin
              step <= 4'd0;
            end else begin
              step <= step + 4'd1;
            end
          end
          if (step_ready && finish) begin
            pn_start <= 1'b1;
            pencil_busy <= 1'b1;
            finish <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
      if (go) begin
        all_done <= 1'b0;
        done_mask <= '0;
      end else if (state == STEP) begin
        done_mask <= done_mask | lane_done;
      end
    end
  end

  // sweep count and convergence
  always_ff @(posedge clk) begin
    if (rst || launch) begin
      sweeps <= 3'd0;
      rotated_in_sweep <= 1'b0;
    end else if (finishing && step == LAST_STEP) begin
      sweeps <= sweeps_next;
      rotated_in_sweep <= 1'b0;
    end else if (|lane_rotated) begin
      rotated_in_sweep <= 1'b1;
    end
  end

  // frame phase and step drain
  always_ff @(posedge clk) begin
    if (state == START) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 4'd0;
    end else if (|lane_done) begin
      drain <= STEP_DRAIN;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // slot bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
    end else begin
      if (slot_claim) begin
        slot_state[slot_free_id] <= SLOT_LOADING;
      end
      if (load_done) begin
        slot_state[loading_slot] <= SLOT_LOADED;
      end
      if (launch) begin
        slot_state[queue[0]] <= SLOT_ROTATING;
      end
      if (pn_start) begin
        slot_state[pn_slot] <= SLOT_PENCIL;
      end
      if (pn_done) begin
        slot_state[pn_slot] <= SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_claim) begin
      loading_slot <= slot_free_id;
    end
  end

  // slot records, each behind its own gate
  logic [SLOTS-1:0] slot_enable;

  for (genvar g = 0; g < SLOTS; g++) begin : gen_slot
    logic        record_clock;
    logic [15:0] tag;
    logic [7:0]  thr;
    logic [2:0]  cap;
    logic [4:0]  exp;
    logic        malformed;

    assign slot_enable[g] = rst || (load_done && loading_slot == 2'(g));

    clock_gate u_record_gate (
      .clk     (clk),
      .en      (slot_enable[g]),
      .test_en (test_en),
      .gclk    (record_clock)
    );

    always_ff @(posedge record_clock) begin
      tag <= load_tag;
      thr <= load_thr;
      cap <= load_cap;
      exp <= load_exp;
      malformed <= load_malformed;
    end

    assign slot_tag[g] = tag;
    assign slot_thr[g] = thr;
    assign slot_cap[g] = cap;
    assign slot_exp[g] = exp;
    assign slot_malformed[g] = malformed;
  end

  // detection record for the pencil unit, held until the next launch
  always_ff @(posedge clk) begin
    if (rst) begin
      pn_slot <= 2'd0;
      pn_malformed <= 1'b0;
    end else if (launch) begin
      pn_slot <= queue[0];
      pn_malformed <= slot_malformed[queue[0]];
    end
  end

  logic launch_clock;
  logic launch_enable;

  assign launch_enable = rst || launch;

  clock_gate u_launch_gate (
    .clk     (clk),
    .en      (launch_enable),
    .test_en (test_en),
    .gclk    (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    pn_tag <= slot_tag[queue[0]];
    pn_thr <= slot_thr[queue[0]];
    pn_exp <= slot_exp[queue[0]];
    cap <= slot_cap[queue[0]];
  end

  assign pn_sweeps = sweeps;
  assign lane_slot = pn_slot;

  // pair issue
  logic [2:0] issued [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || finishing) begin
        issued[l] <= 3'd0;
      end else if (lane_take[l]) begin
        issued[l] <= issued[l] + 3'd1;
      end
    end
  end

  logic [3:0] order_i [LANES];
  logic [3:0] order_j [LANES];
  logic       order_swap [LANES];
  logic [4:0] pair_index [LANES];

  genvar g;
  generate
    for (g = 0; g < LANES; g++) begin : gen_issue
      assign pair_index[g] = 5'(g) + 5'(LANES) * 5'(issued[g]);

      sweep_order #(
        .LANES (LANES)
      ) u_order (
        .index    ({step, pair_index[g][2:0]}),
        .column_i (order_i[g]),
        .column_j (order_j[g]),
        .swap     (order_swap[g])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_desc_valid[l] <= pair_index[l] < 5'd8;
      lane_desc_i[4*l +: 4] <= order_i[l];
      lane_desc_j[4*l +: 4] <= order_j[l];
      lane_desc_swap[l] <= order_swap[l];
    end
    lane_norm_only <= step == NORM_STEP;
  end

  // lane l starts l cycles after lane 0 so that each lane keeps its own frame phase
  logic [LANES-1:1] go_delay;

  always_ff @(posedge clk) begin
    for (int l = 1; l < LANES; l++) begin
      go_delay[l] <= rst ? 1'b0 : l == 1 ? go : go_delay[l-1];
    end
  end

  assign lane_go = {go_delay, go};

  // column norms of the norm-only step, pair (2k, 2k + 1) runs on lane k mod LANES
  logic [7:0] alpha_enable;

  for (genvar k = 0; k < 8; k++) begin : gen_alpha
    logic        alpha_clock;
    logic [39:0] alpha_even;
    logic [39:0] alpha_odd;

    assign alpha_enable[k] = rst || (lane_norm_valid[k % LANES] && lane_norm_i[4*(k % LANES) +: 4] == 4'(2 * k));

    clock_gate u_alpha_gate (
      .clk     (clk),
      .en      (alpha_enable[k]),
      .test_en (test_en),
      .gclk    (alpha_clock)
    );

    always_ff @(posedge alpha_clock) begin
      alpha_even <= lane_alpha_i[40*(k % LANES) +: 40];
      alpha_odd <= lane_alpha_j[40*(k % LANES) +: 40];
    end

    assign pn_alpha[80*k +: 80] = {alpha_odd, alpha_even};
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst) begin
      assert (&slot_enable && launch_enable && &alpha_enable) else $error("sequencer clock gate closed during reset");
    end else if (!$isunknown(rst)) begin
      assert (!(slot_claim && !slot_free)) else $error("slot claimed while none is free");
      assert (!(queue_push && queue_count == 2'd3)) else $error("loaded queue overflow");
      if (load_done) begin
        assert (slot_state[loading_slot] == SLOT_LOADING) else $error("load done for a slot that is not loading");
      end
      if (pn_done) begin
        assert (slot_state[pn_slot] == SLOT_PENCIL) else $error("pencil done without a detection");
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_norm_valid[l]) begin
          assert (lane_norm_j[4*l +: 4] == lane_norm_i[4*l +: 4] + 4'd1) else $error("norm-only pair of lane %0d is not (2k, 2k + 1)", l);
        end
      end
      if (state == STEP && !all_done) begin
        assert ((done_mask & lane_done) == '0) else $error("lane finished a step twice");
      end
    end
  end
`endif

endmodule
