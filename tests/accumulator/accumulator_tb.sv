`timescale 1ns / 1ps

module accumulator_tb;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    bin_mark = 1'b0;
  logic [6:0]              bin_phase = '0;
  logic [1:0][11:0]        bin_x_re = '0;
  logic [1:0][11:0]        bin_x_im = '0;
  logic [1:0][11:0]        bin_y_re = '0;
  logic [1:0][11:0]        bin_y_im = '0;
  logic                    prod_mark;
  logic [6:0]              prod_phase;
  logic [1:0][23:0]        prod_sxx;
  logic [1:0][23:0]        prod_syy;
  logic signed [1:0][24:0] prod_sxy_re;
  logic signed [1:0][24:0] prod_sxy_im;
  logic [4:0]              cfg_k = 5'd2;
  logic [7:0]              cfg_lo = 8'd0;
  logic [7:0]              cfg_hi = 8'd0;
  logic                    frame_start;
  logic [4:0]              frame_k;
  logic [7:0]              frame_lo;
  logic [7:0]              frame_hi;
  logic                    eig_rd = 1'b0;
  logic [7:0]              eig_bin = '0;
  logic                    eig_data_valid;
  logic [191:0]            eig_data;

  spectral u_spectral (.*);
  accumulator u_accumulator (.*);

  always #0.5 clk = ~clk;

  typedef logic [47:0] term_t;
  typedef logic [191:0] word_t;
  typedef logic [256 * 192 - 1:0] frame_t;
  typedef struct {
    logic [4:0] k;
    logic [7:0] lo;
    logic [7:0] hi;
  } config_t;

  longint cycle = 0;
  int     errors = 0;
  bit     previous_reset = 1;

  // bin source
  int     source_phase = -1;
  int     gap_left = 0;
  bit     source_mark = 0;
  int     unmarked_percent = 15;
  int     gap_max = 40;
  bit     source_enable = 0;

  // expected spectral outputs; the spectral latency, the hand-over delay and the eigen read
  // latency are taken from their first occurrence and must then stay fixed
  logic [1:0][97:0] expected_products[$];
  bit               expected_marks[$];
  int               expected_phases[$];
  int               spectral_depth = 0;
  int               frame_start_delay = -1;
  int               read_latency = -1;

  // accumulator reference
  word_t   sums[256];
  int      period_snapshots = 0;
  config_t period_config;
  frame_t  frame_words[$];
  config_t frame_configs[$];
  int      frames_seen = 0;
  longint  last_bin_cycle = -100;

  // eigen reader
  frame_t  read_frame;
  bit      reading = 0;
  int      read_order[256];
  int      read_index = 0;
  int      read_bins[$];
  int      read_cycles[$];
  int      reads_checked = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "accumulator_tb FAIL");
    end
  endtask

  function automatic logic [11:0] random_sample();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 12'h800;
    end else if (choice == 1) begin
      return 12'h7ff;
    end
    return 12'($urandom);
  endfunction

  function automatic int bitrev7(int value);
    int result;
    result = 0;
    for (int i = 0; i < 7; i++) begin
      result |= ((value >> i) & 1) << (6 - i);
    end
    return result;
  endfunction

  function automatic logic [97:0] products(logic [11:0] xr, logic [11:0] xi, logic [11:0] yr, logic [11:0] yi);
    longint a;
    longint b;
    longint c;
    longint d;
    longint sxx;
    longint syy;
    longint sre;
    longint sim;
    a = longint'(signed'(xr));
    b = longint'(signed'(xi));
    c = longint'(signed'(yr));
    d = longint'(signed'(yi));
    sxx = a * a + b * b;
    syy = c * c + d * d;
    sre = a * c + b * d;
    sim = b * c - a * d;
    return {sim[24:0], sre[24:0], syy[23:0], sxx[23:0]};
  endfunction

  function automatic word_t add_products(word_t previous, logic [97:0] product);
    term_t sxx;
    term_t syy;
    term_t sre;
    term_t sim;
    sxx = previous[47:0] + {24'd0, product[23:0]};
    syy = previous[95:48] + {24'd0, product[47:24]};
    sre = previous[143:96] + {{23{product[72]}}, product[72:48]};
    sim = previous[191:144] + {{23{product[97]}}, product[97:73]};
    return {sim, sre, syy, sxx};
  endfunction

  always @(negedge clk) begin
    logic [1:0][97:0] product;
    cycle++;

    // drive the bins of the next cycle
    if (source_phase >= 0) begin
      source_phase++;
      if (source_phase == 128) begin
        source_phase = -1;
        gap_left = $urandom_range(0, gap_max);
      end
    end else if (gap_left > 0) begin
      gap_left--;
    end
    if (source_phase < 0 && gap_left == 0 && source_enable && !reset) begin
      source_phase = 0;
      source_mark = ($urandom_range(0, 99) >= unmarked_percent);
    end

    if (source_phase >= 0) begin
      bin_mark = source_mark;
      bin_phase = 7'(source_phase);
    end else begin
      bin_mark = 1'b0;
      bin_phase = 7'($urandom);
    end
    for (int lane = 0; lane < 2; lane++) begin
      bin_x_re[lane] = random_sample();
      bin_x_im[lane] = random_sample();
      bin_y_re[lane] = random_sample();
      bin_y_im[lane] = random_sample();
      product[lane] = products(bin_x_re[lane], bin_x_im[lane], bin_y_re[lane], bin_y_im[lane]);
    end
    #0.1;
    expected_products.push_back(product);
    expected_marks.push_back(bin_mark & !reset);
    expected_phases.push_back(bin_phase);

    // spectral output and the accumulator reference
    if (spectral_depth == 0 && prod_mark === 1'b1 && !reset) begin
      while (expected_marks.size() > 0 && !expected_marks[0]) begin
        void'(expected_products.pop_front());
        void'(expected_marks.pop_front());
        void'(expected_phases.pop_front());
      end
      spectral_depth = expected_marks.size();
    end
    if (spectral_depth > 0 && expected_marks.size() == spectral_depth) begin
      logic [1:0][97:0] expected;
      bit mark;
      int phase;
      expected = expected_products.pop_front();
      mark = expected_marks.pop_front();
      phase = expected_phases.pop_front();
      if (prod_mark !== mark && !previous_reset) begin
        fail("prod_mark out of step");
      end
      if (mark && !reset) begin
        if (prod_phase != 7'(phase)) begin
          fail("prod_phase out of step");
        end
        for (int lane = 0; lane < 2; lane++) begin
          if ({prod_sxy_im[lane], prod_sxy_re[lane], prod_syy[lane], prod_sxx[lane]} !== expected[lane]) begin
            fail($sformatf("spectral products of lane %0d", lane));
          end
        end
      end
    end
    if (previous_reset && prod_mark !== 1'b0 && cycle > 2) begin
      fail("prod_mark during reset");
    end

    if (!reset && prod_mark) begin
      if (prod_phase == 0 && period_snapshots == 0) begin
        period_config.k = cfg_k;
        period_config.lo = cfg_lo;
        period_config.hi = cfg_hi;
      end
      for (int lane = 0; lane < 2; lane++) begin
        int bin;
        bin = 128 * lane + bitrev7(prod_phase);
        sums[bin] = add_products((period_snapshots == 0) ? word_t'(0) : sums[bin],
                                 {prod_sxy_im[lane], prod_sxy_re[lane], prod_syy[lane], prod_sxx[lane]});
      end
      if (prod_phase == 127) begin
        period_snapshots++;
        if (period_snapshots == (1 << period_config.k)) begin
          frame_t packed_sums;
          for (int bin = 0; bin < 256; bin++) begin
            packed_sums[192 * bin +: 192] = sums[bin];
          end
          frame_words.push_back(packed_sums);
          frame_configs.push_back(period_config);
          period_snapshots = 0;
          last_bin_cycle = cycle;
        end
      end
    end

    // hand-over
    if (frame_start) begin
      config_t frame_config;
      if (frame_words.size() == 0) begin
        fail("frame_start without a finished period");
      end else begin
        read_frame = frame_words.pop_front();
        frame_config = frame_configs.pop_front();
        frames_seen++;
        if (frame_k != frame_config.k || frame_lo != frame_config.lo || frame_hi != frame_config.hi) begin
          fail($sformatf("frame settings %0d %0d %0d, expected %0d %0d %0d", frame_k, frame_lo, frame_hi,
                         frame_config.k, frame_config.lo, frame_config.hi));
        end
        if (frame_start_delay < 0) begin
          frame_start_delay = int'(cycle - last_bin_cycle);
        end
        if (cycle - last_bin_cycle != frame_start_delay) begin
          fail($sformatf("frame_start %0d cycles after the last bin, first %0d", cycle - last_bin_cycle,
                         frame_start_delay));
        end
        if (reading) begin
          fail("next frame before the previous one was read");
        end
        for (int i = 0; i < 256; i++) begin
          read_order[i] = i;
        end
        for (int i = 255; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(0, i);
          swap = read_order[i];
          read_order[i] = read_order[j];
          read_order[j] = swap;
        end
        read_index = 0;
        reading = 1;
      end
    end

    // eigen read data
    if (eig_data_valid) begin
      int bin;
      longint issued;
      if (read_bins.size() == 0) begin
        fail("eig_data_valid without a read");
      end else begin
        bin = read_bins.pop_front();
        issued = read_cycles.pop_front();
        if (read_latency < 0) begin
          read_latency = int'(cycle - issued);
        end
        if (cycle - issued != read_latency) begin
          fail($sformatf("eigen read latency %0d, first %0d", cycle - issued, read_latency));
        end
        if (eig_data !== read_frame[192 * bin +: 192]) begin
          fail($sformatf("eig_data of bin %0d", bin));
        end
        reads_checked++;
      end
    end

    // eigen reads for the next cycle
    #0.1;
    if (reading && $urandom_range(0, 9) < 8) begin
      eig_rd = 1'b1;
      eig_bin = 8'(read_order[read_index]);
      read_bins.push_back(read_order[read_index]);
      read_cycles.push_back(cycle);
      read_index++;
      if (read_index == 256) begin
        reading = 0;
      end
    end else begin
      eig_rd = 1'b0;
      eig_bin = 8'($urandom);
    end

    if (reset) begin
      period_snapshots = 0;
      frame_words.delete();
      frame_configs.delete();
      source_phase = -1;
      reading = 0;
      eig_rd = 1'b0;
      read_bins.delete();
      read_cycles.delete();
    end
    if (reset) begin
      foreach (expected_marks[i]) begin
        expected_marks[i] = 1'b0;
      end
    end
    previous_reset = reset;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(int count);
    int target;
    target = frames_seen + count;
    while (frames_seen < target) begin
      @(posedge clk);
    end
  endtask

  task automatic set_config(int k, int lo, int hi);
    @(negedge clk);
    #0.05;
    cfg_k = 5'(k);
    cfg_lo = 8'(lo);
    cfg_hi = 8'(hi);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    wait_cycles(6);
    @(negedge clk);
    #0.05;
    reset = 1'b0;
    set_config(2, -20, 30);
    source_enable = 1;

    // short periods, settings changed in mid-period
    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(100, 700));
      set_config($urandom_range(2, 3), $urandom_range(0, 255), $urandom_range(0, 255));
    end
    wait_frames(2);
    $display("short periods: %0d frames, %0d reads", frames_seen, reads_checked);

    // back-to-back snapshots, no unmarked ones
    gap_max = 0;
    unmarked_percent = 0;
    set_config(2, 5, 6);
    wait_frames(4);
    $display("back to back: %0d frames, %0d reads", frames_seen, reads_checked);

    // sixteen snapshots a period
    gap_max = 20;
    unmarked_percent = 20;
    set_config(4, -128, 127);
    wait_frames(3);
    $display("k 4: %0d frames, %0d reads", frames_seen, reads_checked);

    // reset in mid-period, then periods again
    set_config(2, 1, 2);
    wait_cycles(300);
    wait (source_phase == 60);
    @(negedge clk);
    #0.05;
    reset = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    #0.05;
    reset = 1'b0;
    wait_frames(3);
    $display("after reset: %0d frames, %0d reads", frames_seen, reads_checked);

    source_enable = 0;
    wait_cycles(400);
    if (reading || read_bins.size() != 0) begin
      fail("reads left over");
    end

    if (errors == 0) begin
      $display("accumulator_tb PASS (%0d frames, %0d bins read, latencies %0d, %0d and %0d)", frames_seen,
               reads_checked, spectral_depth - 1, frame_start_delay, read_latency);
    end else begin
      $fatal(1, "accumulator_tb FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "accumulator_tb FAIL watchdog");
  end

endmodule
