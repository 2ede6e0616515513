module fft_twiddle_multiply (
  input  logic        clk,
  input  logic [23:0] sample_in,
  input  logic [23:0] twiddle,
  output logic [23:0] sample_out
);

  logic [23:0] factor;

  always_ff @(posedge clk) begin
    factor <= twiddle;
  end

  // partial products
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [11:0] factor_re;
  logic signed [11:0] factor_im;
  logic signed [22:0] product_re_re;
  logic signed [22:0] product_im_im;
  logic signed [22:0] product_re_im;
  logic signed [22:0] product_im_re;

  assign sample_re = sample_in[23:12];
  assign sample_im = sample_in[11:0];
  assign factor_re = factor[23:12];
  assign factor_im = factor[11:0];

  always_ff @(posedge clk) begin
    product_re_re <= sample_re * factor_re;
    product_im_im <= sample_im * factor_im;
    product_re_im <= sample_re * factor_im;
    product_im_re <= sample_im * factor_re;
  end

  // rounded sums; the magnitude stays below 2048, so no clamp
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign sum_re = product_re_re - product_im_im + 24'sd512;
  assign sum_im = product_re_im + product_im_re + 24'sd512;

  always_ff @(posedge clk) begin
    sample_out <= {sum_re[21:10], sum_im[21:10]};
  end

endmodule
