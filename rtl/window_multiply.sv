module window_multiply (
  input  logic        clk,
  input  logic [7:0]  sample,
  input  logic [10:0] coefficient,
  output logic [11:0] windowed
);

  // The sample arrives a stage early and is recoded there into four radix-4 digits, so that the
  // multiply stage only selects its rows and adds them.
  logic [8:0] extended;
  logic [3:0] negative;
  logic [3:0] single;
  logic [3:0] double;

  assign extended = {sample, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2 * digit +: 3];

    always_ff @(posedge clk) begin
      negative[digit] <= bits[2];
      single[digit] <= bits[1] ^ bits[0];
      double[digit] <= (bits == 3'b100) | (bits == 3'b011);
    end
  end

  // rows
  logic [3:0][19:0] row;
  logic [6:0]       correction;

  for (genvar digit = 0; digit < 4; digit++) begin : g_row
    logic [11:0] magnitude;

    assign magnitude = ({12{single[digit]}} & {1'b0, coefficient}) | ({12{double[digit]}} & {coefficient, 1'b0});
    assign row[digit] = {{8{negative[digit]}}, {12{negative[digit]}} ^ magnitude} << (2 * digit);
  end

  // a negative row is its inverted magnitude plus one at its lowest bit
  assign correction = {negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // the product of an 8-bit sample and an 11-bit coefficient stays within
  // 12 bits after the shift, so no clamp
  logic [19:0] product;

  assign product = row[0] + row[1] + row[2] + row[3] + 20'(correction) + 20'd64;

  always_ff @(posedge clk) begin
    windowed <= product[18:7];
  end

endmodule
