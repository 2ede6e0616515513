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
  // inverted, which adds 2^(WIDTH+2k) that the caller takes back with a constant row.
  logic [DIGITS-1:0] inverted;

  assign inverted = negative ^ {DIGITS{NEGATE}};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [WIDTH:0]   magnitude;
    logic [WIDTH:0]   selected;
    logic [2*WIDTH:0] shifted;

    assign magnitude = ({(WIDTH+1){single[digit]}} & {a[WIDTH-1], a}) | ({(WIDTH+1){double[digit]}} & {a, 1'b0});
    assign selected = magnitude ^ {(WIDTH+1){inverted[digit]}};

    // the previous digit's negation carry sits in the two free bits below this row
    if (digit == 0) begin : g_first
      assign shifted = (2*WIDTH+1)'({~selected[WIDTH], selected[WIDTH-1:0]});
    end else begin : g_next
      assign shifted = ((2*WIDTH+1)'({~selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit))
          | ((2*WIDTH+1)'(inverted[digit-1]) << (2 * digit - 2));
    end

    assign rows[digit] = shifted[PRODUCT_WIDTH-1:0];
  end

  assign last_negative = inverted[DIGITS-1];

endmodule
