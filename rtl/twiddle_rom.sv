module twiddle_rom (
  input  logic                  clk,
  input  logic [6:0]            phase,
  output logic [2:0][1:0][23:0] twiddle
);

  import fft_tables_pkg::*;
  import fft_schedule_pkg::*;

  // each table is read one cycle before its multiplier's own register
  logic [6:0] index_0;
  logic [6:0] index_1;
  logic [6:0] index_2;

  assign index_0 = phase - 7'((TWIDDLE_0_OFFSET - 3) % 128);
  assign index_1 = phase - 7'((TWIDDLE_1_OFFSET - 3) % 128);
  assign index_2 = phase - 7'((TWIDDLE_2_OFFSET - 3) % 128);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      twiddle[0][lane] <= twiddle_stage_0({index_0, 1'(lane)});
      twiddle[1][lane] <= twiddle_stage_1({index_1[4:0], 1'(lane)});
      twiddle[2][lane] <= twiddle_stage_2({index_2[2:0], 1'(lane)});
    end
  end

endmodule
