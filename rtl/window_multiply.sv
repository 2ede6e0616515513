module window_multiply (
  input  logic        clk,
  input  logic [7:0]  sample,
  input  logic [10:0] coefficient,
  output logic [11:0] windowed
);

  // the product of an 8-bit sample and an 11-bit coefficient stays within
  // 12 bits after the shift, so no clamp
  logic signed [19:0] product;

  assign product = $signed(sample) * $signed({1'b0, coefficient}) + 20'sd64;

  always_ff @(posedge clk) begin
    windowed <= product[18:7];
  end

endmodule
