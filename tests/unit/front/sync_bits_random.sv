module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] late = '0;

  // A one-bit crossing that changes is taken one edge late at random, as when the first flop goes
  // metastable and settles to the old value. The pointers keep the earliest timing, which is the
  // worst case for a pointer racing the flush, and keeps the monitors' single Gray steps valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (WIDTH == 1 && d[i] != stage[0][i] && !late[i] && $urandom_range(0, 1) == 1) begin
        late[i] <= 1'b1;
      end else begin
        stage[0][i] <= d[i];
        late[i] <= 1'b0;
      end
    end
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
