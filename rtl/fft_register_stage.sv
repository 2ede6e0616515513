module fft_register_stage #(
  parameter int DEPTH = 16,
  parameter int OFFSET = 0,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic [6:0]  phase,
  input  logic [23:0] sample_in,
  output logic [23:0] sample_out
);

  localparam int HALF_BIT = $clog2(DEPTH);

  // stage control, registered one cycle ahead of its sample
  logic [6:0] index_next;
  logic       rotate_next;
  logic       second_half;
  logic       rotate;

  assign index_next = phase - 7'((OFFSET - 2) % 128);

  if (!ROTATE) begin : g_plain
    assign rotate_next = 1'b0;
  end else if (DEPTH == 1) begin : g_lane
    assign rotate_next = !index_next[0];
  end else begin : g_quarter
    assign rotate_next = !index_next[HALF_BIT] && index_next[HALF_BIT - 1];
  end

  always_ff @(posedge clk) begin
    second_half <= index_next[HALF_BIT];
    rotate <= rotate_next;
  end

  // delay line
  logic [DEPTH-1:0][23:0] delay;
  logic [23:0]            result;
  logic [23:0]            feedback;

  always_ff @(posedge clk) begin
    delay[0] <= feedback;
    for (int k = 1; k < DEPTH; k++) begin
      delay[k] <= delay[k-1];
    end
  end

  fft_butterfly u_butterfly (
    .second_half (second_half),
    .rotate      (rotate),
    .delayed     (delay[DEPTH-1]),
    .current     (sample_in),
    .result      (result),
    .feedback    (feedback)
  );

  always_ff @(posedge clk) begin
    sample_out <= result;
  end

endmodule
