package fft_schedule_pkg;

  // offsets count cycles from the pair on the inputs of window_fft to the
  // register that holds the same item; a delay-feedback stage adds its depth
  localparam int WINDOW_OFFSET = 3;
  localparam int STAGE_64_OFFSET = WINDOW_OFFSET;
  localparam int STAGE_32_OFFSET = STAGE_64_OFFSET + 1 + 64;
  localparam int TWIDDLE_0_OFFSET = STAGE_32_OFFSET + 1 + 32;
  localparam int STAGE_16_OFFSET = TWIDDLE_0_OFFSET + 2;
  localparam int STAGE_8_OFFSET = STAGE_16_OFFSET + 1 + 16;
  localparam int TWIDDLE_1_OFFSET = STAGE_8_OFFSET + 1 + 8;
  localparam int STAGE_4_OFFSET = TWIDDLE_1_OFFSET + 2;
  localparam int STAGE_2_OFFSET = STAGE_4_OFFSET + 1 + 4;
  localparam int TWIDDLE_2_OFFSET = STAGE_2_OFFSET + 1 + 2;
  localparam int STAGE_1_OFFSET = TWIDDLE_2_OFFSET + 2;
  localparam int CROSS_OFFSET = STAGE_1_OFFSET + 1 + 1;
  localparam int LATENCY = CROSS_OFFSET + 1;

endpackage
