package fft_model_pkg;

  localparam int POINTS = 256;

  int clamp_count = 0;
  int largest_value = 0;

  function automatic int sat12(int value);
    if (value > 2047) begin
      clamp_count++;
      return 2047;
    end
    if (value < -2048) begin
      clamp_count++;
      return -2048;
    end
    return value;
  endfunction

  function automatic int half(int value);
    return sat12((value + 1) >>> 1);
  endfunction

  // cosine of 2*pi*step/POINTS, exact at the quarter points
  function automatic real cosine(int step);
    int turn;
    turn = ((step % POINTS) + POINTS) % POINTS;
    case (turn)
      0: return 1.0;
      POINTS / 4: return 0.0;
      POINTS / 2: return -1.0;
      3 * POINTS / 4: return 0.0;
      default: return $cos(2.0 * 3.14159265358979323846 * turn / POINTS);
    endcase
  endfunction

  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int window_coefficient(int sample);
    return round_half_up(2047.0 * (0.5 - 0.5 * cosine(sample)));
  endfunction

  function automatic void twiddle(int exponent, int real_in, int imaginary_in,
                                  output int real_out, output int imaginary_out);
    int factor_re;
    int factor_im;
    factor_re = round_half_up(1024.0 * cosine(exponent));
    factor_im = round_half_up(-1024.0 * cosine(exponent - POINTS / 4));
    real_out = sat12((real_in * factor_re - imaginary_in * factor_im + 512) >>> 10);
    imaginary_out = sat12((real_in * factor_im + imaginary_in * factor_re + 512) >>> 10);
  endfunction

  function automatic int bit_reverse(int value, int width);
    int result;
    result = 0;
    for (int k = 0; k < width; k++) begin
      result = (result << 1) | ((value >> k) & 1);
    end
    return result;
  endfunction

  function automatic void note(int value);
    if (value > largest_value) largest_value = value;
    if (-value > largest_value) largest_value = -value;
  endfunction

  // radix-2^2 decimation-in-frequency transform, in place
  function automatic void transform(input int sample_re[POINTS], input int sample_im[POINTS],
                                    output int bin_re[POINTS], output int bin_im[POINTS]);
    int re[POINTS];
    int im[POINTS];
    int block;
    int quarter;
    int position[4];
    int u_re[4];
    int u_im[4];
    int y_re[4];
    int y_im[4];
    int v_re;
    int v_im;
    int exponent_order[4];

    exponent_order = '{0, 2, 1, 3};

    for (int n = 0; n < POINTS; n++) begin
      re[n] = sat12((sample_re[n] * window_coefficient(n) + 64) >>> 7);
      im[n] = sat12((sample_im[n] * window_coefficient(n) + 64) >>> 7);
    end

    for (int p = 0; p < 4; p++) begin
      block = POINTS >> (2 * p);
      quarter = block / 4;
      for (int base = 0; base < POINTS; base += block) begin
        for (int r = 0; r < quarter; r++) begin
          for (int k = 0; k < 4; k++) position[k] = base + k * quarter + r;
          u_re[0] = half(re[position[0]] + re[position[2]]);
          u_im[0] = half(im[position[0]] + im[position[2]]);
          u_re[2] = half(re[position[0]] - re[position[2]]);
          u_im[2] = half(im[position[0]] - im[position[2]]);
          u_re[1] = half(re[position[1]] + re[position[3]]);
          u_im[1] = half(im[position[1]] + im[position[3]]);
          u_re[3] = half(re[position[1]] - re[position[3]]);
          u_im[3] = half(im[position[1]] - im[position[3]]);
          v_re = u_im[3];
          v_im = sat12(-u_re[3]);
          y_re[0] = half(u_re[0] + u_re[1]);
          y_im[0] = half(u_im[0] + u_im[1]);
          y_re[1] = half(u_re[0] - u_re[1]);
          y_im[1] = half(u_im[0] - u_im[1]);
          y_re[2] = half(u_re[2] + v_re);
          y_im[2] = half(u_im[2] + v_im);
          y_re[3] = half(u_re[2] - v_re);
          y_im[3] = half(u_im[2] - v_im);
          for (int k = 0; k < 4; k++) begin
            twiddle((POINTS / block) * r * exponent_order[k], y_re[k], y_im[k],
                    re[position[k]], im[position[k]]);
            note(re[position[k]]);
            note(im[position[k]]);
          end
        end
      end
    end

    for (int k = 0; k < POINTS; k++) begin
      bin_re[k] = re[bit_reverse(k, 8)];
      bin_im[k] = im[bit_reverse(k, 8)];
    end
  endfunction

endpackage
