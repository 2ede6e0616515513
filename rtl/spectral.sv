module spectral (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    bin_mark,
  input  logic [6:0]              bin_phase,
  input  logic [1:0][11:0]        bin_x_re,
  input  logic [1:0][11:0]        bin_x_im,
  input  logic [1:0][11:0]        bin_y_re,
  input  logic [1:0][11:0]        bin_y_im,
  output logic                    prod_mark,
  output logic [6:0]              prod_phase,
  output logic [1:0][23:0]        prod_sxx,
  output logic [1:0][23:0]        prod_syy,
  output logic signed [1:0][24:0] prod_sxy_re,
  output logic signed [1:0][24:0] prod_sxy_im
);

  logic       data_clk;
  logic       operand_mark;
  logic       product_mark;
  logic [6:0] operand_phase;
  logic [6:0] product_phase;

  // mark and phase
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_mark <= 1'b0;
      product_mark <= 1'b0;
      prod_mark <= 1'b0;
    end else begin
      operand_mark <= bin_mark;
      product_mark <= operand_mark;
      prod_mark <= product_mark;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= bin_phase;
    product_phase <= operand_phase;
    prod_phase <= product_phase;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bin_mark | operand_mark | product_mark | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // sign offsets of two booth products of 12 bits
  localparam logic [24:0] OFFSETS = -25'(2 * (4096 + 16384 + 65536 + 262144 + 1048576 + 4194304));

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] x_re;
    logic signed [11:0] x_im;
    logic signed [11:0] y_re;
    logic signed [11:0] y_im;

    // operand registers
    always_ff @(posedge data_clk) begin
      x_re <= bin_x_re[lane];
      x_im <= bin_x_im[lane];
      y_re <= bin_y_re[lane];
      y_im <= bin_y_im[lane];
    end

    // booth digits of each operand, registered beside it and shared by two products
    logic [5:0] x_re_single;
    logic [5:0] x_re_double;
    logic [5:0] x_re_negative;
    logic [5:0] x_im_single;
    logic [5:0] x_im_double;
    logic [5:0] x_im_negative;
    logic [5:0] y_re_single;
    logic [5:0] y_re_double;
    logic [5:0] y_re_negative;
    logic [5:0] y_im_single;
    logic [5:0] y_im_double;
    logic [5:0] y_im_negative;

    logic [5:0] bin_x_re_single;
    logic [5:0] bin_x_re_double;
    logic [5:0] bin_x_re_negative;

    booth_encoder #(
      .WIDTH (12)
    ) u_x_re_digits (
      .value    (bin_x_re[lane]),
      .single   (bin_x_re_single),
      .double   (bin_x_re_double),
      .negative (bin_x_re_negative)
    );

    logic [5:0] bin_x_im_single;
    logic [5:0] bin_x_im_double;
    logic [5:0] bin_x_im_negative;

    booth_encoder #(
      .WIDTH (12)
    ) u_x_im_digits (
      .value    (bin_x_im[lane]),
      .single   (bin_x_im_single),
      .double   (bin_x_im_double),
      .negative (bin_x_im_negative)
    );

    logic [5:0] bin_y_re_single;
    logic [5:0] bin_y_re_double;
    logic [5:0] bin_y_re_negative;

    booth_encoder #(
      .WIDTH (12)
    ) u_y_re_digits (
      .value    (bin_y_re[lane]),
      .single   (bin_y_re_single),
      .double   (bin_y_re_double),
      .negative (bin_y_re_negative)
    );

    logic [5:0] bin_y_im_single;
    logic [5:0] bin_y_im_double;
    logic [5:0] bin_y_im_negative;

    booth_encoder #(
      .WIDTH (12)
    ) u_y_im_digits (
      .value    (bin_y_im[lane]),
      .single   (bin_y_im_single),
      .double   (bin_y_im_double),
      .negative (bin_y_im_negative)
    );

    always_ff @(posedge data_clk) begin
      x_re_single <= bin_x_re_single;
      x_re_double <= bin_x_re_double;
      x_re_negative <= bin_x_re_negative;
      x_im_single <= bin_x_im_single;
      x_im_double <= bin_x_im_double;
      x_im_negative <= bin_x_im_negative;
      y_re_single <= bin_y_re_single;
      y_re_double <= bin_y_re_double;
      y_re_negative <= bin_y_re_negative;
      y_im_single <= bin_y_im_single;
      y_im_double <= bin_y_im_double;
      y_im_negative <= bin_y_im_negative;
    end

    // each term's two products in one carry-save tree; the product registers hold its sum and
    // carry rows, and the constant row takes back the booth sign offsets
    logic [23:0] sxx_first_rows [6];
    logic [23:0] sxx_second_rows [6];
    logic [23:0] sxx_rows [13];
    logic        sxx_first_negative;
    logic        sxx_second_negative;
    logic [23:0] sxx_sum_row;
    logic [23:0] sxx_carry_row;
    logic [23:0] product_sxx_sum;
    logic [23:0] product_sxx_carry;

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (24)
    ) u_sxx_first (
      .a             (x_re),
      .single        (x_re_single),
      .double        (x_re_double),
      .negative      (x_re_negative),
      .rows          (sxx_first_rows),
      .last_negative (sxx_first_negative)
    );

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (24)
    ) u_sxx_second (
      .a             (x_im),
      .single        (x_im_single),
      .double        (x_im_double),
      .negative      (x_im_negative),
      .rows          (sxx_second_rows),
      .last_negative (sxx_second_negative)
    );

    for (genvar row = 0; row < 6; row++) begin : g_sxx_row
      assign sxx_rows[row] = sxx_first_rows[row];
      assign sxx_rows[row+6] = sxx_second_rows[row];
    end

    assign sxx_rows[12] = 24'(OFFSETS) | (24'({sxx_first_negative & sxx_second_negative, sxx_first_negative ^ sxx_second_negative}) << 10);

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (24)
    ) u_sxx_tree (
      .rows      (sxx_rows),
      .sum_row   (sxx_sum_row),
      .carry_row (sxx_carry_row)
    );

    logic [23:0] syy_first_rows [6];
    logic [23:0] syy_second_rows [6];
    logic [23:0] syy_rows [13];
    logic        syy_first_negative;
    logic        syy_second_negative;
    logic [23:0] syy_sum_row;
    logic [23:0] syy_carry_row;
    logic [23:0] product_syy_sum;
    logic [23:0] product_syy_carry;

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (24)
    ) u_syy_first (
      .a             (y_re),
      .single        (y_re_single),
      .double        (y_re_double),
      .negative      (y_re_negative),
      .rows          (syy_first_rows),
      .last_negative (syy_first_negative)
    );

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (24)
    ) u_syy_second (
      .a             (y_im),
      .single        (y_im_single),
      .double        (y_im_double),
      .negative      (y_im_negative),
      .rows          (syy_second_rows),
      .last_negative (syy_second_negative)
    );

    for (genvar row = 0; row < 6; row++) begin : g_syy_row
      assign syy_rows[row] = syy_first_rows[row];
      assign syy_rows[row+6] = syy_second_rows[row];
    end

    assign syy_rows[12] = 24'(OFFSETS) | (24'({syy_first_negative & syy_second_negative, syy_first_negative ^ syy_second_negative}) << 10);

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (24)
    ) u_syy_tree (
      .rows      (syy_rows),
      .sum_row   (syy_sum_row),
      .carry_row (syy_carry_row)
    );

    logic [24:0] sxy_re_first_rows [6];
    logic [24:0] sxy_re_second_rows [6];
    logic [24:0] sxy_re_rows [13];
    logic        sxy_re_first_negative;
    logic        sxy_re_second_negative;
    logic [24:0] sxy_re_sum_row;
    logic [24:0] sxy_re_carry_row;
    logic [24:0] product_sxy_re_sum;
    logic [24:0] product_sxy_re_carry;

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (25)
    ) u_sxy_re_first (
      .a             (y_re),
      .single        (x_re_single),
      .double        (x_re_double),
      .negative      (x_re_negative),
      .rows          (sxy_re_first_rows),
      .last_negative (sxy_re_first_negative)
    );

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (25)
    ) u_sxy_re_second (
      .a             (y_im),
      .single        (x_im_single),
      .double        (x_im_double),
      .negative      (x_im_negative),
      .rows          (sxy_re_second_rows),
      .last_negative (sxy_re_second_negative)
    );

    for (genvar row = 0; row < 6; row++) begin : g_sxy_re_row
      assign sxy_re_rows[row] = sxy_re_first_rows[row];
      assign sxy_re_rows[row+6] = sxy_re_second_rows[row];
    end

    assign sxy_re_rows[12] = 25'(OFFSETS) | (25'({sxy_re_first_negative & sxy_re_second_negative, sxy_re_first_negative ^ sxy_re_second_negative}) << 10);

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (25)
    ) u_sxy_re_tree (
      .rows      (sxy_re_rows),
      .sum_row   (sxy_re_sum_row),
      .carry_row (sxy_re_carry_row)
    );

    logic [24:0] sxy_im_first_rows [6];
    logic [24:0] sxy_im_second_rows [6];
    logic [24:0] sxy_im_rows [13];
    logic        sxy_im_first_negative;
    logic        sxy_im_second_negative;
    logic [24:0] sxy_im_sum_row;
    logic [24:0] sxy_im_carry_row;
    logic [24:0] product_sxy_im_sum;
    logic [24:0] product_sxy_im_carry;

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (25)
    ) u_sxy_im_first (
      .a             (y_re),
      .single        (x_im_single),
      .double        (x_im_double),
      .negative      (x_im_negative),
      .rows          (sxy_im_first_rows),
      .last_negative (sxy_im_first_negative)
    );

    booth_partial_products #(
      .WIDTH         (12),
      .PRODUCT_WIDTH (25),
      .NEGATE        (1'b1)
    ) u_sxy_im_second (
      .a             (y_im),
      .single        (x_re_single),
      .double        (x_re_double),
      .negative      (x_re_negative),
      .rows          (sxy_im_second_rows),
      .last_negative (sxy_im_second_negative)
    );

    for (genvar row = 0; row < 6; row++) begin : g_sxy_im_row
      assign sxy_im_rows[row] = sxy_im_first_rows[row];
      assign sxy_im_rows[row+6] = sxy_im_second_rows[row];
    end

    assign sxy_im_rows[12] = 25'(OFFSETS) | (25'({sxy_im_first_negative & sxy_im_second_negative, sxy_im_first_negative ^ sxy_im_second_negative}) << 10);

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (25)
    ) u_sxy_im_tree (
      .rows      (sxy_im_rows),
      .sum_row   (sxy_im_sum_row),
      .carry_row (sxy_im_carry_row)
    );

    always_ff @(posedge data_clk) begin
      product_sxx_sum <= sxx_sum_row;
      product_sxx_carry <= sxx_carry_row;
      product_syy_sum <= syy_sum_row;
      product_syy_carry <= syy_carry_row;
      product_sxy_re_sum <= sxy_re_sum_row;
      product_sxy_re_carry <= sxy_re_carry_row;
      product_sxy_im_sum <= sxy_im_sum_row;
      product_sxy_im_carry <= sxy_im_carry_row;
    end

    // sums
    always_ff @(posedge data_clk) begin
      prod_sxx[lane] <= product_sxx_sum + product_sxx_carry;
      prod_syy[lane] <= product_syy_sum + product_syy_carry;
      prod_sxy_re[lane] <= product_sxy_re_sum + product_sxy_re_carry;
      prod_sxy_im[lane] <= product_sxy_im_sum + product_sxy_im_carry;
    end
  end

endmodule
