module window_rom (
  input  logic                  clk,
  input  logic [6:0]            phase,
  output logic [1:0][1:0][10:0] coefficient
);

  import fft_tables_pkg::*;

  // A register for each polarization, so that each one drives only the multipliers of its own FFT.
  // The two are equal, and synthesis is told to keep equal registers.
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    always_ff @(posedge clk) begin
      coefficient[polarization][0] <= window_coefficient({phase, 1'b0});
      coefficient[polarization][1] <= window_coefficient({phase, 1'b1});
    end
  end

endmodule
