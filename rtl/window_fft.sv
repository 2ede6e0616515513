module window_fft (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             grid_active,
  input  logic [6:0]       grid_phase,
  input  logic             pair_mark,
  input  logic [1:0][7:0]  pair_x_i,
  input  logic [1:0][7:0]  pair_x_q,
  input  logic [1:0][7:0]  pair_y_i,
  input  logic [1:0][7:0]  pair_y_q,
  output logic             fft_busy,
  output logic             bin_mark,
  output logic [6:0]       bin_phase,
  output logic [1:0][11:0] bin_x_re,
  output logic [1:0][11:0] bin_x_im,
  output logic [1:0][11:0] bin_y_re,
  output logic [1:0][11:0] bin_y_im
);

  import fft_schedule_pkg::*;

  // clock gates; the X and Y trees are separate because the two FFTs sit apart
  logic enable;
  logic control_clk;
  logic x_clk;
  logic y_clk;

  assign enable = grid_active | reset;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_gate_x (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  clock_gate u_gate_y (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  // phase and mark of the pair in the input registers
  logic [6:0] phase;
  logic       mark;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      phase <= '0;
      mark <= 1'b0;
    end else begin
      phase <= grid_phase;
      mark <= pair_mark;
    end
  end

  // busy from a marked pair in until its bin pair has left
  logic [7:0] busy_count;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      busy_count <= '0;
      fft_busy <= 1'b0;
    end else begin
      if (pair_mark) begin
        busy_count <= 8'(LATENCY);
      end else if (busy_count != 8'd0) begin
        busy_count <= busy_count - 8'd1;
      end
      fft_busy <= pair_mark || busy_count > 8'd1;
    end
  end

  // snapshot marks; the latency is over one grid period, so the snapshot
  // leaving is always the one before the snapshot entering
  localparam logic [6:0] MARK_PHASE = 7'((LATENCY - 2) % 128);

  logic mark_entering;
  logic mark_previous;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      mark_entering <= 1'b0;
      mark_previous <= 1'b0;
      bin_mark <= 1'b0;
    end else begin
      if (phase == 7'd0) begin
        mark_entering <= mark;
        mark_previous <= mark_entering;
      end
      if (phase == MARK_PHASE) begin
        bin_mark <= mark_previous;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    bin_phase <= phase - MARK_PHASE;
  end

  // tables shared by both polarizations
  logic [1:0][1:0][10:0] coefficient;
  logic [2:0][1:0][23:0] twiddle;

  window_rom u_window_rom (
    .clk         (control_clk),
    .phase       (phase),
    .coefficient (coefficient)
  );

  twiddle_rom u_twiddle_rom (
    .clk     (control_clk),
    .phase   (phase),
    .twiddle (twiddle)
  );

  // one FFT a polarization
  fft u_fft_x (
    .clk         (clk),
    .gated_clk   (x_clk),
    .scan_en     (scan_en),
    .active      (grid_active),
    .phase       (phase),
    .coefficient (coefficient[0]),
    .sample_i    (pair_x_i),
    .sample_q    (pair_x_q),
    .twiddle     (twiddle),
    .bin_re      (bin_x_re),
    .bin_im      (bin_x_im)
  );

  fft u_fft_y (
    .clk         (clk),
    .gated_clk   (y_clk),
    .scan_en     (scan_en),
    .active      (grid_active),
    .phase       (phase),
    .coefficient (coefficient[1]),
    .sample_i    (pair_y_i),
    .sample_q    (pair_y_q),
    .twiddle     (twiddle),
    .bin_re      (bin_y_re),
    .bin_im      (bin_y_im)
  );

endmodule
