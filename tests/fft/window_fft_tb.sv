module window_fft_tb;

  import fft_model_pkg::*;

  // the latency that the unit declares in its schedule, which the bin marks and busy flag follow
  localparam int LATENCY = fft_schedule_pkg::LATENCY;
  localparam int SNAPSHOTS = 96;
  localparam int TIMEOUT = 60000;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             scan_en = 1'b0;
  logic             grid_active;
  logic [6:0]       grid_phase = '0;
  logic             pair_mark;
  logic [1:0][7:0]  pair_x_i;
  logic [1:0][7:0]  pair_x_q;
  logic [1:0][7:0]  pair_y_i;
  logic [1:0][7:0]  pair_y_q;
  logic             fft_busy;
  logic             bin_mark;
  logic [6:0]       bin_phase;
  logic [1:0][11:0] bin_x_re;
  logic [1:0][11:0] bin_x_im;
  logic [1:0][11:0] bin_y_re;
  logic [1:0][11:0] bin_y_im;

  window_fft dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .grid_active (grid_active),
    .grid_phase  (grid_phase),
    .pair_mark   (pair_mark),
    .pair_x_i    (pair_x_i),
    .pair_x_q    (pair_x_q),
    .pair_y_i    (pair_y_i),
    .pair_y_q    (pair_y_q),
    .fft_busy    (fft_busy),
    .bin_mark    (bin_mark),
    .bin_phase   (bin_phase),
    .bin_x_re    (bin_x_re),
    .bin_x_im    (bin_x_im),
    .bin_y_re    (bin_y_re),
    .bin_y_im    (bin_y_im)
  );

  always #0.357 clk = ~clk;

  // snapshots and their expected bins
  int  sample_x_i[SNAPSHOTS][POINTS];
  int  sample_x_q[SNAPSHOTS][POINTS];
  int  sample_y_i[SNAPSHOTS][POINTS];
  int  sample_y_q[SNAPSHOTS][POINTS];
  int  expect_x_re[SNAPSHOTS][POINTS];
  int  expect_x_im[SNAPSHOTS][POINTS];
  int  expect_y_re[SNAPSHOTS][POINTS];
  int  expect_y_im[SNAPSHOTS][POINTS];
  bit  marked[SNAPSHOTS];
  int  gap[SNAPSHOTS];
  bit  reset_before[SNAPSHOTS];
  int  kind[SNAPSHOTS];
  int  snapshot_count = 0;

  function automatic int clip8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int extreme();
    return ($urandom % 2) ? 127 : -128;
  endfunction

  // stimulus kinds: 0 full-scale constant, 1 negative constant, 2 square
  // waves, 3 tones, 4 random, 5 random full scale, 6 impulse, 7 zero
  task automatic add_snapshot(int snapshot_kind, bit snapshot_mark, int snapshot_gap,
                              bit snapshot_reset = 1'b0);
    int s;
    int tone_x;
    int tone_y;
    int impulse;
    s = snapshot_count;
    tone_x = random_range(0, 255);
    tone_y = random_range(0, 255);
    impulse = random_range(0, 255);
    for (int n = 0; n < POINTS; n++) begin
      case (snapshot_kind)
        0: begin
          sample_x_i[s][n] = 127;
          sample_x_q[s][n] = -128;
          sample_y_i[s][n] = -128;
          sample_y_q[s][n] = 127;
        end
        1: begin
          sample_x_i[s][n] = -128;
          sample_x_q[s][n] = -128;
          sample_y_i[s][n] = -128;
          sample_y_q[s][n] = -128;
        end
        2: begin
          sample_x_i[s][n] = ((n / 8) % 2) ? -128 : 127;
          sample_x_q[s][n] = (((n + 4) / 8) % 2) ? -128 : 127;
          sample_y_i[s][n] = (n % 2) ? -128 : 127;
          sample_y_q[s][n] = ((n / 64) % 2) ? 127 : -128;
        end
        3: begin
          sample_x_i[s][n] = clip8(round_half_up(127.5 * cosine(tone_x * n)));
          sample_x_q[s][n] = clip8(round_half_up(127.5 * cosine(tone_x * n - 64)));
          sample_y_i[s][n] = clip8(round_half_up(100.0 * cosine(tone_y * n)));
          sample_y_q[s][n] = clip8(round_half_up(-100.0 * cosine(tone_y * n - 64)));
        end
        4: begin
          sample_x_i[s][n] = random_range(-128, 127);
          sample_x_q[s][n] = random_range(-128, 127);
          sample_y_i[s][n] = random_range(-128, 127);
          sample_y_q[s][n] = random_range(-128, 127);
        end
        5: begin
          sample_x_i[s][n] = extreme();
          sample_x_q[s][n] = extreme();
          sample_y_i[s][n] = extreme();
          sample_y_q[s][n] = extreme();
        end
        6: begin
          sample_x_i[s][n] = (n == impulse) ? -128 : 0;
          sample_x_q[s][n] = (n == impulse) ? 127 : 0;
          sample_y_i[s][n] = (n == 255 - impulse) ? 127 : 0;
          sample_y_q[s][n] = (n == 255 - impulse) ? -128 : 0;
        end
        default: begin
          sample_x_i[s][n] = 0;
          sample_x_q[s][n] = 0;
          sample_y_i[s][n] = 0;
          sample_y_q[s][n] = 0;
        end
      endcase
    end
    transform(sample_x_i[s], sample_x_q[s], expect_x_re[s], expect_x_im[s]);
    transform(sample_y_i[s], sample_y_q[s], expect_y_re[s], expect_y_im[s]);
    marked[s] = snapshot_mark;
    gap[s] = snapshot_gap;
    reset_before[s] = snapshot_reset;
    kind[s] = snapshot_kind;
    snapshot_count++;
  endtask

  int plan_kind[SNAPSHOTS];
  bit plan_mark[SNAPSHOTS];
  int plan_gap[SNAPSHOTS];
  bit plan_reset[SNAPSHOTS];
  int planned = 0;

  function automatic void plan(int snapshot_kind, bit snapshot_mark, int snapshot_gap,
                               bit snapshot_reset = 1'b0);
    plan_kind[planned] = snapshot_kind;
    plan_mark[planned] = snapshot_mark;
    plan_gap[planned] = snapshot_gap;
    plan_reset[planned] = snapshot_reset;
    planned++;
  endfunction

  // capture model: a snapshot starts only where grid_phase is 0
  logic presenting = 1'b0;
  int   current = 0;
  int   next_snapshot = 0;
  int   cycle = 0;
  int   last_end = 0;
  int   reset_cycles = 0;
  int   noise[16];

  assign grid_active = !reset && (presenting || fft_busy);
  assign pair_mark = presenting && marked[current];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (presenting) begin
        pair_x_i[lane] = 8'(sample_x_i[current][2 * grid_phase + lane]);
        pair_x_q[lane] = 8'(sample_x_q[current][2 * grid_phase + lane]);
        pair_y_i[lane] = 8'(sample_y_i[current][2 * grid_phase + lane]);
        pair_y_q[lane] = 8'(sample_y_q[current][2 * grid_phase + lane]);
      end else begin
        pair_x_i[lane] = 8'(noise[lane]);
        pair_x_q[lane] = 8'(noise[lane + 2]);
        pair_y_i[lane] = 8'(noise[lane + 4]);
        pair_y_q[lane] = 8'(noise[lane + 6]);
      end
    end
  end

  // checker state
  int  expected[$];
  int  expected_start[$];
  int  output_index = 0;
  int  pending = 0;
  int  bins_checked = 0;
  int  snapshots_checked = 0;
  int  errors = 0;
  int  measured_latency = -1;
  int  busy_cycles = 0;
  int  idle_cycles = 0;
  bit  done = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20000) $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_bin(int s, int bin, int got_x_re, int got_x_im, int got_y_re, int got_y_im);
    if (got_x_re != expect_x_re[s][bin] || got_x_im != expect_x_im[s][bin] ||
        got_y_re != expect_y_re[s][bin] || got_y_im != expect_y_im[s][bin]) begin
      fail($sformatf("snapshot %0d (kind %0d) bin %0d: X (%0d, %0d) Y (%0d, %0d), expected X (%0d, %0d) Y (%0d, %0d)",
                     s, kind[s], bin, got_x_re, got_x_im, got_y_re, got_y_im,
                     expect_x_re[s][bin], expect_x_im[s][bin],
                     expect_y_re[s][bin], expect_y_im[s][bin]));
    end
    bins_checked++;
  endtask

  always @(posedge clk) begin
    logic [6:0] phase_next;
    int         bin;

    cycle <= cycle + 1;
    for (int k = 0; k < 16; k++) noise[k] <= $urandom;

    // outputs of the cycle that ends here
    if (!reset) begin
      if ($isunknown({fft_busy, bin_mark})) fail("fft_busy or bin_mark unknown after reset");
      if (bin_mark && !grid_active) fail("bin_mark held while the grid is stopped");
      // busy from the cycle after a marked pair enters to the cycle its bin pair leaves
      if (fft_busy != (pending > 0)) fail($sformatf("fft_busy %0d with %0d marked pairs inside", fft_busy, pending));
      if (fft_busy) busy_cycles++;
      if (bin_mark) begin
        if (expected.size() == 0) begin
          fail("bin_mark without a marked snapshot");
        end else begin
          if (bin_phase != 7'(output_index)) fail($sformatf("bin_phase %0d, expected %0d", bin_phase, output_index));
          if (output_index == 0) begin
            if (measured_latency < 0) measured_latency = cycle - expected_start[0];
            else if (cycle - expected_start[0] != measured_latency) fail("latency changed");
          end
          bin = bit_reverse(output_index, 7);
          check_bin(expected[0], bin, $signed(bin_x_re[0]), $signed(bin_x_im[0]),
                    $signed(bin_y_re[0]), $signed(bin_y_im[0]));
          check_bin(expected[0], bin + 128, $signed(bin_x_re[1]), $signed(bin_x_im[1]),
                    $signed(bin_y_re[1]), $signed(bin_y_im[1]));
          output_index++;
          if (output_index == 128) begin
            output_index = 0;
            void'(expected.pop_front());
            void'(expected_start.pop_front());
            snapshots_checked++;
          end
        end
        pending--;
      end
      if (pair_mark && grid_active) pending++;
    end

    // capture model
    phase_next = grid_active ? grid_phase + 7'd1 : 7'd0;
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
      reset <= reset_cycles > 1;
      presenting <= 1'b0;
      grid_phase <= '0;
      last_end <= cycle;
    end else if (!reset) begin
      grid_phase <= phase_next;
      if (presenting && grid_phase != 7'd127) begin
        presenting <= 1'b1;
      end else begin
        if (presenting) last_end <= cycle;
        presenting <= 1'b0;
        if (next_snapshot < snapshot_count && phase_next == 7'd0 &&
            cycle + 1 - (presenting ? cycle : last_end) > gap[next_snapshot]) begin
          if (reset_before[next_snapshot] && !presenting) begin
            // reset in mid-traffic drops every snapshot inside
            reset_before[next_snapshot] = 1'b0;
            reset <= 1'b1;
            reset_cycles <= 5;
            expected.delete();
            expected_start.delete();
            output_index = 0;
            pending = 0;
          end else if (!reset_before[next_snapshot]) begin
            presenting <= 1'b1;
            current <= next_snapshot;
            if (marked[next_snapshot]) begin
              expected.push_back(next_snapshot);
              expected_start.push_back(cycle + 1);
            end
            next_snapshot <= next_snapshot + 1;
          end
        end
      end
    end

    if (next_snapshot == snapshot_count && !presenting && !fft_busy && expected.size() == 0) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
  end

  // reset ends after a few cycles, held low from there on by the capture model
  initial begin
    int seed;
    int choice;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // back to back: every kind, all marked
    for (int k = 0; k < 8; k++) plan(k, 1'b1, 0);
    // marked and unmarked mixed at the full rate
    plan(4, 1'b1, 0);
    plan(5, 1'b0, 0);
    plan(3, 1'b1, 0);
    plan(4, 1'b0, 0);
    plan(0, 1'b0, 0);
    plan(5, 1'b1, 0);
    // gaps: a full flush to idle, then one arriving during the flush
    plan(3, 1'b1, 400);
    plan(4, 1'b1, 60);
    plan(2, 1'b1, 150);
    plan(6, 1'b1, 1);
    // reset in mid-traffic, then traffic again
    plan(4, 1'b1, 0);
    plan(5, 1'b1, 40, 1'b1);
    plan(3, 1'b1, 0);
    // random traffic
    while (planned < SNAPSHOTS) begin
      choice = random_range(0, 9);
      plan(random_range(0, 7), random_range(0, 9) < 8,
           choice < 5 ? 0 : (choice < 8 ? random_range(1, 200) : random_range(200, 500)));
    end

    // one call site keeps the simulator build small
    for (int s = 0; s < SNAPSHOTS; s++) begin
      add_snapshot(plan_kind[s], plan_mark[s], plan_gap[s], plan_reset[s]);
    end

    repeat (6) @(posedge clk);
    reset <= 1'b0;
  end

  always @(posedge clk) begin
    if (!done && (idle_cycles > 300 || cycle > TIMEOUT)) begin
      done = 1'b1;
      if (cycle > TIMEOUT) fail("timeout");
      if (fft_busy || bin_mark) fail("not idle at the end");
      if (expected.size() != 0) fail($sformatf("%0d snapshots never came out", expected.size()));
      if (measured_latency != LATENCY) fail($sformatf("latency %0d, expected %0d", measured_latency, LATENCY));
      $display("snapshots %0d, checked %0d, bins %0d, latency %0d, busy cycles %0d, cycles %0d",
               snapshot_count, snapshots_checked, bins_checked, measured_latency, busy_cycles, cycle);
      $display("model: largest value %0d, clamps %0d", largest_value, clamp_count);
      if (errors == 0) $display("BENCH PASS");
      else $fatal(1, "BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

endmodule
