// Ridge steering

module ridge_steer (
  input  logic               clk,
  input  logic signed [17:0] rxx,
  input  logic signed [16:0] rxy,
  input  logic signed [17:0] ryy,
  input  logic [4:0]         ridge_shift,
  output logic [2:0]         strength,
  output logic [2:0]         orient
);

  // Every A[i] + C[i] is 256, so R_i = 128*(Rxx + Ryy) + Q_i with Q_(i+4) = -Q_i,
  // and only max(256*max(|D|/2, |Rxy|), 91|D| + 181|Rxy|) is compared, D = Rxx - Ryy.
  // Rxx and Ryy from the filter are equal mod 4, so D is kept as D/4 and the sum
  // as a half, which leaves no register bit that is always 0.

  // Stage 1 magnitudes
  logic signed [18:0] difference;
  logic signed [18:0] negated;
  logic signed [18:0] sum;
  logic [15:0]        quarter_d;
  logic [15:0]        magnitude_x;
  logic signed [17:0] half_total;
  logic               d_negative;
  logic               x_negative;

  // Form D both ways and keep the positive one
  always_comb begin
    difference = 19'(rxx) - 19'(ryy);
    negated = 19'(ryy) - 19'(rxx);
    sum = 19'(rxx) + 19'(ryy);
  end

  always_ff @(posedge clk) begin
    quarter_d <= difference[18] ? negated[17:2] : difference[17:2];
    magnitude_x <= rxy[16] ? 16'(-rxy) : rxy[15:0];
    half_total <= sum[18:1];
    d_negative <= difference[18];
    x_negative <= rxy[16];
  end

  // Stage 2 products and the axis pair
  logic [22:0]        product_d;
  logic [23:0]        product_x;
  logic [16:0]        twice_d;
  logic               d_dominant;
  logic [16:0]        axis_magnitude;
  logic [1:0]         axis_pair;
  logic [1:0]         diagonal_pair;
  logic signed [17:0] half_total_2;

  assign twice_d = {quarter_d, 1'b0};
  assign d_dominant = twice_d >= 17'(magnitude_x);

  always_ff @(posedge clk) begin
    product_d <= (23'(quarter_d) << 7) - (23'(quarter_d) << 5) - (23'(quarter_d) << 2) - 23'(quarter_d);
    product_x <= (24'(magnitude_x) << 7) + (24'(magnitude_x) << 5) + (24'(magnitude_x) << 4)
               + (24'(magnitude_x) << 2) + 24'(magnitude_x);
    axis_magnitude <= d_dominant ? twice_d : 17'(magnitude_x);
    half_total_2 <= half_total;
  end

  // Number each pair's directions i as i/2, and take the smaller i on a tie.
  // A nonzero tie inside the axis pair, or D = 0 inside the diagonal pair, never
  // decides the result, because the other pair is then strictly larger.
  always_ff @(posedge clk) begin
    if (d_dominant) begin
      axis_pair <= {d_negative, 1'b0};
    end else begin
      axis_pair <= {x_negative, 1'b1};
    end
    diagonal_pair <= {x_negative, x_negative ^ d_negative};
  end

  // Stage 3 diagonal pair
  logic [24:0]        diagonal_magnitude;
  logic [16:0]        axis_magnitude_3;
  logic [1:0]         axis_pair_3;
  logic [1:0]         diagonal_pair_3;
  logic signed [17:0] half_total_3;

  always_ff @(posedge clk) begin
    diagonal_magnitude <= (25'(product_d) << 2) + 25'(product_x);
    axis_magnitude_3 <= axis_magnitude;
    axis_pair_3 <= axis_pair;
    diagonal_pair_3 <= diagonal_pair;
    half_total_3 <= half_total_2;
  end

  // Stage 4 largest response
  logic [16:0]        diagonal_high;
  logic               diagonal_low;
  logic               diagonal_above;
  logic               diagonal_equal;
  logic               take_diagonal;
  logic signed [18:0] diagonal_sum;
  logic signed [18:0] axis_sum;
  logic signed [26:0] peak;
  logic [2:0]         peak_index;

  // Compare above the eight low bits, where the axis value is zero
  always_comb begin
    diagonal_high = diagonal_magnitude[24:8];
    diagonal_low = diagonal_magnitude[7:0] != '0;
    diagonal_above = (diagonal_high > axis_magnitude_3) || (diagonal_high == axis_magnitude_3 && diagonal_low);
    diagonal_equal = diagonal_high == axis_magnitude_3 && !diagonal_low;
    take_diagonal = diagonal_above || (diagonal_equal && diagonal_pair_3 < axis_pair_3);
    diagonal_sum = 19'(half_total_3) + 19'(diagonal_high);
    axis_sum = 19'(half_total_3) + 19'(axis_magnitude_3);
  end

  always_ff @(posedge clk) begin
    peak <= take_diagonal ? {diagonal_sum, diagonal_magnitude[7:0]} : {axis_sum, 8'd0};
    peak_index <= take_diagonal ? {diagonal_pair_3, 1'b1} : {axis_pair_3, 1'b0};
  end

  // Stage 5 strength
  logic [25:0] shifted;

  assign shifted = peak[25:0] >> ridge_shift;

  always_ff @(posedge clk) begin
    if (peak[26]) begin
      strength <= 3'd0;
    end else if (shifted[25:3] != '0) begin
      strength <= 3'd7;
    end else begin
      strength <= shifted[2:0];
    end
    orient <= peak_index;
  end

endmodule
