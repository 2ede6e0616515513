module fft (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [6:0]            phase,
  input  logic [1:0][10:0]      coefficient,
  input  logic [1:0][7:0]       sample_i,
  input  logic [1:0][7:0]       sample_q,
  input  logic [2:0][1:0][23:0] twiddle,
  output logic [1:0][11:0]      bin_re,
  output logic [1:0][11:0]      bin_im
);

  import fft_schedule_pkg::*;

  // Input registers. The second of the two stages that meet the window coefficient holds the
  // recoded sample inside each window multiplier.
  logic [1:0][7:0] early_i;
  logic [1:0][7:0] early_q;

  always_ff @(posedge gated_clk) begin
    early_i <= sample_i;
    early_q <= sample_q;
  end

  // window
  logic [1:0][23:0] windowed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_window
    window_multiply u_window_i (
      .clk         (gated_clk),
      .sample      (early_i[lane]),
      .coefficient (coefficient[lane]),
      .windowed    (windowed[lane][23:12])
    );

    window_multiply u_window_q (
      .clk         (gated_clk),
      .sample      (early_q[lane]),
      .coefficient (coefficient[lane]),
      .windowed    (windowed[lane][11:0])
    );
  end

  // first butterfly, span 128, both lanes in one delay macro
  logic [1:0][23:0] stage_64;

  fft_stage_64 #(
    .OFFSET (STAGE_64_OFFSET)
  ) u_stage_64 (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .scan_en    (scan_en),
    .active     (active),
    .phase      (phase),
    .sample_in  (windowed),
    .sample_out (stage_64)
  );

  // lane pipelines from span 64 to span 2
  logic [1:0][23:0] lane_out;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [23:0] stage_32;
    logic [23:0] rotated_0;
    logic [23:0] stage_16;
    logic [23:0] stage_8;
    logic [23:0] rotated_1;
    logic [23:0] stage_4;
    logic [23:0] stage_2;
    logic [23:0] rotated_2;

    fft_stage_32 #(
      .OFFSET (STAGE_32_OFFSET)
    ) u_stage_32 (
      .clk        (clk),
      .gated_clk  (gated_clk),
      .scan_en    (scan_en),
      .active     (active),
      .phase      (phase),
      .sample_in  (stage_64[lane]),
      .sample_out (stage_32)
    );

    fft_twiddle_multiply u_twiddle_0 (
      .clk        (gated_clk),
      .sample_in  (stage_32),
      .twiddle    (twiddle[0][lane]),
      .sample_out (rotated_0)
    );

    fft_register_stage #(
      .DEPTH  (16),
      .OFFSET (STAGE_16_OFFSET),
      .ROTATE (1'b1)
    ) u_stage_16 (
      .clk        (gated_clk),
      .phase      (phase),
      .sample_in  (rotated_0),
      .sample_out (stage_16)
    );

    fft_register_stage #(
      .DEPTH  (8),
      .OFFSET (STAGE_8_OFFSET),
      .ROTATE (1'b0)
    ) u_stage_8 (
      .clk        (gated_clk),
      .phase      (phase),
      .sample_in  (stage_16),
      .sample_out (stage_8)
    );

    fft_twiddle_multiply u_twiddle_1 (
      .clk        (gated_clk),
      .sample_in  (stage_8),
      .twiddle    (twiddle[1][lane]),
      .sample_out (rotated_1)
    );

    fft_register_stage #(
      .DEPTH  (4),
      .OFFSET (STAGE_4_OFFSET),
      .ROTATE (1'b1)
    ) u_stage_4 (
      .clk        (gated_clk),
      .phase      (phase),
      .sample_in  (rotated_1),
      .sample_out (stage_4)
    );

    fft_register_stage #(
      .DEPTH  (2),
      .OFFSET (STAGE_2_OFFSET),
      .ROTATE (1'b0)
    ) u_stage_2 (
      .clk        (gated_clk),
      .phase      (phase),
      .sample_in  (stage_4),
      .sample_out (stage_2)
    );

    fft_twiddle_multiply u_twiddle_2 (
      .clk        (gated_clk),
      .sample_in  (stage_2),
      .twiddle    (twiddle[2][lane]),
      .sample_out (rotated_2)
    );

    // span 2; lane 1 carries the quarter that is turned by -j
    fft_register_stage #(
      .DEPTH  (1),
      .OFFSET (STAGE_1_OFFSET),
      .ROTATE (lane == 1)
    ) u_stage_1 (
      .clk        (gated_clk),
      .phase      (phase),
      .sample_in  (rotated_2),
      .sample_out (lane_out[lane])
    );
  end

  // last butterfly, span 1, across the lanes
  logic [23:0] cross_sum;
  logic [23:0] cross_difference;

  fft_butterfly u_cross (
    .second_half (1'b1),
    .rotate      (1'b0),
    .delayed     (lane_out[0]),
    .current     (lane_out[1]),
    .result      (cross_sum),
    .feedback    (cross_difference)
  );

  always_ff @(posedge gated_clk) begin
    bin_re[0] <= cross_sum[23:12];
    bin_im[0] <= cross_sum[11:0];
    bin_re[1] <= cross_difference[23:12];
    bin_im[1] <= cross_difference[11:0];
  end

endmodule
