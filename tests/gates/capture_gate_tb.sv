`timescale 1ns / 1ps

module capture_gate_tb;

  localparam int QUIET = 24;
  localparam int FLUSH = 150;
  localparam int PINS = 4;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            counting = 1'b0;
  logic [511:0]    snap_data = '0;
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

  capture dut (
    .clk          (clk),
    .reset        (reset),
    .reset_early  (1'b0),
    .scan_en      (1'b0),
    .snap_data    (snap_data),
    .snap_clip    (2'b00),
    .snap_last    (snap_last),
    .snap_valid   (snap_valid),
    .snap_ready   (snap_ready),
    .cfg_received (cfg_received),
    .fft_busy     (fft_busy),
    .grid_active  (grid_active),
    .grid_phase   (grid_phase),
    .pair_mark    (pair_mark),
    .pair_x_i     (pair_x_i),
    .pair_x_q     (pair_x_q),
    .pair_y_i     (pair_y_i),
    .pair_y_q     (pair_y_q)
  );

  always #0.357 clk = ~clk;

  // one counter a bank macro, pin index = 2 bank + polarization (X 0, Y 1)
  int pulses[PINS];
  int writes[PINS];
  int stray[PINS];
  int missed[PINS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    clock_pin_counter u_x (
      .clk      (clk),
      .counting (counting),
      .pin      (dut.g_bank[bank].u_bank_x.u_macro.clk),
      .enable   (dut.g_bank[bank].u_bank_x.u_macro.ce_in),
      .write    (dut.g_bank[bank].u_bank_x.u_macro.we_in),
      .pulses   (pulses[2 * bank]),
      .writes   (writes[2 * bank]),
      .stray    (stray[2 * bank]),
      .missed   (missed[2 * bank])
    );

    clock_pin_counter u_y (
      .clk      (clk),
      .counting (counting),
      .pin      (dut.g_bank[bank].u_bank_y.u_macro.clk),
      .enable   (dut.g_bank[bank].u_bank_y.u_macro.ce_in),
      .write    (dut.g_bank[bank].u_bank_y.u_macro.we_in),
      .pulses   (pulses[2 * bank + 1]),
      .writes   (writes[2 * bank + 1]),
      .stray    (stray[2 * bank + 1]),
      .missed   (missed[2 * bank + 1])
    );
  end

  // source
  logic [511:0] source_beats[$];
  bit           source_lasts[$];
  int           valid_percent = 100;
  bit           taken = 1'b0;

  // write side model; banks are logical, 0 takes the first snapshot
  int  beat_count = 0;
  bit  discarding = 1'b0;
  int  write_bank = 0;
  bit  exact = 1'b1;
  int  committed = 0;
  int  pairs_presented = 0;
  int  busy_left = 0;
  int  expected_write[2];
  int  expected_read[2];
  int  expected_write_either = 0;
  int  expected_read_either = 0;
  int  total_write[2];
  int  total_read[2];
  int  total_either = 0;
  int  first_bank = -1;
  int  window_pulses[PINS];
  int  window_writes[PINS];
  int  windows = 0;
  int  errors = 0;
  int  snapshots = 0;
  int  malformed = 0;

  task automatic mismatch(string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // a snapshot of the given length with snap_last on beat last_beat (0: none)
  task automatic queue_beats(int length, int last_beat);
    for (int b = 1; b <= length; b++) begin
      source_beats.push_back(random_beat());
      source_lasts.push_back(b == last_beat);
    end
    if (length == 16 && last_beat == 16) begin
      snapshots++;
    end else begin
      malformed++;
    end
  endtask

  // the beat driven in the last cycle is taken at this edge
  always @(posedge clk) begin
    taken = snap_valid & snap_ready;
  end

  // beat b of a snapshot is written to its slot; beats after a 16th without
  // snap_last are discarded without a write
  task automatic model_beat(bit last);
    if (discarding) begin
      if (last) begin
        discarding = 1'b0;
      end
      return;
    end
    if (exact) begin
      expected_write[write_bank] += 2;
    end else begin
      expected_write_either += 2;
    end
    if (last) begin
      if (beat_count == 15) begin
        committed++;
        if (exact) begin
          expected_read[write_bank] += 32;
          write_bank ^= 1;
        end else begin
          expected_read_either += 32;
        end
      end
      beat_count = 0;
    end else if (beat_count == 15) begin
      beat_count = 0;
      discarding = 1'b1;
    end else begin
      beat_count++;
    end
  endtask

  always @(negedge clk) begin
    if (taken && counting) begin
      model_beat(source_lasts[0]);
      void'(source_beats.pop_front());
      source_lasts.pop_front();
    end
    if (pair_mark === 1'b1) begin
      pairs_presented++;
      busy_left = FLUSH;
    end else if (busy_left != 0) begin
      busy_left--;
    end
    fft_busy = (busy_left != 0);
    if (source_beats.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
      snap_valid = 1'b1;
      snap_data = source_beats[0];
      snap_last = source_lasts[0];
    end else begin
      snap_valid = 1'b0;
      snap_data = random_beat();
      snap_last = 1'($urandom);
    end
  end

  task automatic start_window(bit window_exact);
    exact = window_exact;
    for (int pin = 0; pin < PINS; pin++) begin
      window_pulses[pin] = pulses[pin];
      window_writes[pin] = writes[pin];
    end
    expected_write = '{0, 0};
    expected_read = '{0, 0};
    expected_write_either = 0;
    expected_read_either = 0;
  endtask

  task automatic end_window(string name);
    int window_write[PINS];
    int window_read[PINS];
    int guard;
    guard = 0;
    while ((source_beats.size() != 0 || pairs_presented != 128 * committed) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 20000) begin
      mismatch($sformatf("window %s: snapshots did not drain", name));
    end
    repeat (QUIET) @(negedge clk);
    #0.1;

    for (int pin = 0; pin < PINS; pin++) begin
      window_write[pin] = writes[pin] - window_writes[pin];
      window_read[pin] = pulses[pin] - window_pulses[pin] - window_write[pin];
    end

    // the first bank written is logical bank 0
    if (first_bank < 0) begin
      first_bank = (window_write[0] != 0) ? 0 : 1;
    end

    for (int pin = 0; pin < PINS; pin += 2) begin
      if (window_write[pin] != window_write[pin + 1] || window_read[pin] != window_read[pin + 1]) begin
        mismatch($sformatf("window %s: bank %0d X and Y out of step (%0d/%0d writes, %0d/%0d reads)", name,
                           pin / 2, window_write[pin], window_write[pin + 1], window_read[pin], window_read[pin + 1]));
      end
    end

    if (exact) begin
      for (int logical = 0; logical < 2; logical++) begin
        int bank;
        bank = logical ^ first_bank;
        total_write[logical] += expected_write[logical];
        total_read[logical] += expected_read[logical];
        if (window_write[2 * bank] + window_write[2 * bank + 1] != expected_write[logical]) begin
          mismatch($sformatf("window %s: bank %0d %0d write pulses, expected %0d", name, logical,
                             window_write[2 * bank] + window_write[2 * bank + 1], expected_write[logical]));
        end
        if (window_read[2 * bank] + window_read[2 * bank + 1] != expected_read[logical]) begin
          mismatch($sformatf("window %s: bank %0d %0d read pulses, expected %0d", name, logical,
                             window_read[2 * bank] + window_read[2 * bank + 1], expected_read[logical]));
        end
      end
      $display("window %s, bank 0 writes %0d reads %0d, bank 1 writes %0d reads %0d (X and Y together)", name,
               expected_write[0], expected_read[0], expected_write[1], expected_read[1]);
    end else begin
      // which bank takes a burst's snapshots is left to the swap, but each
      // snapshot is read from the bank it was written to
      int all_writes;
      int all_reads;
      all_writes = 0;
      all_reads = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        all_writes += window_write[pin];
        all_reads += window_read[pin];
        if (window_write[pin] != window_read[pin] || window_write[pin] % 16 != 0) begin
          mismatch($sformatf("window %s: macro %0d %0d writes and %0d reads, expected equal whole snapshots",
                             name, pin, window_write[pin], window_read[pin]));
        end
      end
      if (all_writes != expected_write_either || all_reads != expected_read_either) begin
        mismatch($sformatf("window %s: %0d writes and %0d reads, expected %0d and %0d", name, all_writes,
                           all_reads, expected_write_either, expected_read_either));
      end
      total_either += expected_write_either + expected_read_either;
      $display("window %s, either bank writes %0d reads %0d (X and Y together)", name, expected_write_either,
               expected_read_either);
    end
    windows++;
  endtask

  initial begin
    int all_stray;
    int all_missed;

    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    cfg_received = 1'b1;
    counting = 1'b1;
    repeat (4) @(negedge clk);

    start_window(1'b1);
    queue_beats(16, 16);
    end_window("good");

    start_window(1'b1);
    queue_beats(5, 5);
    end_window("short");

    start_window(1'b1);
    queue_beats(20, 20);
    end_window("long");

    start_window(1'b1);
    queue_beats(16, 16);
    end_window("good");

    start_window(1'b1);
    valid_percent = 40;
    queue_beats(16, 16);
    end_window("gaps");
    valid_percent = 100;

    start_window(1'b1);
    queue_beats(7, 7);
    queue_beats(16, 16);
    end_window("short+good");

    start_window(1'b1);
    valid_percent = 70;
    queue_beats(18, 18);
    queue_beats(16, 16);
    end_window("long+good");
    valid_percent = 100;

    // arrives while the grid is still flushing
    start_window(1'b1);
    queue_beats(16, 16);
    end_window("in flush");

    start_window(1'b0);
    for (int i = 0; i < 5; i++) begin
      queue_beats(16, 16);
    end
    end_window("burst 5");

    start_window(1'b0);
    for (int i = 0; i < 12; i++) begin
      queue_beats(16, 16);
    end
    end_window("burst 12");

    start_window(1'b1);
    repeat (400) @(negedge clk);
    end_window("idle");

    counting = 1'b0;
    all_stray = 0;
    all_missed = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      all_stray += stray[pin];
      all_missed += missed[pin];
    end
    if (all_stray != 0) begin
      mismatch($sformatf("%0d pulses in cycles whose macro enable was low", all_stray));
    end
    if (all_missed != 0) begin
      mismatch($sformatf("%0d enabled cycles without a pulse", all_missed));
    end
    if (committed != snapshots) begin
      mismatch($sformatf("%0d snapshots committed, expected %0d", committed, snapshots));
    end

    $display("schedule: capture, %0d pins, %0d windows, %0d snapshots and %0d malformed, first snapshot in bank %0d",
             PINS, windows, snapshots, malformed, first_bank);
    begin
      int first;
      int second;
      first = 2 * ((first_bank < 0) ? 0 : first_bank);
      second = 2 - first;
      $display("gate count: capture, X and Y together, first bank writes %0d reads %0d, second bank writes %0d reads %0d (expected %0d %0d %0d %0d in single windows and %0d in bursts), stray %0d, missed %0d",
               writes[first] + writes[first + 1], pulses[first] + pulses[first + 1] - writes[first] - writes[first + 1],
               writes[second] + writes[second + 1], pulses[second] + pulses[second + 1] - writes[second] - writes[second + 1],
               total_write[0], total_read[0], total_write[1], total_read[1], total_either, all_stray, all_missed);
    end
    if (errors == 0) begin
      $display("gate count: capture PASS");
    end else begin
      $fatal(1, "gate count: capture FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $fatal(1, "gate count: capture FAIL (watchdog)");
  end

endmodule
