module eigen_square (
  input  logic               clk,
  input  logic signed [24:0] value,
  output logic        [46:0] square
);

  logic signed [12:0] high;
  logic        [11:0] low;

  assign high = value[24:12];
  assign low = value[11:0];

  // partial products
  logic        [22:0] high_high;
  logic signed [24:0] high_low;
  logic        [23:0] low_low;

  always_ff @(posedge clk) begin
    high_high <= high * high;
    high_low <= high * $signed({1'b0, low});
    low_low <= low * low;
  end

  // the two outer products do not overlap, so one adder takes the cross term
  always_ff @(posedge clk) begin
    square <= {high_high, low_low} + {{9{high_low[24]}}, high_low, 13'b0};
  end

endmodule
