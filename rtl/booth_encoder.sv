module booth_encoder #(
  parameter int WIDTH = 12,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [DIGITS-1:0]       single,
  output logic [DIGITS-1:0]       double,
  output logic [DIGITS-1:0]       negative
);

  // radix-4 digits: each window of three bits selects 0, 1 or 2 times the other operand. single
  // and double leave as the window's parity and majority, which are the selects exclusive-ored
  // with negative. a register that holds them then follows the sign on small values instead of
  // staying at 0 in the upper digits, where a stuck bit would show only on large operands.
  logic [2*DIGITS:0] bits;

  assign bits = {{(2*DIGITS-WIDTH){value[WIDTH-1]}}, value, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] window;

    assign window = bits[2*digit+2:2*digit];
    assign single[digit] = window[2] ^ window[1] ^ window[0];
    assign double[digit] = (window[2] & window[1]) | (window[0] & (window[2] ^ window[1]));
    assign negative[digit] = window[2];
  end

endmodule
