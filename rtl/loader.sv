module loader
  import swale_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         flush_req,
  output logic         flush_ack,
  output logic         fifo_hold,
  output logic         fifo_clear,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [128:0] fifo_data,

  input  logic         slot_free,
  input  logic [1:0]   slot_free_id,
  output logic         slot_claim,
  output logic         load_done,
  output logic [15:0]  load_tag,
  output logic [7:0]   load_thr,
  output logic [2:0]   load_cap,
  output logic [4:0]   load_exp,
  output logic         load_malformed,

  output logic         ld_req,
  output logic [2:0]   ld_bank,
  output logic [6:0]   ld_addr,
  output logic [63:0]  ld_wdata,
  input  logic         ld_gnt
);

  typedef enum logic [2:0] {
    HEADER    = 3'd0,
    PAYLOAD   = 3'd1,
    DISCARD   = 3'd2,
    SKIP      = 3'd3,
    CLAIM     = 3'd4,
    TRANSFORM = 3'd5,
    DONE      = 3'd6
  } parse_state_t;

  logic request_sync;
  logic flush_seen;
  logic flush_wait;
  logic flush;

  logic gate_enable;
  logic gclk;
  logic beat_load;
  logic beat_enable;
  logic beat_clock;
  logic record_header;
  logic field_enable;
  logic field_clock;

  parse_state_t state;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         consume;
  logic [7:0]   beat_type;
  logic [1:0]   sample_index;
  logic [3:0]   payload_count;

  logic [7:0] config_thr;
  logic [2:0] config_cap;
  logic [2:0] new_cap;

  logic [1:0] slot;
  logic       enter_claim;
  logic       claim_armed;
  logic       transform_start;
  logic       transform_done;
  logic [4:0] exponent;
  logic       transform_req;
  logic       shift_in;
  logic [31:0] sample_in;

  // flush from the front-end domain
  sync_bits #(.WIDTH(1), .STAGES(3)) u_request_sync (
    .clk (clk),
    .d   (flush_req),
    .q   (request_sync)
  );

  // the acknowledge trails the request by two cycles, so the cleared read pointer reaches the front end first
  always_ff @(posedge clk) begin
    flush_seen <= request_sync;
    flush_ack <= flush_seen;
  end

  // after a core reset the read side stays flushed until the front end has asked for a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_wait <= 1'b1;
    end else if (request_sync) begin
      flush_wait <= 1'b0;
    end
  end

  assign flush = rst || flush_wait || request_sync || flush_seen || flush_ack;

  // the read pointer is cleared only while the front end has stopped writing
  assign fifo_hold = flush;
  assign fifo_clear = request_sync;

  // clock gate
  assign gate_enable = rst || flush || fifo_valid || beat_valid || state == CLAIM || state == TRANSFORM || state == DONE;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // beat register
  assign beat_type = beat_data[7:0];
  assign new_cap = beat_data[18:16];

  always_comb begin
    case (state)
      HEADER, DISCARD, SKIP: consume = beat_valid && !flush;
      PAYLOAD: consume = beat_valid && !flush && sample_index == 2'd3;
      default: consume = 1'b0;
    endcase
  end

  assign fifo_ready = !flush && (!beat_valid || consume);

  always_ff @(posedge gclk) begin
    if (rst || flush) begin
      beat_valid <= 1'b0;
    end else if (fifo_ready) begin
      beat_valid <= fifo_valid;
    end
  end

  assign beat_load = fifo_ready && fifo_valid;
  assign beat_enable = gate_enable && (beat_load || rst);

  clock_gate u_beat_clock_gate (
    .clk     (clk),
    .en      (beat_enable),
    .test_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= fifo_data[127:0];
    beat_last <= fifo_data[128];
  end

  // packet parser
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= HEADER;
    end else if (flush && (state == PAYLOAD || state == DISCARD || state == SKIP)) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (consume) begin
            if (beat_type == TYPE_RECORD) begin
              if (beat_last) begin
                state <= CLAIM;
              end else begin
                state <= PAYLOAD;
              end
            end else if (!beat_last) begin
              state <= SKIP;
            end
          end
        end
        PAYLOAD: begin
          if (consume) begin
            if (beat_last) begin
              state <= CLAIM;
            end else if (payload_count == 4'd9) begin
              state <= DISCARD;
            end
          end
        end
        DISCARD: begin
          if (consume && beat_last) begin
            state <= CLAIM;
          end
        end
        SKIP: begin
          if (consume && beat_last) begin
            state <= HEADER;
          end
        end
        CLAIM: begin
          if (claim_armed) begin
            if (load_malformed) begin
              state <= DONE;
            end else begin
              state <= TRANSFORM;
            end
          end
        end
        TRANSFORM: begin
          if (transform_done) begin
            state <= DONE;
          end
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || state == HEADER) begin
      sample_index <= 2'd0;
      payload_count <= 4'd0;
    end else if (shift_in) begin
      sample_index <= sample_index + 2'd1;
      if (sample_index == 2'd3) begin
        payload_count <= payload_count + 4'd1;
      end
    end
  end

  // record fields, fixed at the header
  assign record_header = state == HEADER && consume && beat_type == TYPE_RECORD;
  assign field_enable = gate_enable && (record_header || rst);

  clock_gate u_field_clock_gate (
    .clk     (clk),
    .en      (field_enable),
    .test_en (scan_en),
    .gclk    (field_clock)
  );

  always_ff @(posedge field_clock) begin
    load_tag <= beat_data[31:16];
    load_thr <= config_thr;
    load_cap <= config_cap;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      load_malformed <= 1'b0;
    end else if (record_header) begin
      load_malformed <= beat_last;
    end else if (state == PAYLOAD && consume && (beat_last != (payload_count == 4'd9))) begin
      load_malformed <= 1'b1;
    end
  end

  // configuration register
  always_ff @(posedge gclk) begin
    if (rst) begin
      config_thr <= DEFAULT_THRESHOLD;
      config_cap <= DEFAULT_CAP;
    end else if (state == HEADER && consume && beat_type == TYPE_CONFIG && beat_last && new_cap != 3'd0 && new_cap != 3'd7) begin
      config_thr <= beat_data[15:8];
      config_cap <= new_cap;
    end
  end

  // slot claim, registered
  // A free slot stays free until the loader claims it, so slot_free seen on entry to CLAIM
  // still holds in the next cycle. A record that enters CLAIM with no slot free claims one
  // cycle after slot_free rises.
  assign enter_claim = consume && beat_last && (state == PAYLOAD || state == DISCARD || (state == HEADER && beat_type == TYPE_RECORD));

  always_ff @(posedge gclk) begin
    if (rst) begin
      claim_armed <= 1'b0;
    end else begin
      claim_armed <= slot_free && (enter_claim || (state == CLAIM && !claim_armed));
    end
  end

  assign slot_claim = claim_armed && !rst;
  assign transform_start = slot_claim && !load_malformed;
  assign load_done = state == DONE && !rst;
  assign load_exp = load_malformed ? 5'd0 : exponent;

  always_ff @(posedge gclk) begin
    if (slot_claim) begin
      slot <= slot_free_id;
    end
  end

  // samples into the transform. A flush is left out of this enable because it only
  // cuts a partial record, whose samples are overwritten, and it would lengthen the buffer enable path.
  assign shift_in = state == PAYLOAD && beat_valid;
  assign sample_in = beat_data[32 * sample_index +: 32];

  loader_transform u_transform (
    .clk       (clk),
    .gclk      (gclk),
    .gate_enable (gate_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .shift_in  (shift_in),
    .sample_in (sample_in),
    .start     (transform_start),
    .slot      (slot),
    .done      (transform_done),
    .exponent  (exponent),
    .ld_req    (transform_req),
    .ld_bank   (ld_bank),
    .ld_addr   (ld_addr),
    .ld_wdata  (ld_wdata),
    .ld_gnt    (ld_gnt)
  );

  // no write while the core is in reset, whatever state the transform powered up in
  assign ld_req = transform_req && !rst;

  // R8: the gates are open while the domain is in reset
  always @(posedge clk) begin
    if (rst) begin
      assert (gate_enable && beat_enable && field_enable)
        else $error("loader clock gate closed during reset");
    end
  end

endmodule
