module window_rom (
  input  logic             clk,
  input  logic [6:0]       phase,
  output logic [1:0][10:0] coefficient
);

  import fft_tables_pkg::*;

  always_ff @(posedge clk) begin
    coefficient[0] <= window_coefficient({phase, 1'b0});
    coefficient[1] <= window_coefficient({phase, 1'b1});
  end

endmodule
