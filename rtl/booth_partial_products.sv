module booth_partial_products #(
  parameter int WIDTH = 12,
  parameter int PRODUCT_WIDTH = 2 * WIDTH,
  parameter bit NEGATE = 1'b0
) (
  input  logic signed [WIDTH-1:0]  a,
  input  logic signed [WIDTH-1:0]  b,
  output logic [PRODUCT_WIDTH-1:0] rows [(WIDTH+1)/2],
  output logic                     last_negative
);

  localparam int DIGITS = (WIDTH + 1) / 2;

  // radix-4 booth digits of b select 0, a or 2a, inverted when negative. every row keeps its
  // sign bit inverted, which adds 2^(WIDTH+2k) that the caller takes back with a constant row.
  logic [2*DIGITS:0] multiplier_bits;
  logic [DIGITS-1:0] negative;

  assign multiplier_bits = {{(2*DIGITS-WIDTH){b[WIDTH-1]}}, b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       window;
    logic             single;
    logic             double;
    logic [WIDTH:0]   magnitude;
    logic [WIDTH:0]   selected;
    logic [2*WIDTH:0] shifted;

    assign window = multiplier_bits[2*digit+2:2*digit];
    assign single = window[1] ^ window[0];
    assign double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative[digit] = window[2] ^ NEGATE;
    assign magnitude = ({(WIDTH+1){single}} & {a[WIDTH-1], a}) | ({(WIDTH+1){double}} & {a, 1'b0});
    assign selected = magnitude ^ {(WIDTH+1){negative[digit]}};

    // the previous digit's negation carry sits in the two free bits below this row
    if (digit == 0) begin : g_first
      assign shifted = (2*WIDTH+1)'({~selected[WIDTH], selected[WIDTH-1:0]});
    end else begin : g_next
      assign shifted = ((2*WIDTH+1)'({~selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit))
          | ((2*WIDTH+1)'(negative[digit-1]) << (2 * digit - 2));
    end

    assign rows[digit] = shifted[PRODUCT_WIDTH-1:0];
  end

  assign last_negative = negative[DIGITS-1];

endmodule
