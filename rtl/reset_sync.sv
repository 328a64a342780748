module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b11;
    end else begin
      sync_stage <= {sync_stage[0], 1'b0};
    end
  end

  // two ordinary flops so that assertion also reaches the domain on a clock edge. in test mode the
  // first one samples the port directly, so the reset is a synchronous input of its domain there and
  // no path runs from a reset port to an output or into the other domain's synchronizer
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], test_mode ? ~rst_n : sync_stage[1]};
  end

  assign rst = hold_stage[1];

endmodule
