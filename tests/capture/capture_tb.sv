`timescale 1ns / 1ps

module capture_tb;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            reset_early = 1'b0;
  logic            scan_en = 1'b0;
  logic [511:0]    snap_data = '0;
  logic [1:0]      snap_clip = '0;
  logic            snap_last = 1'b0;
  logic            snap_valid = 1'b0;
  logic            snap_ready;
  logic            cfg_received = 1'b0;
  logic            fft_busy = 1'b0;
  logic            grid_active;
  logic [6:0]      grid_phase;
  logic            pair_mark;
  logic [1:0][7:0] pair_x_i;
  logic [1:0][7:0] pair_x_q;
  logic [1:0][7:0] pair_y_i;
  logic [1:0][7:0] pair_y_q;

  capture dut (.*);

  always #0.5 clk = ~clk;

  typedef logic [511:0] beat_t;
  typedef logic [16 * 512 - 1:0] snapshot_t;

  // stimulus
  beat_t  source_beats[$];
  logic   source_lasts[$];
  int     valid_percent = 100;
  int     flush_cycles = 300;

  // reference of the write side
  snapshot_t expected[$];
  snapshot_t partial;
  int        model_count = 0;
  bit        model_discard = 0;
  int        write_bank_count = 0;
  int        read_bank_pending = 0;
  int        read_in_place = 0;
  bit        current_in_place = 0;
  bit        start_pending = 0;
  int        hold_allowed = 0;
  bit        previous_handshake = 0;
  bit        previous_cfg = 0;
  bit        previous_reset = 1;

  // output monitor
  bit        in_snapshot = 0;
  int        current_pair = 0;
  snapshot_t current;
  bit        previous_active = 0;
  int        previous_phase = 0;
  int        busy_left = 0;

  longint    cycle = 0;
  int        errors = 0;
  int        committed = 0;
  int        presented = 0;
  int        swaps = 0;
  longint    last_times[$];

  // wait from commit to pair 0, against the bound of eight slots when present_bound is set
  longint    commit_cycles[$];
  int        present_bound = 0;
  longint    longest_wait = 0;
  bit        late_reported = 0;

  // macro pins of the cycle before, for the read register's source
  bit [1:0]  previous_ce = '0;
  bit [1:0]  previous_we = '0;
  int        macro_reads = 0;
  int        macro_writes = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "capture_tb FAIL");
    end
  endtask

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // kinds: 0 good, 1 short, 2 long without last, 3 good of random length check
  task automatic queue_snapshot(int kind);
    int length;
    length = 16;
    if (kind == 1) begin
      length = 1 + $urandom_range(0, 14);
    end else if (kind == 2) begin
      length = 17 + $urandom_range(0, 20);
    end
    for (int b = 0; b < length; b++) begin
      source_beats.push_back(random_beat());
      source_lasts.push_back(b == length - 1);
    end
  endtask

  task automatic clear_model();
    expected.delete();
    commit_cycles.delete();
    late_reported = 0;
    model_count = 0;
    model_discard = 0;
    write_bank_count = 0;
    read_bank_pending = 0;
    read_in_place = 0;
    current_in_place = 0;
    start_pending = 0;
    hold_allowed = 0;
    in_snapshot = 0;
    busy_left = 0;
    previous_handshake = 0;
  endtask

  // one cycle: drive at the falling edge, then check the registered outputs
  always @(negedge clk) begin
    bit handshake;
    bit commit;
    bit swap_now;
    bit expected_ready;

    cycle++;

    fft_busy = (busy_left != 0);

    if (!reset && source_beats.size() != 0 && ($urandom_range(0, 99) < valid_percent)) begin
      snap_valid = 1'b1;
      snap_data = source_beats[0];
      snap_last = source_lasts[0];
    end else begin
      snap_valid = 1'b0;
      snap_data = random_beat();
      snap_last = $urandom_range(0, 1);
    end
    #0.1;

    // snap_ready, which may also close around the word reads of a snapshot read in place
    expected_ready = !previous_reset && previous_cfg && (write_bank_count != 4);
    if (read_bank_pending == 0 && write_bank_count > read_in_place && (model_count != 0 || previous_handshake)) begin
      hold_allowed = 3;
    end else if (in_snapshot && current_in_place) begin
      hold_allowed = 3;
    end else if (hold_allowed != 0) begin
      hold_allowed--;
    end
    if (snap_ready !== expected_ready && !(expected_ready && !snap_ready && hold_allowed != 0)) begin
      fail($sformatf("snap_ready %b, expected %b (write bank holds %0d)", snap_ready, expected_ready, write_bank_count));
    end

    // grid
    if (!grid_active && grid_phase != 0) begin
      fail("grid_phase not 0 while inactive");
    end
    if (grid_active && previous_active && grid_phase != 7'(previous_phase + 1)) begin
      fail($sformatf("grid_phase %0d after %0d", grid_phase, previous_phase));
    end
    if (grid_active && !previous_active && grid_phase != 0) begin
      fail("grid_phase not 0 when the grid starts");
    end
    if (grid_active !== (pair_mark | fft_busy)) begin
      fail("grid_active is not presenting or fft_busy");
    end

    // pairs
    if (pair_mark) begin
      if (in_snapshot && current_pair < 127) begin
        current_pair++;
      end else begin
        if (expected.size() == 0) begin
          fail("snapshot presented that was never committed");
        end else begin
          longint waited;
          current = expected.pop_front();
          waited = cycle - commit_cycles.pop_front();
          if (waited > longest_wait) begin
            longest_wait = waited;
          end
          late_reported = 0;
        end
        if (read_bank_pending != 0) begin
          read_bank_pending--;
          current_in_place = 0;
        end else if (write_bank_count > read_in_place) begin
          read_in_place++;
          current_in_place = 1;
        end else begin
          fail("snapshot presented with none committed and unread");
        end
        start_pending = 0;
        in_snapshot = 1;
        current_pair = 0;
        presented++;
      end
      if (grid_phase != current_pair) begin
        fail($sformatf("pair %0d presented at grid_phase %0d", current_pair, grid_phase));
      end
      for (int lane = 0; lane < 2; lane++) begin
        int sample;
        beat_t word;
        sample = 2 * current_pair + lane;
        word = current[512 * (sample / 16) +: 512];
        if (pair_x_i[lane] != word[16 * (sample % 16) +: 8] || pair_x_q[lane] != word[16 * (sample % 16) + 8 +: 8]
            || pair_y_i[lane] != word[256 + 16 * (sample % 16) +: 8] || pair_y_q[lane] != word[256 + 16 * (sample % 16) + 8 +: 8]) begin
          fail($sformatf("pair %0d lane %0d data", current_pair, lane));
        end
      end
      busy_left = flush_cycles;
    end else begin
      if (in_snapshot && current_pair < 127) begin
        fail($sformatf("snapshot cut after pair %0d", current_pair));
      end
      in_snapshot = 0;
      if (busy_left != 0) begin
        busy_left--;
      end
    end

    // snapshots are presented in commit order, so the oldest waiting one is first
    if (present_bound != 0 && commit_cycles.size() != 0 && !late_reported && cycle - commit_cycles[0] > present_bound) begin
      late_reported = 1;
      fail($sformatf("snapshot committed %0d cycles ago not presented, bound %0d, %0d beats of the next taken",
                     cycle - commit_cycles[0], present_bound, model_count));
    end

    // a word loaded into the read register was read from its macro in a cycle without a write
    if (!reset && dut.fetch_word && !(previous_ce[dut.fetch_bank] && !previous_we[dut.fetch_bank])) begin
      fail($sformatf("bank %0d %s in the cycle of its read", dut.fetch_bank,
                     previous_we[dut.fetch_bank] ? "written" : "not enabled"));
    end
    if (dut.g_bank[0].u_bank_x.ce !== dut.g_bank[0].u_bank_y.ce || dut.g_bank[0].u_bank_x.we !== dut.g_bank[0].u_bank_y.we
        || dut.g_bank[0].u_bank_x.addr !== dut.g_bank[0].u_bank_y.addr
        || dut.g_bank[1].u_bank_x.ce !== dut.g_bank[1].u_bank_y.ce || dut.g_bank[1].u_bank_x.we !== dut.g_bank[1].u_bank_y.we
        || dut.g_bank[1].u_bank_x.addr !== dut.g_bank[1].u_bank_y.addr) begin
      fail("X and Y macros of a bank apart");
    end
    previous_ce = {dut.g_bank[1].u_bank_x.ce, dut.g_bank[0].u_bank_x.ce};
    previous_we = {dut.g_bank[1].u_bank_x.we, dut.g_bank[0].u_bank_x.we};
    if (!reset && dut.fetch_word) begin
      macro_reads++;
    end
    macro_writes += (previous_ce[0] & previous_we[0]) + (previous_ce[1] & previous_we[1]);

    // swap rule, seen from the ports
    swap_now = dut.swap;
    if (swap_now != (write_bank_count != 0 && model_count == 0 && !previous_handshake && !start_pending
                     && read_bank_pending == 0 && (!in_snapshot || current_pair >= 118))) begin
      fail($sformatf("swap %b against the swap rule", swap_now));
    end
    if (swap_now) begin
      swaps++;
      if (write_bank_count == 0) begin
        fail("swap with an empty write bank");
      end
      if (model_count != 0 || previous_handshake) begin
        fail("swap while a snapshot is partly written");
      end
      if (read_bank_pending != 0 || (in_snapshot && current_pair < 118)) begin
        fail("swap before the read bank is read out");
      end
      read_bank_pending = write_bank_count - read_in_place;
      read_in_place = 0;
      write_bank_count = 0;
    end
    if (dut.read_start) begin
      start_pending = 1;
    end

    // write side
    handshake = snap_valid && snap_ready;
    commit = 0;
    if (handshake) begin
      source_beats.pop_front();
      source_lasts.pop_front();
      if (!model_discard) begin
        partial[512 * model_count +: 512] = snap_data;
      end
      if (snap_last) begin
        last_times.push_back(cycle);
        if (!model_discard && model_count == 15) begin
          commit = 1;
          expected.push_back(partial);
          commit_cycles.push_back(cycle);
          committed++;
        end
        model_count = 0;
        model_discard = 0;
      end else if (model_discard) begin
        model_count = 0;
      end else if (model_count == 15) begin
        model_count = 0;
        model_discard = 1;
      end else begin
        model_count++;
      end
    end
    if (commit) begin
      write_bank_count++;
      if (write_bank_count > 4) begin
        fail("beat accepted into a full bank");
      end
    end

    previous_handshake = handshake;
    previous_active = grid_active;
    previous_phase = grid_phase;
    previous_cfg = cfg_received;
    previous_reset = reset;

    if (reset) begin
      clear_model();
      source_beats.delete();
      source_lasts.delete();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((source_beats.size() != 0 || expected.size() != 0 || in_snapshot || busy_left != 0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail("drain timed out");
    end
  endtask

  // one snapshot into the empty write bank, waiting more straight after it, then the first beats
  // of the next one and a pause longer than the bound
  task automatic pause_case(int waiting, int beats);
    beat_t held[16];
    int guard;
    int committed_before;
    int presented_before;
    drain();
    committed_before = committed;
    presented_before = presented;
    for (int i = 0; i < 1 + waiting; i++) begin
      queue_snapshot(0);
    end
    for (int b = 0; b < 16; b++) begin
      held[b] = random_beat();
    end
    for (int b = 0; b < beats; b++) begin
      source_beats.push_back(held[b]);
      source_lasts.push_back(1'b0);
    end
    guard = 0;
    while (source_beats.size() != 0 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000) begin
      fail($sformatf("%0d beats of the paused snapshot not taken", beats));
    end
    wait_cycles(present_bound + 16);
    for (int b = beats; b < 16; b++) begin
      source_beats.push_back(held[b]);
      source_lasts.push_back(b == 15);
    end
    drain();
    if (committed - committed_before != 2 + waiting || presented - presented_before != 2 + waiting) begin
      fail($sformatf("pause after %0d beats: %0d snapshots committed and %0d presented of %0d", beats,
                     committed - committed_before, presented - presented_before, 2 + waiting));
    end
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    #0.05;
    reset = 1'b1;
    cfg_received = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    #0.05;
    reset = 1'b0;
  endtask

  initial begin
    int seed;
    int kind;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // ready stays low until the configuration has arrived
    wait_cycles(5);
    @(negedge clk);
    #0.05;
    reset = 1'b0;
    for (int i = 0; i < 3; i++) begin
      queue_snapshot(0);
    end
    wait_cycles(40);
    if (source_beats.size() != 48) begin
      fail("beats accepted before cfg_received");
    end
    @(negedge clk);
    #0.05;
    cfg_received = 1'b1;
    drain();
    $display("cfg gate: committed %0d presented %0d", committed, presented);

    // malformed snapshots and back-pressure
    for (int round = 0; round < 6; round++) begin
      longest_wait = 0;
      valid_percent = (round % 3 == 0) ? 100 : 30 + 20 * round;
      flush_cycles = (round % 2 == 0) ? 300 : 37 + 50 * round;
      for (int i = 0; i < 60; i++) begin
        kind = $urandom_range(0, 9);
        queue_snapshot(kind < 6 ? 0 : (kind < 8 ? 1 : 2));
      end
      drain();
      $display("round %0d: committed %0d presented %0d swaps %0d longest wait %0d", round, committed, presented, swaps,
               longest_wait);
    end

    // trickle: single snapshots arriving during the flush
    valid_percent = 100;
    flush_cycles = 300;
    longest_wait = 0;
    for (int i = 0; i < 40; i++) begin
      queue_snapshot(0);
      wait_cycles($urandom_range(20, 400));
    end
    drain();
    $display("trickle: committed %0d presented %0d swaps %0d longest wait %0d", committed, presented, swaps,
             longest_wait);

    // reset in mid-traffic, then traffic again
    longest_wait = 0;
    for (int i = 0; i < 20; i++) begin
      queue_snapshot(0);
    end
    wait_cycles(700 + $urandom_range(0, 300));
    apply_reset(4);
    if (snap_ready !== 1'b0 || pair_mark !== 1'b0) begin
      fail("outputs active after reset");
    end
    wait_cycles(10);
    @(negedge clk);
    #0.05;
    cfg_received = 1'b1;
    for (int i = 0; i < 20; i++) begin
      queue_snapshot($urandom_range(0, 3) == 0 ? 1 : 0);
    end
    drain();
    $display("after reset: committed %0d presented %0d swaps %0d longest wait %0d", committed, presented, swaps,
             longest_wait);

    // pauses in mid-snapshot while committed snapshots wait in the write bank. A snapshot taken
    // into the last of eight slots waits for seven ahead of it, 128 cycles each.
    present_bound = 7 * 128;
    valid_percent = 100;
    flush_cycles = 300;
    for (int waiting = 1; waiting <= 3; waiting += 2) begin
      longest_wait = 0;
      for (int beats = 1; beats <= 15; beats++) begin
        pause_case(waiting, beats);
      end
      $display("pause with %0d waiting: committed %0d presented %0d swaps %0d longest wait %0d", waiting, committed,
               presented, swaps, longest_wait);
    end

    // sustained rate with a continuous source
    last_times.delete();
    longest_wait = 0;
    for (int i = 0; i < 60; i++) begin
      queue_snapshot(0);
    end
    drain();
    begin
      longint span;
      // first 8 snapshots fill the first two banks
      span = last_times[8 + 32] - last_times[8];
      $display("FIGURE snapshot_cycles %0d", span / 32);
      $display("sustained: longest wait %0d", longest_wait);
      if (span != 32 * 128) begin
        fail($sformatf("sustained rate %0d cycles over 32 snapshots", span));
      end
      for (int i = 8; i < 48; i++) begin
        longint gap;
        gap = last_times[i + 1] - last_times[i];
        if (gap != ((i % 4 == 3) ? 464 : 16)) begin
          fail($sformatf("gap %0d after snapshot %0d", gap, i));
        end
      end
    end

    if (errors == 0) begin
      $display("capture_tb PASS (%0d committed, %0d presented, %0d swaps, %0d macro reads, %0d writes)", committed,
               presented, swaps, macro_reads, macro_writes);
    end else begin
      $fatal(1, "capture_tb FAIL");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "capture_tb FAIL watchdog");
  end

endmodule
