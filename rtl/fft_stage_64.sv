module fft_stage_64 #(
  parameter int OFFSET = 0
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             scan_en,
  input  logic             active,
  input  logic [6:0]       phase,
  input  logic [1:0][23:0] sample_in,
  output logic [1:0][23:0] sample_out
);

  // stage control, registered one cycle ahead of its sample
  logic [6:0] index_next;
  logic       second_half;
  logic       rotate;

  assign index_next = phase - 7'((OFFSET - 2) % 128);

  always_ff @(posedge gated_clk) begin
    second_half <= index_next[6];
    rotate <= !index_next[6] && index_next[5];
  end

  // the write of an item and its read 61 cycles later make the 64-cycle loop
  // with the write register and the read register, and the read address
  // stays 3 ahead of the write address, so the two never meet
  logic [5:0] write_address;
  logic [5:0] read_address;

  always_ff @(posedge gated_clk) begin
    write_address <= 6'(phase - 7'((OFFSET - 1) % 128));
    read_address <= 6'(phase - 7'((OFFSET - 4) % 128));
  end

  // both lanes share one word
  logic [63:0]       read_word;
  logic [1:0][23:0]  read_data;
  logic [1:0][23:0]  write_data;
  logic [1:0][23:0]  result;
  logic [1:0][23:0]  feedback;

  fft_delay_64 u_delay (
    .clk         (clk),
    .test_enable (scan_en),
    .wen         (active),
    .waddr       (write_address),
    .wdata       ({16'd0, write_data}),
    .ren         (active),
    .raddr       (read_address),
    .rdata       (read_word)
  );

  always_ff @(posedge gated_clk) begin
    read_data <= read_word[47:0];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fft_butterfly u_butterfly (
      .second_half (second_half),
      .rotate      (rotate),
      .delayed     (read_data[lane]),
      .current     (sample_in[lane]),
      .result      (result[lane]),
      .feedback    (feedback[lane])
    );
  end

  always_ff @(posedge gated_clk) begin
    write_data <= feedback;
    sample_out <= result;
  end

endmodule
