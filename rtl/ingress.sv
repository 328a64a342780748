module ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic         fifo_write,
  output logic [128:0] fifo_wdata,
  input  logic         fifo_full,
  output logic         fifo_clear,

  output logic         flush_req,
  input  logic         flush_ack
);

  typedef enum logic [2:0] {
    RUN      = 3'd0,
    TAIL     = 3'd1,
    WAIT_LOW = 3'd2,
    FLUSH    = 3'd3,
    CLEARED  = 3'd4
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;
  logic         flush_request;
  logic [2:0]   request_age;

  logic core_rst_sync;
  logic ack_sync;
  logic any_rst;
  logic open;

  logic         accept;
  logic         store;
  logic         packet_open;
  logic         drop;

  logic         main_valid;
  logic [128:0] main_beat;
  logic         skid_valid;
  logic [128:0] skid_beat;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_clock;
  logic         skid_clock;

  // crossings from the core domain
  sync_bits #(.WIDTH(1), .STAGES(3)) u_core_rst_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_ack_sync (
    .clk (clk),
    .d   (flush_ack),
    .q   (ack_sync)
  );

  // flush handshake
  assign any_rst = rst || core_rst_sync;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (any_rst) begin
          state_next = FLUSH;
        end
      end
      TAIL: begin
        if (any_rst) begin
          state_next = WAIT_LOW;
        end else if (!ack_sync) begin
          state_next = RUN;
        end
      end
      WAIT_LOW: begin
        if (!ack_sync) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (ack_sync) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        if (!any_rst) begin
          state_next = TAIL;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  // The reset holds the state in CLEARED, which keeps the flush request up, so the handshake runs
  // during the reset. The minimum reset length covers the round trip, so the release finds the flush
  // acknowledged. The request has a register of its own, equal to the decode of the state, because
  // a decode ahead of the core's synchronizer can glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEARED;
      flush_request <= 1'b1;
    end else begin
      state <= state_next;
      flush_request <= (state_next == FLUSH) || (state_next == CLEARED);
    end
  end

  // a reset that comes while the acknowledgement of the previous flush is still up finds it high at
  // once. the write pointer is therefore cleared only after the request has also been up for three
  // clk_fe edges, by which time the loader has seen it and holds its read side, so the cleared pointer
  // never reaches an open read side.
  always_ff @(posedge clk) begin
    request_age <= {request_age[1:0], flush_request};
  end

  assign flush_req = flush_request;
  assign fifo_clear = flush_req && ack_sync && &request_age;
  assign open = ((state == RUN) || (state == TAIL)) && !any_rst;

  // port handshake
  assign in_ready = open && !skid_valid;
  assign accept = in_valid && in_ready;
  assign store = accept && !drop;

  // cut packet after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (accept) begin
        packet_open <= !in_last;
      end
      if (core_rst_sync && packet_open) begin
        drop <= 1'b1;
      end else if (accept && drop && in_last) begin
        drop <= 1'b0;
      end
    end
  end

  // skid buffer
  assign fifo_write = open && main_valid && !fifo_full;
  assign fifo_wdata = main_beat;
  assign main_free = !main_valid || fifo_write;

  always_ff @(posedge clk) begin
    if (!open) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (main_free) begin
        main_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (store) begin
      if (main_free) begin
        main_valid <= 1'b1;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (main_free) begin
      main_valid <= 1'b0;
    end
  end

  // beat register clock gates
  // The data registers load whether or not a beat is offered, which keeps in_valid off the gate enables.
  assign main_load = main_free || rst;
  assign skid_load = (!skid_valid && !main_free) || rst;

  clock_gate u_main_clock_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clock)
  );

  clock_gate u_skid_clock_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_beat <= skid_beat;
    end else begin
      main_beat <= {in_last, in_data};
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= {in_last, in_data};
  end

  // R8: both gates are open while the domain is in reset
  always @(posedge clk) begin
    if (rst) begin
      assert (main_load && skid_load)
        else $error("ingress clock gate closed during reset");
    end
  end

endmodule
