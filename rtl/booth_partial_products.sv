module booth_partial_products #(
  parameter int WIDTH = 12,
  parameter int DIGITS = (WIDTH + 1) / 2,
  parameter int PRODUCT_WIDTH = 2 * WIDTH,
  parameter bit NEGATE = 1'b0
) (
  input  logic signed [WIDTH-1:0]  a,
  input  logic [DIGITS-1:0]        single,
  input  logic [DIGITS-1:0]        double,
  input  logic [DIGITS-1:0]        negative,
  output logic [PRODUCT_WIDTH-1:0] rows [DIGITS],
  output logic                     last_negative
);

  // every row selects 0, a or 2a and is inverted when its digit is negative. its sign bit is kept
  // inverted, which adds 2^(WIDTH+2k) that the caller takes back with a constant row. single and
  // double arrive exclusive-ored with negative, as the encoder gives them. the negation carry of
  // each digit sits in the two free bits below the next row.
  logic [DIGITS-1:0] inverted;
  logic [DIGITS-1:0] take_single;
  logic [DIGITS-1:0] take_double;
  logic [DIGITS:0]   carries;
  logic [WIDTH:0]    magnitude;
  logic [WIDTH:0]    selected;
  logic [2*WIDTH:0]  shifted;

  assign inverted = negative ^ {DIGITS{NEGATE}};
  assign take_single = single ^ negative;
  assign take_double = double ^ negative;
  assign carries = {inverted, 1'b0};
  assign last_negative = inverted[DIGITS-1];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = ({(WIDTH+1){take_single[digit]}} & {a[WIDTH-1], a})
          | ({(WIDTH+1){take_double[digit]}} & {a, 1'b0});
      selected = magnitude ^ {(WIDTH+1){inverted[digit]}};
      shifted = ((2*WIDTH+1)'({~selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit))
          | (((2*WIDTH+1)'(carries[digit]) << (2 * digit)) >> 2);
      rows[digit] = shifted[PRODUCT_WIDTH-1:0];
    end
  end

endmodule
