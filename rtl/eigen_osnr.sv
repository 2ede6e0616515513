module eigen_osnr (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [4:0]   frame_k,
  input  logic [7:0]   frame_lo,
  input  logic [7:0]   frame_hi,

  output logic         eig_rd,
  output logic [7:0]   eig_bin,
  input  logic         eig_data_valid,
  input  logic [191:0] eig_data,

  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,

  output logic         status_valid,
  output logic [31:0]  status_period_count,
  output logic [31:0]  status_overrun_count,
  output logic         status_overrun,
  output logic [39:0]  status_sig_sum,
  output logic [39:0]  status_noise_sum,
  output logic [31:0]  status_ratio,
  output logic         status_zero_noise,
  output logic         status_no_power,
  output logic [4:0]   status_k,
  output logic [7:0]   status_lo,
  output logic [7:0]   status_hi
);

  // clock gates
  logic unit_busy;
  logic unit_clk;
  logic readout_start;
  logic readout_busy;
  logic readout_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset | frame_start | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (reset | readout_start | readout_busy),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // overrun decision
  logic frame_outstanding;
  logic last_beat_taken;
  logic frame_free;

  assign last_beat_taken = res_valid & res_ready & res_last;
  assign frame_free = ~frame_outstanding | last_beat_taken;

  // kept on the free-running clock because both gated groups change it
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_outstanding <= 1'b0;
    end else if (frame_start) begin
      frame_outstanding <= 1'b1;
    end else if (last_beat_taken) begin
      frame_outstanding <= 1'b0;
    end
  end

  // frame settings
  logic [4:0] k;
  logic signed [7:0] band_lo;
  logic signed [7:0] band_hi;
  logic       write_pass;
  logic       overrun_pass;

  always_ff @(posedge unit_clk) begin
    if (frame_start) begin
      k <= frame_k;
      band_lo <= frame_lo;
      band_hi <= frame_hi;
      write_pass <= frame_free;
      overrun_pass <= ~frame_free;
    end
  end

  // bin requests
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      eig_rd <= 1'b0;
      eig_bin <= '0;
    end else if (frame_start) begin
      eig_rd <= 1'b1;
      eig_bin <= '0;
    end else if (eig_rd) begin
      eig_rd <= eig_bin != 8'd255;
      eig_bin <= eig_bin + 8'd1;
    end
  end

  // normalization
  logic        valid_1;
  logic [23:0] xx_1;
  logic [23:0] yy_1;
  logic signed [24:0] re_1;
  logic signed [24:0] im_1;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= eig_data_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    xx_1 <= 24'(eig_data[47:0] >> k);
    yy_1 <= 24'(eig_data[95:48] >> k);
    re_1 <= 25'($signed(eig_data[143:96]) >>> k);
    im_1 <= 25'($signed(eig_data[191:144]) >>> k);
  end

  // difference and trace
  logic        valid_2;
  logic signed [24:0] difference_2;
  logic [24:0] trace_2;
  logic signed [24:0] re_2;
  logic signed [24:0] im_2;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge unit_clk) begin
    difference_2 <= $signed({1'b0, xx_1}) - $signed({1'b0, yy_1});
    trace_2 <= {1'b0, xx_1} + {1'b0, yy_1};
    re_2 <= re_1;
    im_2 <= im_1;
  end

  // squares, two stages
  logic [46:0] difference_square_4;
  logic [46:0] re_square_4;
  logic [46:0] im_square_4;

  eigen_square u_difference_square (
    .clk    (unit_clk),
    .value  (difference_2),
    .square (difference_square_4)
  );

  eigen_square u_re_square (
    .clk    (unit_clk),
    .value  (re_2),
    .square (re_square_4)
  );

  eigen_square u_im_square (
    .clk    (unit_clk),
    .value  (im_2),
    .square (im_square_4)
  );

  logic [1:0]  valid_4;
  logic [24:0] trace_3;
  logic [24:0] trace_4;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_4 <= '0;
    end else begin
      valid_4 <= {valid_4[0], valid_2};
    end
  end

  always_ff @(posedge unit_clk) begin
    trace_3 <= trace_2;
    trace_4 <= trace_3;
  end

  // discriminant
  logic        valid_5;
  logic [46:0] difference_square_5;
  logic [47:0] cross_power_5;
  logic [24:0] trace_5;
  logic        valid_6;
  logic [49:0] discriminant_6;
  logic [24:0] trace_6;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_5 <= valid_4[1];
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge unit_clk) begin
    difference_square_5 <= difference_square_4;
    cross_power_5 <= {1'b0, re_square_4} + {1'b0, im_square_4};
    trace_5 <= trace_4;
    discriminant_6 <= {3'b0, difference_square_5} + {cross_power_5, 2'b00};
    trace_6 <= trace_5;
  end

  // square root
  logic [24:0] root;
  logic [24:0] trace_root;
  logic        valid_root;

  eigen_sqrt #(
    .SIDE_WIDTH (25)
  ) u_sqrt (
    .clk       (unit_clk),
    .reset     (reset),
    .valid_in  (valid_6),
    .radicand  (discriminant_6),
    .side_in   (trace_6),
    .valid_out (valid_root),
    .root      (root),
    .side_out  (trace_root)
  );

  // signal, noise and band
  logic [25:0] noise_difference;
  logic [7:0]  bin_count;
  logic        in_band;
  logic        result_valid;
  logic [7:0]  result_bin;
  logic        result_in_band;
  logic [24:0] result_signal;
  logic [24:0] result_noise;

  assign noise_difference = {1'b0, trace_root} - {1'b0, root};
  assign in_band = $signed(bin_count) >= band_lo && $signed(bin_count) <= band_hi;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_root;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (frame_start) begin
      bin_count <= '0;
    end else if (valid_root) begin
      bin_count <= bin_count + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    result_bin <= bin_count;
    result_in_band <= in_band;
    result_signal <= root;
    result_noise <= noise_difference[25] ? '0 : noise_difference[24:0];
  end

  // band sums
  logic [39:0] sig_sum;
  logic [39:0] noise_sum;
  logic        pass_end;

  assign pass_end = result_valid && result_bin == 8'd255;

  always_ff @(posedge unit_clk) begin
    if (frame_start) begin
      sig_sum <= '0;
      noise_sum <= '0;
    end else if (result_valid) begin
      sig_sum <= sig_sum + (result_in_band ? 40'(result_signal) : 40'd0);
      noise_sum <= noise_sum + (result_in_band ? 40'(result_noise) : 40'd0);
    end
  end

  // result macro
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  assign write_enable = result_valid & write_pass;
  assign readout_start = pass_end & write_pass;

  result_ram u_result_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (write_enable | read_enable),
    .we          (write_enable),
    .addr        (write_enable ? result_bin : read_address),
    .wdata       ({7'b0, result_noise, 7'b0, result_signal}),
    .rdata       (read_data)
  );

  result_readout u_readout (
    .clk          (readout_clk),
    .reset        (reset),
    .start        (readout_start),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .busy         (readout_busy)
  );

  // ratio
  logic        divide_start;
  logic        divide_done;
  logic [31:0] quotient;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= pass_end;
    end
  end

  eigen_divider u_divider (
    .clk      (unit_clk),
    .reset    (reset),
    .start    (divide_start),
    .dividend (sig_sum),
    .divisor  (noise_sum),
    .done     (divide_done),
    .quotient (quotient)
  );

  // status
  logic noise_zero;
  logic signal_zero;

  assign noise_zero = noise_sum == 40'd0;
  assign signal_zero = sig_sum == 40'd0;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      unit_busy <= 1'b0;
      status_valid <= 1'b0;
      status_period_count <= '0;
      status_overrun_count <= '0;
    end else begin
      status_valid <= divide_done;
      if (frame_start) begin
        unit_busy <= 1'b1;
      end else if (status_valid) begin
        unit_busy <= 1'b0;
      end
      if (divide_done) begin
        status_period_count <= status_period_count + 32'd1;
        status_overrun_count <= status_overrun_count + 32'(overrun_pass);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (divide_done) begin
      status_overrun <= overrun_pass;
      status_sig_sum <= sig_sum;
      status_noise_sum <= noise_sum;
      status_ratio <= noise_zero && signal_zero ? 32'd0 : quotient;
      status_zero_noise <= noise_zero & ~signal_zero;
      status_no_power <= noise_zero & signal_zero;
      status_k <= k;
      status_lo <= band_lo;
      status_hi <= band_hi;
    end
  end

endmodule
