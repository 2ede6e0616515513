module eigen_sqrt #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  valid_in,
  input  logic [49:0]           radicand,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  valid_out,
  output logic [24:0]           root,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // one root bit a stage, the remainder growing by one bit a stage
  for (genvar j = 0; j < 25; j++) begin : step
    logic                  valid;
    logic [j:0]            partial;
    logic [SIDE_WIDTH-1:0] side;

    logic [j:0]            remainder_in;
    logic [j:0]            partial_in;
    logic [1:0]            pair;
    logic [SIDE_WIDTH-1:0] side_previous;
    logic                  valid_previous;

    if (j == 0) begin : first
      assign remainder_in = 1'b0;
      assign partial_in = 1'b0;
      assign pair = radicand[49:48];
      assign side_previous = side_in;
      assign valid_previous = valid_in;
    end else begin : next
      assign remainder_in = step[j-1].tail.remainder;
      assign partial_in = {1'b0, step[j-1].partial};
      assign pair = step[j-1].tail.rest[49-2*j:48-2*j];
      assign side_previous = step[j-1].side;
      assign valid_previous = step[j-1].valid;
    end

    logic [j+2:0] trial;
    logic [j+2:0] subtrahend;
    logic [j+2:0] difference;
    logic         fits;
    logic [j+1:0] partial_next;

    assign trial = {remainder_in, pair};
    assign subtrahend = {partial_in, 2'b01};
    assign difference = trial - subtrahend;
    assign fits = trial >= subtrahend;
    assign partial_next = {partial_in, fits};

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_previous;
      end
    end

    always_ff @(posedge clk) begin
      partial <= partial_next[j:0];
      side <= side_previous;
    end

    if (j < 24) begin : tail
      logic [j+1:0]    remainder;
      logic [47-2*j:0] rest;

      always_ff @(posedge clk) begin
        remainder <= fits ? difference[j+1:0] : trial[j+1:0];
      end

      if (j == 0) begin : load
        always_ff @(posedge clk) begin
          rest <= radicand[47:0];
        end
      end else begin : pass
        always_ff @(posedge clk) begin
          rest <= step[j-1].tail.rest[47-2*j:0];
        end
      end
    end
  end

  assign valid_out = step[24].valid;
  assign root = step[24].partial;
  assign side_out = step[24].side;

endmodule
