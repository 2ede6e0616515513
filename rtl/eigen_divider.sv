module eigen_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [39:0] dividend,
  input  logic [39:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  logic [39:0] numerator;
  logic [39:0] remainder;
  logic [31:0] bits;
  logic        overflow;
  logic [5:0]  count;
  logic        busy;

  // restoring division of dividend * 2^16, one quotient bit a cycle
  logic [40:0] shifted;
  logic [41:0] difference;
  logic        fits;

  assign shifted = {remainder, numerator[39]};
  assign difference = {1'b0, shifted} - {2'b0, divisor};
  assign fits = ~difference[41];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 6'd0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && count == 6'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      numerator <= dividend;
      remainder <= '0;
      bits <= '0;
      overflow <= 1'b0;
      count <= 6'd55;
    end else if (busy) begin
      numerator <= {numerator[38:0], 1'b0};
      remainder <= fits ? difference[39:0] : shifted[39:0];
      bits <= {bits[30:0], fits};
      overflow <= overflow | bits[31];
      count <= count - 6'd1;
    end
  end

  // quotient bits above 31 saturate the ratio
  assign quotient = overflow ? 32'hFFFF_FFFF : bits;

endmodule
