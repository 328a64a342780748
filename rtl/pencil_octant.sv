module pencil_octant (
  input  logic               clk,
  input  logic signed [26:0] value,
  input  logic [4:0]         point,
  input  logic [2:0]         orientation,
  output logic [23:0]        numerator,
  output logic [23:0]        denominator,
  output logic               swapped,
  output logic               negative
);

  // lambda = tan(pi u / 2) as y / x from the eigenvalue phi = value / 2^point of each orientation:
  // phi / 1, 1 / phi, phi / (2 - phi), phi / (2 + phi), 2 phi / (4 - phi), 2 phi / (4 + phi),
  // (4 - phi) / 2 phi and (4 + phi) / 2 phi. The smaller magnitude goes over the larger, both
  // scaled to 24 bits.

  // the point and the orientation only change between detections, so their terms are registered
  logic signed [29:0] one;
  logic signed [29:0] offset;

  always_ff @(posedge clk) begin
    one <= 30'sd1 <<< point;
    offset <= (orientation[2] ? 30'sd4 : 30'sd2) <<< point;
  end

  logic signed [29:0] sum;
  logic signed [29:0] y;
  logic signed [29:0] x;

  assign sum = orientation[0] ? offset + 30'(value) : offset - 30'(value);

  always_comb begin
    y = 30'(value);
    x = one;
    case (orientation)
      3'd1: begin
        y = one;
        x = 30'(value);
      end
      3'd2, 3'd3: x = sum;
      3'd4, 3'd5: begin
        y = 30'(value) <<< 1;
        x = sum;
      end
      3'd6, 3'd7: begin
        y = sum;
        x = 30'(value) <<< 1;
      end
      default: begin
      end
    endcase
  end

  // magnitudes registered, comparison and scaling in the next cycle
  logic [28:0] y_magnitude;
  logic [28:0] x_magnitude;

  always_ff @(posedge clk) begin
    negative <= (y < 0) != (x < 0);
    y_magnitude <= 29'(y < 0 ? -y : y);
    x_magnitude <= 29'(x < 0 ? -x : x);
  end

  logic [28:0] lesser;
  logic [28:0] greater;
  logic [4:0]  length;

  assign swapped = y_magnitude > x_magnitude;
  assign lesser = swapped ? x_magnitude : y_magnitude;
  assign greater = swapped ? y_magnitude : x_magnitude;

  always_comb begin
    length = 5'd0;
    for (int i = 0; i < 29; i++) begin
      if (greater[i]) begin
        length = 5'(i + 1);
      end
    end
  end

  always_comb begin
    if (length >= 5'd24) begin
      numerator = 24'(lesser >> (length - 5'd24));
      denominator = 24'(greater >> (length - 5'd24));
    end else begin
      numerator = 24'(lesser << (5'd24 - length));
      denominator = 24'(greater << (5'd24 - length));
    end
  end

endmodule
