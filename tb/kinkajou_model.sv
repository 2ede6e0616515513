package kinkajou_model;

  localparam real PI = 3.141592653589793;

  localparam int BINS = 256;
  localparam int BEATS = 16;
  localparam int FRAME_BEATS = 128;

  // ring word fields
  localparam bit [1:0] CMD_READ = 2'd0;
  localparam bit [1:0] CMD_WRITE = 2'd1;
  localparam bit [1:0] CMD_READ_RESPONSE = 2'd2;
  localparam bit [1:0] CMD_WRITE_RESPONSE = 2'd3;

  // register map
  localparam int REG_ID = 0;
  localparam int REG_CONFIG = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_PERIOD_COUNT = 3;
  localparam int REG_OVERRUN_COUNT = 4;
  localparam int REG_SIGNAL_SUM_LO = 5;
  localparam int REG_SIGNAL_SUM_HI = 6;
  localparam int REG_NOISE_SUM_LO = 7;
  localparam int REG_NOISE_SUM_HI = 8;
  localparam int REG_RATIO = 9;
  localparam int REG_FRAME_CONFIG = 10;

  localparam bit [31:0] ID_VALUE = 32'h4B4A_0001;
  localparam bit [31:0] CONFIG_RESET = 32'h007F_8004;

  typedef bit [511:0] beat_t;
  typedef bit [127:0] frame_beat_t;

  typedef struct packed {
    bit [4:0] k;
    bit [7:0] band_lo;
    bit [7:0] band_hi;
  } config_t;

  // one status transfer as the ring registers show it
  typedef struct packed {
    bit [31:0] period_count;
    bit [31:0] overrun_count;
    bit overrun;
    bit [39:0] sig_sum;
    bit [39:0] noise_sum;
    bit [31:0] ratio;
    bit zero_noise;
    bit no_power;
    config_t frame_config;
  } status_t;

  // saturation events seen by the fft, for choosing stimuli
  int sat_events;

  // arithmetic helpers
  function automatic int sat12(longint value);
    if (value > 2047) begin
      sat_events++;
      return 2047;
    end
    if (value < -2048) begin
      sat_events++;
      return -2048;
    end
    return int'(value);
  endfunction

  function automatic int bitrev(int value, int width);
    int result = 0;
    for (int i = 0; i < width; i++)
      result |= ((value >> i) & 1) << (width - 1 - i);
    return result;
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root = 0;
    longint unsigned bit_value = 64'h4000_0000_0000_0000;
    longint unsigned rest = value;
    while (bit_value > rest)
      bit_value >>= 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest -= root + bit_value;
        root = (root >> 1) + bit_value;
      end else begin
        root >>= 1;
      end
      bit_value >>= 2;
    end
    return root;
  endfunction

  // tables; cos(pi/2) is not exactly zero in double precision, which would give 1023 at
  // n = 64 where the exact value is 1024, so a value within 1e-9 of an integer is taken as it
  function automatic int exact_floor(real value);
    real nearest = $floor(value + 0.5);
    if (value - nearest < 1.0e-9 && nearest - value < 1.0e-9)
      return int'(nearest);
    return int'($floor(value));
  endfunction

  function automatic int window_coefficient(int n);
    return exact_floor(2047.0 * (0.5 - 0.5 * $cos(2.0 * PI * n / 256.0)) + 0.5);
  endfunction

  function automatic int twiddle_re(int e);
    return exact_floor(1024.0 * $cos(2.0 * PI * (e % 256) / 256.0) + 0.5);
  endfunction

  function automatic int twiddle_im(int e);
    return exact_floor(-1024.0 * $sin(2.0 * PI * (e % 256) / 256.0) + 0.5);
  endfunction

  int window_table[256];
  int twiddle_re_table[256];
  int twiddle_im_table[256];
  bit tables_ready = 0;

  function automatic void prepare_tables();
    if (tables_ready)
      return;
    for (int i = 0; i < 256; i++) begin
      window_table[i] = window_coefficient(i);
      twiddle_re_table[i] = twiddle_re(i);
      twiddle_im_table[i] = twiddle_im(i);
    end
    tables_ready = 1;
  endfunction

  function automatic int windowed(int sample, int n);
    return sat12((longint'(sample) * window_table[n] + 64) >>> 7);
  endfunction

  // fft, in place on sample positions, then bit reversed
  function automatic void fft256(inout int re[256], inout int im[256]);
    int out_re[256];
    int out_im[256];
    for (int p = 0; p < 4; p++) begin
      int m = 256 >> (2 * p);
      int q = m / 4;
      int step = 256 / m;
      for (int b = 0; b < 256; b += m) begin
        for (int r = 0; r < q; r++) begin
          int i0 = b + r;
          int i1 = b + q + r;
          int i2 = b + 2 * q + r;
          int i3 = b + 3 * q + r;
          int u0r, u0i, u1r, u1i, u2r, u2i, u3r, u3i, v3r, v3i;
          int y0r, y0i, y1r, y1i, y2r, y2i, y3r, y3i;

          // first butterfly, span 2q
          u0r = sat12((re[i0] + re[i2] + 1) >>> 1);
          u0i = sat12((im[i0] + im[i2] + 1) >>> 1);
          u2r = sat12((re[i0] - re[i2] + 1) >>> 1);
          u2i = sat12((im[i0] - im[i2] + 1) >>> 1);
          u1r = sat12((re[i1] + re[i3] + 1) >>> 1);
          u1i = sat12((im[i1] + im[i3] + 1) >>> 1);
          u3r = sat12((re[i1] - re[i3] + 1) >>> 1);
          u3i = sat12((im[i1] - im[i3] + 1) >>> 1);

          // times -j
          v3r = u3i;
          v3i = sat12(-longint'(u3r));

          // second butterfly, span q
          y0r = sat12((u0r + u1r + 1) >>> 1);
          y0i = sat12((u0i + u1i + 1) >>> 1);
          y1r = sat12((u0r - u1r + 1) >>> 1);
          y1i = sat12((u0i - u1i + 1) >>> 1);
          y2r = sat12((u2r + v3r + 1) >>> 1);
          y2i = sat12((u2i + v3i + 1) >>> 1);
          y3r = sat12((u2r - v3r + 1) >>> 1);
          y3i = sat12((u2i - v3i + 1) >>> 1);

          re[i0] = y0r;
          im[i0] = y0i;
          rotate(y1r, y1i, step * r * 2, re[i1], im[i1]);
          rotate(y2r, y2i, step * r, re[i2], im[i2]);
          rotate(y3r, y3i, step * r * 3, re[i3], im[i3]);
        end
      end
    end
    for (int k = 0; k < 256; k++) begin
      out_re[k] = re[bitrev(k, 8)];
      out_im[k] = im[bitrev(k, 8)];
    end
    re = out_re;
    im = out_im;
  endfunction

  function automatic void rotate(int ar, int ai, int e, output int zr, output int zi);
    longint wr = twiddle_re_table[e % 256];
    longint wi = twiddle_im_table[e % 256];
    zr = sat12((ar * wr - ai * wi + 512) >>> 10);
    zi = sat12((ar * wi + ai * wr + 512) >>> 10);
  endfunction

  // one sample of one polarization from a snapshot's beats
  function automatic void sample_of(input beat_t beats[16], int polarization, int n,
                                    output int i_part, output int q_part);
    int base = 256 * polarization + 16 * (n % 16);
    bit [15:0] lane = beats[n / 16][base +: 16];
    i_part = int'($signed(lane[7:0]));
    q_part = int'($signed(lane[15:8]));
  endfunction

  class snapshot_spectrum;
    int x_re[256];
    int x_im[256];
    int y_re[256];
    int y_im[256];
    longint sxx[256];
    longint syy[256];
    longint sxy_re[256];
    longint sxy_im[256];

    function void compute(input beat_t beats[16]);
      int i_part, q_part;
      prepare_tables();
      for (int n = 0; n < 256; n++) begin
        sample_of(beats, 0, n, i_part, q_part);
        x_re[n] = windowed(i_part, n);
        x_im[n] = windowed(q_part, n);
        sample_of(beats, 1, n, i_part, q_part);
        y_re[n] = windowed(i_part, n);
        y_im[n] = windowed(q_part, n);
      end
      fft256(x_re, x_im);
      fft256(y_re, y_im);
      for (int k = 0; k < 256; k++) begin
        longint xr = x_re[k];
        longint xi = x_im[k];
        longint yr = y_re[k];
        longint yi = y_im[k];
        sxx[k] = xr * xr + xi * xi;
        syy[k] = yr * yr + yi * yi;
        sxy_re[k] = xr * yr + xi * yi;
        sxy_im[k] = xi * yr - xr * yi;
      end
    endfunction
  endclass

  // signed bin number and band membership
  function automatic bit in_band(int bin, config_t cfg);
    int signed_bin = bin < 128 ? bin : bin - 256;
    int lo = int'($signed(cfg.band_lo));
    int hi = int'($signed(cfg.band_hi));
    return lo <= signed_bin && signed_bin <= hi;
  endfunction

  // eigen values of one bin
  function automatic void eigen_bin(longint axx, longint ayy, longint are, longint aim, int k,
                                    output longint unsigned signal, output longint unsigned noise);
    longint a = axx >>> k;
    longint c = ayy >>> k;
    longint br = are >>> k;
    longint bi = aim >>> k;
    longint d = a - c;
    longint unsigned disc = longint'(d * d) + 4 * (br * br + bi * bi);
    longint unsigned root = isqrt(disc);
    longint unsigned trace = a + c;
    signal = root;
    noise = trace > root ? trace - root : 0;
  endfunction

  // one averaging period: accumulation, eigen pass, sums, ratio, frame
  class period_result;
    config_t cfg;
    int snapshots;
    longint axx[256];
    longint ayy[256];
    longint are[256];
    longint aim[256];
    longint unsigned signal[256];
    longint unsigned noise[256];
    bit [39:0] sig_sum;
    bit [39:0] noise_sum;
    bit [31:0] ratio;
    bit zero_noise;
    bit no_power;
    frame_beat_t frame[128];

    function new(config_t period_config);
      cfg = period_config;
      snapshots = 0;
      foreach (axx[i]) begin
        axx[i] = 0;
        ayy[i] = 0;
        are[i] = 0;
        aim[i] = 0;
      end
    endfunction

    function int length();
      return 1 << cfg.k;
    endfunction

    function void add(snapshot_spectrum spectrum);
      for (int k = 0; k < 256; k++) begin
        axx[k] += spectrum.sxx[k];
        ayy[k] += spectrum.syy[k];
        are[k] += spectrum.sxy_re[k];
        aim[k] += spectrum.sxy_im[k];
      end
      snapshots++;
    endfunction

    function bit complete();
      return snapshots == length();
    endfunction

    function void finish();
      longint unsigned signal_total = 0;
      longint unsigned noise_total = 0;
      for (int k = 0; k < 256; k++) begin
        eigen_bin(axx[k], ayy[k], are[k], aim[k], cfg.k, signal[k], noise[k]);
        if (in_band(k, cfg)) begin
          signal_total += signal[k];
          noise_total += noise[k];
        end
      end
      sig_sum = signal_total[39:0];
      noise_sum = noise_total[39:0];
      zero_noise = 0;
      no_power = 0;
      if (noise_total == 0) begin
        if (signal_total == 0) begin
          ratio = 0;
          no_power = 1;
        end else begin
          ratio = 32'hFFFF_FFFF;
          zero_noise = 1;
        end
      end else begin
        longint unsigned quotient = (signal_total << 16) / noise_total;
        ratio = quotient > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : quotient[31:0];
      end
      for (int m = 0; m < 128; m++)
        frame[m] = {noise[2 * m + 1][31:0], signal[2 * m + 1][31:0],
                    noise[2 * m][31:0], signal[2 * m][31:0]};
    endfunction
  endclass

  // configuration register
  function automatic bit [31:0] config_write(bit [31:0] data);
    bit [4:0] k = data[4:0];
    if (k < 4)
      k = 4;
    if (k > 16)
      k = 16;
    return {8'h00, data[23:16], data[15:8], 3'b000, k};
  endfunction

  function automatic config_t config_of(bit [31:0] value);
    config_t cfg;
    cfg.k = value[4:0];
    cfg.band_lo = value[15:8];
    cfg.band_hi = value[23:16];
    return cfg;
  endfunction

  function automatic bit [31:0] config_value(int k, int band_lo, int band_hi);
    bit [7:0] lo = band_lo[7:0];
    bit [7:0] hi = band_hi[7:0];
    return {8'h00, hi, lo, 3'b000, 5'(k)};
  endfunction

  // register values seen by a read
  function automatic bit [31:0] register_value(int address, bit [31:0] config_register,
                                               status_t status, bit overrun_sticky);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONFIG: return config_register;
      REG_STATUS: return {29'd0, status.no_power, status.zero_noise, overrun_sticky};
      REG_PERIOD_COUNT: return status.period_count;
      REG_OVERRUN_COUNT: return status.overrun_count;
      REG_SIGNAL_SUM_LO: return status.sig_sum[31:0];
      REG_SIGNAL_SUM_HI: return {24'd0, status.sig_sum[39:32]};
      REG_NOISE_SUM_LO: return status.noise_sum[31:0];
      REG_NOISE_SUM_HI: return {24'd0, status.noise_sum[39:32]};
      REG_RATIO: return status.ratio;
      REG_FRAME_CONFIG: return {8'h00, status.frame_config.band_hi, status.frame_config.band_lo,
                                3'b000, status.frame_config.k};
      default: return 0;
    endcase
  endfunction

  function automatic status_t status_of(period_result result, int period_count,
                                        int overrun_count, bit overrun);
    status_t status;
    status.period_count = period_count;
    status.overrun_count = overrun_count;
    status.overrun = overrun;
    status.sig_sum = result.sig_sum;
    status.noise_sum = result.noise_sum;
    status.ratio = result.ratio;
    status.zero_noise = result.zero_noise;
    status.no_power = result.no_power;
    status.frame_config = result.cfg;
    return status;
  endfunction

  // ring words
  function automatic bit [63:0] ring_word(bit [7:0] node, bit [1:0] command, bit [5:0] tag,
                                          bit [15:0] address, bit [31:0] data);
    return {node, command, tag, address, data};
  endfunction

  function automatic bit [7:0] word_node(bit [63:0] word);
    return word[63:56];
  endfunction

  function automatic bit [1:0] word_command(bit [63:0] word);
    return word[55:54];
  endfunction

  function automatic bit [5:0] word_tag(bit [63:0] word);
    return word[53:48];
  endfunction

  function automatic bit [15:0] word_address(bit [63:0] word);
    return word[47:32];
  endfunction

  function automatic bit [31:0] word_data(bit [63:0] word);
    return word[31:0];
  endfunction

  // what the node sends on for a word, given the register value a read returns
  function automatic bit [63:0] ring_forward(bit [63:0] word, bit [7:0] node_id,
                                             bit [31:0] read_value);
    if (word_node(word) != node_id)
      return word;
    case (word_command(word))
      CMD_READ: return {word[63:56], CMD_READ_RESPONSE, word[53:32], read_value};
      CMD_WRITE: return {word[63:56], CMD_WRITE_RESPONSE, word[53:0]};
      default: return word;
    endcase
  endfunction

endpackage
