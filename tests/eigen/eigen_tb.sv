`timescale 1ps/1ps

module eigen_tb;

  localparam int Latency = 3;
  localparam int Frames = 48;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #357 clk = ~clk;

  logic         frame_start = 1'b0;
  logic [4:0]   frame_k = '0;
  logic [7:0]   frame_lo = '0;
  logic [7:0]   frame_hi = '0;
  logic         eig_rd;
  logic [7:0]   eig_bin;
  logic         eig_data_valid = 1'b0;
  logic [191:0] eig_data = '0;
  logic [127:0] res_data;
  logic         res_last;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         status_valid;
  logic [31:0]  status_period_count;
  logic [31:0]  status_overrun_count;
  logic         status_overrun;
  logic [39:0]  status_sig_sum;
  logic [39:0]  status_noise_sum;
  logic [31:0]  status_ratio;
  logic         status_zero_noise;
  logic         status_no_power;
  logic [4:0]   status_k;
  logic [7:0]   status_lo;
  logic [7:0]   status_hi;

  eigen_osnr dut (.*);

  // reference arithmetic
  function automatic longint unsigned isqrt(input longint unsigned value);
    longint unsigned root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      longint unsigned trial = root | (64'd1 << bit_index);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  function automatic logic [63:0] bin_result(input logic [191:0] word, input int k);
    longint a, c, re, im, d, disc, trace, signal, noise;
    a = longint'(word[47:0] >> k);
    c = longint'(word[95:48] >> k);
    re = longint'($signed(word[143:96]) >>> k);
    im = longint'($signed(word[191:144]) >>> k);
    d = a - c;
    disc = d * d + 4 * (re * re + im * im);
    signal = longint'(isqrt(longint'(disc)));
    trace = a + c;
    noise = trace > signal ? trace - signal : 0;
    return {noise[31:0], signal[31:0]};
  endfunction

  // test frames
  logic [191:0] terms [256];
  logic [63:0]  expected_frames [$];
  typedef struct {
    logic [31:0] period_count;
    logic [31:0] overrun_count;
    logic        overrun;
    logic [39:0] sig_sum;
    logic [39:0] noise_sum;
    logic [31:0] ratio;
    logic        zero_noise;
    logic        no_power;
    logic [4:0]  k;
    logic [7:0]  lo;
    logic [7:0]  hi;
  } status_t;
  status_t expected_status [$];

  int errors = 0;
  int periods = 0;
  int overruns = 0;
  int beats_checked = 0;
  int beats_discarded = 0;
  int statuses_discarded = 0;
  int reset_cycle = -1;
  int gated_edges = 0;
  int statuses_checked = 0;

  function automatic logic [47:0] scaled(input longint value, input int k);
    longint unsigned low = {$urandom, $urandom};
    low = low & ((64'd1 << k) - 1);
    return 48'((value <<< k) + longint'(low));
  endfunction

  // normalized terms: xx, yy in [0, 2^23], re, im in [-2^23, 2^23]
  task automatic fill_bins(input int pattern, input int k);
    longint xx, yy, re, im;
    for (int b = 0; b < 256; b++) begin
      case (pattern)
        0: begin
          xx = longint'($urandom_range(0, 1 << 23));
          yy = longint'($urandom_range(0, 1 << 23));
          re = longint'($urandom_range(0, 1 << 24)) - (1 << 23);
          im = longint'($urandom_range(0, 1 << 24)) - (1 << 23);
        end
        1: begin
          xx = longint'($urandom_range(0, 1 << 23));
          yy = xx;
          re = xx;
          im = 0;
        end
        2: begin
          xx = 0; yy = 0; re = 0; im = 0;
        end
        3: begin
          xx = 1 << 23; yy = 1 << 23; re = 1 << 23; im = 0;
        end
        4: begin
          xx = 1 << 23; yy = 0; re = -(1 << 23); im = -(1 << 23);
        end
        5: begin
          xx = 1 << 22; yy = 1; re = 0; im = 0;
        end
        default: begin
          xx = longint'($urandom_range(0, 255));
          yy = longint'($urandom_range(0, 255));
          re = longint'($urandom_range(0, 255)) - 128;
          im = longint'($urandom_range(0, 255)) - 128;
        end
      endcase
      if (pattern == 0 || pattern >= 6) begin
        terms[b] = {scaled(im, k), scaled(re, k), scaled(yy, k), scaled(xx, k)};
      end else begin
        terms[b] = {48'(im <<< k), 48'(re <<< k), 48'(yy <<< k), 48'(xx <<< k)};
      end
    end
  endtask

  // cycle loop state
  int cycle = 0;
  logic [191:0] read_pipe [Latency];
  logic         read_valid_pipe [Latency];
  logic         outstanding = 1'b0;
  int           beat = 0;
  int           ready_mode = 0;
  int           stall_until = 0;
  int           start_cycle = 0;
  int           status_latency = -1;
  // the first read's offset from frame_start, which every later pass must keep
  int           read_offset = -1;
  int           result_latency = -1;
  logic         first_result_seen = 1'b0;
  logic [31:0]  model_overrun_count = 0;

  task automatic check_status;
    status_t e;
    if (expected_status.size() == 0) begin
      $display("ERROR status with nothing expected at cycle %0d", cycle);
      errors++;
      return;
    end
    e = expected_status.pop_front();
    statuses_checked++;
    if (status_period_count !== e.period_count || status_overrun_count !== e.overrun_count ||
        status_overrun !== e.overrun || status_sig_sum !== e.sig_sum ||
        status_noise_sum !== e.noise_sum || status_ratio !== e.ratio ||
        status_zero_noise !== e.zero_noise || status_no_power !== e.no_power ||
        status_k !== e.k || status_lo !== e.lo || status_hi !== e.hi) begin
      $display("ERROR status period %0d: got %0d %0d %b sig %0d noise %0d ratio %h zn %b np %b k %0d lo %0d hi %0d",
               e.period_count, status_period_count, status_overrun_count, status_overrun,
               status_sig_sum, status_noise_sum, status_ratio, status_zero_noise,
               status_no_power, status_k, status_lo, status_hi);
      $display("      expected        %0d %0d %b sig %0d noise %0d ratio %h zn %b np %b k %0d lo %0d hi %0d",
               e.period_count, e.overrun_count, e.overrun, e.sig_sum, e.noise_sum, e.ratio,
               e.zero_noise, e.no_power, e.k, e.lo, e.hi);
      errors++;
    end
  endtask

  task automatic start_frame(input int pattern, input int k, input int lo, input int hi,
                             input logic overrun);
    status_t e;
    longint sig_sum = 0;
    longint noise_sum = 0;
    logic [63:0] word;
    fill_bins(pattern, k);
    for (int b = 0; b < 256; b++) begin
      int signed_bin = b < 128 ? b : b - 256;
      word = bin_result(terms[b], k);
      if (!overrun) expected_frames.push_back(word);
      if (signed_bin >= lo && signed_bin <= hi) begin
        sig_sum += longint'(word[31:0]);
        noise_sum += longint'(word[63:32]);
      end
    end
    periods++;
    if (overrun) model_overrun_count++;
    e.period_count = periods;
    e.overrun_count = model_overrun_count;
    e.overrun = overrun;
    e.sig_sum = 40'(sig_sum);
    e.noise_sum = 40'(noise_sum);
    e.zero_noise = noise_sum == 0 && sig_sum != 0;
    e.no_power = noise_sum == 0 && sig_sum == 0;
    if (noise_sum == 0) begin
      e.ratio = sig_sum == 0 ? 32'd0 : 32'hFFFF_FFFF;
    end else begin
      longint unsigned q = (longint'(sig_sum) << 16) / longint'(noise_sum);
      e.ratio = q > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(q);
    end
    e.k = 5'(k);
    e.lo = 8'(lo);
    e.hi = 8'(hi);
    expected_status.push_back(e);
    frame_k = 5'(k);
    frame_lo = 8'(lo);
    frame_hi = 8'(hi);
    frame_start = 1'b1;
    start_cycle = cycle;
  endtask

  // frame plan
  int plan_pattern [Frames];
  int plan_k [Frames];
  int plan_lo [Frames];
  int plan_hi [Frames];
  int plan_gap [Frames];
  int plan_ready [Frames];

  initial begin
    for (int f = 0; f < Frames; f++) begin
      plan_pattern[f] = f < 8 ? f : (f % 3 == 0 ? 0 : $urandom_range(0, 7));
      plan_k[f] = $urandom_range(4, 16);
      plan_lo[f] = int'($signed(8'($urandom)));
      plan_hi[f] = int'($signed(8'($urandom)));
      plan_gap[f] = $urandom_range(420, 900);
      plan_ready[f] = f % 4;
    end
    // named corner cases
    plan_lo[0] = -128; plan_hi[0] = 127;
    plan_lo[1] = -20;  plan_hi[1] = 20;
    plan_lo[2] = -128; plan_hi[2] = 127;
    plan_lo[3] = -128; plan_hi[3] = 127; plan_k[3] = 16;
    plan_lo[4] = -3;   plan_hi[4] = 3;   plan_k[4] = 4;
    plan_lo[5] = 5;    plan_hi[5] = 5;
    plan_lo[6] = 10;   plan_hi[6] = -10;
    plan_lo[7] = -1;   plan_hi[7] = 0;
    plan_lo[8] = 127;  plan_hi[8] = -128;
    plan_lo[9] = -128; plan_hi[9] = -128;
    // held back-pressure makes the following frames overrun
    plan_ready[10] = 4; plan_gap[10] = 500;
    plan_ready[11] = 4; plan_gap[11] = 500;
    plan_ready[20] = 5; plan_gap[20] = 430;
    plan_ready[30] = 4; plan_gap[30] = 700;
  end

  // one loop drives and checks between clock edges
  initial begin
    int frame = 0;
    int next_start = 40;
    logic take;
    for (int i = 0; i < Latency; i++) begin
      read_pipe[i] = '0;
      read_valid_pipe[i] = 1'b0;
    end
    repeat (10) @(posedge clk);
    #1 reset = 1'b0;

    while (frame < Frames || expected_status.size() != 0 || outstanding) begin
      @(posedge clk);
      #1;
      cycle++;
      frame_start = 1'b0;

      // accumulator read port
      eig_data_valid = read_valid_pipe[Latency-1];
      eig_data = read_pipe[Latency-1];
      for (int i = Latency - 1; i > 0; i--) begin
        read_pipe[i] = read_pipe[i-1];
        read_valid_pipe[i] = read_valid_pipe[i-1];
      end
      read_valid_pipe[0] = eig_rd;
      read_pipe[0] = eig_rd ? terms[eig_bin] : 'x;
      if (eig_rd && read_offset < 0) read_offset = cycle - start_cycle;
      if (eig_rd && eig_bin != 8'(cycle - start_cycle - read_offset)) begin
        $display("ERROR bin order: bin %0d at cycle %0d", eig_bin, cycle - start_cycle);
        errors++;
      end

      // status
      if (status_valid) begin
        if (status_latency < 0) status_latency = cycle - start_cycle;
        check_status();
      end

      // result port
      if (res_valid && !first_result_seen) begin
        first_result_seen = 1'b1;
        result_latency = cycle - start_cycle;
      end
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = $urandom_range(0, 1) == 1;
        2: res_ready = $urandom_range(0, 9) == 0;
        3: res_ready = $urandom_range(0, 9) != 0;
        default: res_ready = cycle >= stall_until;
      endcase
      take = res_valid & res_ready;
      if (take) begin
        if (expected_frames.size() < 2) begin
          $display("ERROR result beat with nothing expected at cycle %0d", cycle);
          errors++;
        end else begin
          logic [63:0] low_word;
          logic [63:0] high_word;
          low_word = expected_frames.pop_front();
          high_word = expected_frames.pop_front();
          beats_checked++;
          if (res_data !== {high_word, low_word} || res_last !== (beat == 127)) begin
            $display("ERROR beat %0d: got %h last %b expected %h", beat, res_data, res_last,
                     {high_word, low_word});
            errors++;
          end
        end
        if (beat == 127) begin
          beat = 0;
          outstanding = 1'b0;
        end else begin
          beat++;
        end
      end

      // next frame
      if (frame < Frames && cycle >= next_start) begin
        logic overrun;
        overrun = outstanding;
        if (overrun) overruns++;
        ready_mode = plan_ready[frame];
        if (ready_mode == 4) stall_until = cycle + 1200;
        if (ready_mode == 5) stall_until = cycle + 2;
        start_frame(plan_pattern[frame], plan_k[frame], plan_lo[frame], plan_hi[frame], overrun);
        if (!overrun) outstanding = 1'b1;
        next_start = cycle + plan_gap[frame];
        frame++;
      end

      // core reset in mid-pass while a frame is still held at the port
      if (frame == 32 && reset_cycle < 0 && cycle == next_start - 400) begin
        reset_cycle = cycle;
        reset = 1'b1;
        statuses_discarded = expected_status.size();
        beats_discarded = expected_frames.size() / 2;
        expected_status.delete();
        expected_frames.delete();
        outstanding = 1'b0;
        beat = 0;
        periods = 0;
        model_overrun_count = 0;
        for (int i = 0; i < Latency; i++) begin
          read_valid_pipe[i] = 1'b0;
        end
      end
      if (reset && cycle == reset_cycle + 4) begin
        reset = 1'b0;
      end

      if (cycle > 200000) begin
        $display("ERROR watchdog");
        errors++;
        break;
      end
    end

    // both gates must stay shut while idle
    repeat (3) @(posedge clk);
    fork
      begin
        repeat (50) @(posedge clk);
      end
      forever begin
        @(posedge dut.unit_clk or posedge dut.readout_clk);
        gated_edges++;
      end
    join_any
    disable fork;
    if (gated_edges != 0) begin
      $display("ERROR %0d gated clock edges while idle", gated_edges);
      errors++;
    end

    $display("frames %0d overruns %0d", Frames, overruns);
    $display("latency frame_start to status_valid %0d cycles", status_latency);
    $display("latency frame_start to first res_valid %0d cycles", result_latency);
    $display("beats checked %0d, statuses checked %0d", beats_checked, statuses_checked);
    $display("discarded by the reset: %0d beats, %0d statuses", beats_discarded, statuses_discarded);
    if (beats_checked + beats_discarded != 128 * (Frames - overruns) ||
        statuses_checked + statuses_discarded != Frames || reset_cycle < 0) begin
      $display("ERROR results missing");
      errors++;
    end
    if (overruns < 2) begin
      $display("ERROR too few overruns exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
