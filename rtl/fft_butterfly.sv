module fft_butterfly (
  input  logic        second_half,
  input  logic        rotate,
  input  logic [23:0] delayed,
  input  logic [23:0] current,
  output logic [23:0] result,
  output logic [23:0] feedback
);

  // samples are {re, im}, 12 bits each
  logic signed [11:0] delayed_re;
  logic signed [11:0] delayed_im;
  logic signed [11:0] current_re;
  logic signed [11:0] current_im;

  assign delayed_re = delayed[23:12];
  assign delayed_im = delayed[11:0];
  assign current_re = current[23:12];
  assign current_im = current[11:0];

  // halved sum and difference, rounded half up
  // a value of this FFT never exceeds about 1470 in magnitude, so the
  // difference never reaches the 2048 that would need a clamp
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [13:0] difference_re;
  logic signed [13:0] difference_im;

  assign sum_re = delayed_re + current_re + 13'sd1;
  assign sum_im = delayed_im + current_im + 13'sd1;
  assign difference_re = delayed_re - current_re + 14'sd1;
  assign difference_im = delayed_im - current_im + 14'sd1;

  // times -j on the delayed sample
  logic [23:0] passed;

  assign passed = rotate ? {delayed_im, -delayed_re} : delayed;

  assign result = second_half ? {sum_re[12:1], sum_im[12:1]} : passed;
  assign feedback = second_half ? {difference_re[12:1], difference_im[12:1]} : current;

endmodule
