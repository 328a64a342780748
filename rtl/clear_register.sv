// A register whose clear must win in gate-level simulation even while its own
// value is unknown. Synthesis maps each module apart, so the clear stays
// outside the logic that computes d, where an accumulator reads q again.
module clear_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (clear) begin
      q <= '0;
    end else if (enable) begin
      q <= d;
    end
  end

endmodule
