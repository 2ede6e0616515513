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

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] x_re;
    logic signed [11:0] x_im;
    logic signed [11:0] y_re;
    logic signed [11:0] y_im;
    logic signed [23:0] xr_xr;
    logic signed [23:0] xi_xi;
    logic signed [23:0] yr_yr;
    logic signed [23:0] yi_yi;
    logic signed [23:0] xr_yr;
    logic signed [23:0] xi_yi;
    logic signed [23:0] xi_yr;
    logic signed [23:0] xr_yi;

    // operand registers
    always_ff @(posedge data_clk) begin
      x_re <= bin_x_re[lane];
      x_im <= bin_x_im[lane];
      y_re <= bin_y_re[lane];
      y_im <= bin_y_im[lane];
    end

    // products
    always_ff @(posedge data_clk) begin
      xr_xr <= x_re * x_re;
      xi_xi <= x_im * x_im;
      yr_yr <= y_re * y_re;
      yi_yi <= y_im * y_im;
      xr_yr <= x_re * y_re;
      xi_yi <= x_im * y_im;
      xi_yr <= x_im * y_re;
      xr_yi <= x_re * y_im;
    end

    // sums
    always_ff @(posedge data_clk) begin
      prod_sxx[lane] <= xr_xr + xi_xi;
      prod_syy[lane] <= yr_yr + yi_yi;
      prod_sxy_re[lane] <= xr_yr + xi_yi;
      prod_sxy_im[lane] <= xi_yr - xr_yi;
    end
  end

endmodule
