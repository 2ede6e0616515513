module fft_twiddle_multiply (
  input  logic        clk,
  input  logic [23:0] sample_in,
  input  logic [23:0] twiddle,
  output logic [23:0] sample_out
);

  // the factor is held as booth digits, so that the product stage starts at the selects
  logic [5:0] re_single;
  logic [5:0] re_double;
  logic [5:0] re_negative;
  logic [5:0] im_single;
  logic [5:0] im_double;
  logic [5:0] im_negative;

  booth_encoder #(
    .WIDTH (12)
  ) u_re_digits (
    .value    (twiddle[23:12]),
    .single   (re_single),
    .double   (re_double),
    .negative (re_negative)
  );

  booth_encoder #(
    .WIDTH (12)
  ) u_im_digits (
    .value    (twiddle[11:0]),
    .single   (im_single),
    .double   (im_double),
    .negative (im_negative)
  );

  logic [5:0] factor_re_single;
  logic [5:0] factor_re_double;
  logic [5:0] factor_re_negative;
  logic [5:0] factor_im_single;
  logic [5:0] factor_im_double;
  logic [5:0] factor_im_negative;

  always_ff @(posedge clk) begin
    factor_re_single <= re_single;
    factor_re_double <= re_double;
    factor_re_negative <= re_negative;
    factor_im_single <= im_single;
    factor_im_double <= im_double;
    factor_im_negative <= im_negative;
  end

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;

  assign sample_re = sample_in[23:12];
  assign sample_im = sample_in[11:0];

  // each part's two products, its rounding and the booth sign offsets share one carry-save
  // tree, and the product registers hold its sum and carry rows. the output takes bits 21 to
  // 10, so 22 bits are kept.
  localparam int KEPT = 22;
  localparam logic [KEPT-1:0] OFFSETS = KEPT'(512) - KEPT'(2 * (4096 + 16384 + 65536 + 262144 + 1048576 + 4194304));

  logic [KEPT-1:0] re_re_rows [6];
  logic [KEPT-1:0] im_im_rows [6];
  logic [KEPT-1:0] re_im_rows [6];
  logic [KEPT-1:0] im_re_rows [6];
  logic            re_re_negative;
  logic            im_im_negative;
  logic            re_im_negative;
  logic            im_re_negative;

  booth_partial_products #(
    .WIDTH         (12),
    .PRODUCT_WIDTH (KEPT)
  ) u_re_re (
    .a             (sample_re),
    .single        (factor_re_single),
    .double        (factor_re_double),
    .negative      (factor_re_negative),
    .rows          (re_re_rows),
    .last_negative (re_re_negative)
  );

  booth_partial_products #(
    .WIDTH         (12),
    .PRODUCT_WIDTH (KEPT),
    .NEGATE        (1'b1)
  ) u_im_im (
    .a             (sample_im),
    .single        (factor_im_single),
    .double        (factor_im_double),
    .negative      (factor_im_negative),
    .rows          (im_im_rows),
    .last_negative (im_im_negative)
  );

  booth_partial_products #(
    .WIDTH         (12),
    .PRODUCT_WIDTH (KEPT)
  ) u_re_im (
    .a             (sample_re),
    .single        (factor_im_single),
    .double        (factor_im_double),
    .negative      (factor_im_negative),
    .rows          (re_im_rows),
    .last_negative (re_im_negative)
  );

  booth_partial_products #(
    .WIDTH         (12),
    .PRODUCT_WIDTH (KEPT)
  ) u_im_re (
    .a             (sample_im),
    .single        (factor_re_single),
    .double        (factor_re_double),
    .negative      (factor_re_negative),
    .rows          (im_re_rows),
    .last_negative (im_re_negative)
  );

  // constant row: rounding, sign offsets, and the two last negation carries in bits 10 and 11,
  // which the offsets leave free
  logic [KEPT-1:0] re_rows [13];
  logic [KEPT-1:0] im_rows [13];

  for (genvar row = 0; row < 6; row++) begin : g_row
    assign re_rows[row] = re_re_rows[row];
    assign re_rows[row+6] = im_im_rows[row];
    assign im_rows[row] = re_im_rows[row];
    assign im_rows[row+6] = im_re_rows[row];
  end

  assign re_rows[12] = OFFSETS | (KEPT'({re_re_negative & im_im_negative, re_re_negative ^ im_im_negative}) << 10);
  assign im_rows[12] = OFFSETS | (KEPT'({re_im_negative & im_re_negative, re_im_negative ^ im_re_negative}) << 10);

  logic [KEPT-1:0] re_sum_row;
  logic [KEPT-1:0] re_carry_row;
  logic [KEPT-1:0] im_sum_row;
  logic [KEPT-1:0] im_carry_row;

  carry_save_tree #(
    .ROWS  (13),
    .WIDTH (KEPT)
  ) u_re_tree (
    .rows      (re_rows),
    .sum_row   (re_sum_row),
    .carry_row (re_carry_row)
  );

  carry_save_tree #(
    .ROWS  (13),
    .WIDTH (KEPT)
  ) u_im_tree (
    .rows      (im_rows),
    .sum_row   (im_sum_row),
    .carry_row (im_carry_row)
  );

  logic [KEPT-1:0] product_re_sum;
  logic [KEPT-1:0] product_re_carry;
  logic [KEPT-1:0] product_im_sum;
  logic [KEPT-1:0] product_im_carry;

  always_ff @(posedge clk) begin
    product_re_sum <= re_sum_row;
    product_re_carry <= re_carry_row;
    product_im_sum <= im_sum_row;
    product_im_carry <= im_carry_row;
  end

  // final add; the magnitude stays below 2048, so no clamp
  logic [KEPT-1:0] sum_re;
  logic [KEPT-1:0] sum_im;

  assign sum_re = product_re_sum + product_re_carry;
  assign sum_im = product_im_sum + product_im_carry;

  always_ff @(posedge clk) begin
    sample_out <= {sum_re[21:10], sum_im[21:10]};
  end

endmodule
