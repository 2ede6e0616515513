`timescale 1ns / 1ps

module accumulator_gate_tb;

  localparam int K = 4;
  localparam int PERIOD = 1 << K;
  localparam int QUIET = 24;
  localparam int PINS = 12;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    counting = 1'b0;
  logic                    prod_mark = 1'b0;
  logic [6:0]              prod_phase = '0;
  logic [1:0][23:0]        prod_sxx = '0;
  logic [1:0][23:0]        prod_syy = '0;
  logic signed [1:0][24:0] prod_sxy_re = '0;
  logic signed [1:0][24:0] prod_sxy_im = '0;
  logic                    frame_start;
  logic [4:0]              frame_k;
  logic [7:0]              frame_lo;
  logic [7:0]              frame_hi;
  logic                    eig_rd = 1'b0;
  logic [7:0]              eig_bin = '0;
  logic                    eig_data_valid;
  logic [191:0]            eig_data;

  accumulator dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .prod_mark      (prod_mark),
    .prod_phase     (prod_phase),
    .prod_sxx       (prod_sxx),
    .prod_syy       (prod_syy),
    .prod_sxy_re    (prod_sxy_re),
    .prod_sxy_im    (prod_sxy_im),
    .cfg_k          (5'(K)),
    .cfg_lo         (8'd0),
    .cfg_hi         (8'd10),
    .frame_start    (frame_start),
    .frame_k        (frame_k),
    .frame_lo       (frame_lo),
    .frame_hi       (frame_hi),
    .eig_rd         (eig_rd),
    .eig_bin        (eig_bin),
    .eig_data_valid (eig_data_valid),
    .eig_data       (eig_data)
  );

  always #0.357 clk = ~clk;

  // one counter a macro clock pin, pin index = 6 set + 3 lane + part
  int write_pulses[PINS];
  int write_stray[PINS];
  int write_missed[PINS];
  int read_pulses[PINS];
  int read_stray[PINS];
  int read_missed[PINS];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      for (genvar part = 0; part < 3; part++) begin : g_part
        localparam int PIN = 6 * set + 3 * lane + part;

        clock_pin_counter u_write (
          .clk      (clk),
          .counting (counting),
          .pin      (dut.g_set[set].g_lane[lane].g_part[part].u_bank.u_macro.wclk),
          .enable   (dut.g_set[set].g_lane[lane].g_part[part].u_bank.u_macro.wen_in),
          .write    (1'b0),
          .pulses   (write_pulses[PIN]),
          .writes   (),
          .stray    (write_stray[PIN]),
          .missed   (write_missed[PIN])
        );

        clock_pin_counter u_read (
          .clk      (clk),
          .counting (counting),
          .pin      (dut.g_set[set].g_lane[lane].g_part[part].u_bank.u_macro.rclk),
          .enable   (dut.g_set[set].g_lane[lane].g_part[part].u_bank.u_macro.ren_in),
          .write    (1'b0),
          .pulses   (read_pulses[PIN]),
          .writes   (),
          .stray    (read_stray[PIN]),
          .missed   (read_missed[PIN])
        );
      end
    end
  end

  // schedule model in logical sets: 0 takes the first period, 1 the next
  int period_position = 0;
  int current_set = 0;
  int finished_sets[$];
  int expected_write[2][2];
  int expected_read[2][2];
  int total_write[2][2];
  int total_read[2][2];
  int first_set = -1;
  int window_write[PINS];
  int window_read[PINS];
  int windows = 0;
  int errors = 0;
  int frames = 0;
  int marked_sent = 0;
  int unmarked_sent = 0;

  // eigen reader
  bit reading = 1'b0;
  int read_set = 0;
  int read_next = 0;

  task automatic mismatch(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic drive_products();
    for (int lane = 0; lane < 2; lane++) begin
      prod_sxx[lane] = 24'($urandom);
      prod_syy[lane] = 24'($urandom);
      prod_sxy_re[lane] = 25'($urandom);
      prod_sxy_im[lane] = 25'($urandom);
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      prod_mark = 1'b0;
      prod_phase = 7'($urandom);
      drive_products();
    end
  endtask

  // a period writes without reading on its first marked snapshot and
  // reads and writes every bin of the others
  task automatic send_snapshot(bit marked);
    if (marked) begin
      for (int lane = 0; lane < 2; lane++) begin
        expected_write[current_set][lane] += 128;
        if (period_position != 0) begin
          expected_read[current_set][lane] += 128;
        end
      end
      period_position++;
      marked_sent++;
      if (period_position == PERIOD) begin
        finished_sets.push_back(current_set);
        period_position = 0;
        current_set ^= 1;
      end
    end else begin
      unmarked_sent++;
    end
    for (int phase = 0; phase < 128; phase++) begin
      @(negedge clk);
      prod_mark = marked;
      prod_phase = 7'(phase);
      drive_products();
    end
  endtask

  task automatic start_window();
    for (int pin = 0; pin < PINS; pin++) begin
      window_write[pin] = write_pulses[pin];
      window_read[pin] = read_pulses[pin];
    end
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < 2; lane++) begin
        expected_write[set][lane] = 0;
        expected_read[set][lane] = 0;
      end
    end
  endtask

  task automatic end_window(string name);
    int write_count;
    int read_count;
    string line;
    idle_cycles(QUIET);
    while (reading) begin
      idle_cycles(1);
    end
    idle_cycles(QUIET);

    // the first period's set is the one that wrote first
    if (first_set < 0 && expected_write[0][0] != 0) begin
      if (write_pulses[0] != window_write[0] && write_pulses[6] == window_write[6]) begin
        first_set = 0;
      end else if (write_pulses[6] != window_write[6] && write_pulses[0] == window_write[0]) begin
        first_set = 1;
      end else begin
        mismatch($sformatf("window %s: no single set took the first period's writes", name));
        first_set = 0;
      end
    end

    line = $sformatf("window %s", name);
    for (int logical = 0; logical < 2; logical++) begin
      int set;
      set = (first_set < 0) ? logical : logical ^ first_set;
      line = {line, $sformatf(", set %0d writes %0d %0d reads %0d %0d", logical,
                              expected_write[logical][0], expected_write[logical][1],
                              expected_read[logical][0], expected_read[logical][1])};
      for (int lane = 0; lane < 2; lane++) begin
        total_write[logical][lane] += expected_write[logical][lane];
        total_read[logical][lane] += expected_read[logical][lane];
        for (int part = 0; part < 3; part++) begin
          int pin;
          pin = 6 * set + 3 * lane + part;
          write_count = write_pulses[pin] - window_write[pin];
          read_count = read_pulses[pin] - window_read[pin];
          if (write_count != expected_write[logical][lane]) begin
            mismatch($sformatf("window %s: set %0d lane %0d macro %0d write clock %0d pulses, expected %0d",
                               name, logical, lane, part, write_count, expected_write[logical][lane]));
          end
          if (read_count != expected_read[logical][lane]) begin
            mismatch($sformatf("window %s: set %0d lane %0d macro %0d read clock %0d pulses, expected %0d",
                               name, logical, lane, part, read_count, expected_read[logical][lane]));
          end
        end
      end
    end
    $display("%s", line);
    windows++;
  endtask

  // plan: M marked snapshot, U unmarked, '.' five idle cycles, all back to back
  task automatic run_group(string name, string group);
    start_window();
    for (int i = 0; i < group.len(); i++) begin
      case (group[i])
        "M": send_snapshot(1'b1);
        "U": send_snapshot(1'b0);
        default: idle_cycles(5);
      endcase
    end
    end_window(name);
  endtask

  task automatic run_idle(string name, int count);
    start_window();
    idle_cycles(count);
    end_window(name);
  endtask

  // eigen reads of a finished set in natural bin order, with idle cycles
  always @(negedge clk) begin
    #0.05;
    if (frame_start === 1'b1 && counting) begin
      frames++;
      if (finished_sets.size() == 0) begin
        mismatch("frame_start without a finished period");
      end else begin
        read_set = finished_sets.pop_front();
        read_next = 0;
        reading = 1'b1;
      end
    end
    if (reading && $urandom_range(0, 7) != 0) begin
      eig_rd = 1'b1;
      eig_bin = 8'(read_next);
      expected_read[read_set][read_next / 128]++;
      read_next++;
      if (read_next == 256) begin
        reading = 1'b0;
      end
    end else begin
      eig_rd = 1'b0;
      eig_bin = 8'($urandom);
    end
  end

  initial begin
    int stray;
    int missed;

    idle_cycles(8);
    reset = 1'b0;
    idle_cycles(8);
    counting = 1'b1;

    // first period, then the second's first snapshots beside the first read-out
    run_group("first", "M");
    run_group("unmarked", "U");
    run_group("second", "M");
    run_group("mixed", "MUMM");
    run_group("gaps", "MM.MUM.MMM");
    run_group("single", "M");
    run_group("single", "M");
    run_group("single", "M");
    run_group("end-1", "MMM");
    run_idle("idle", 200);

    // second period, then the third's start beside the second read-out
    run_group("single", "M");
    run_group("unmarked", "U");
    run_group("run", "MMMMMMMMMMM");
    run_group("single", "M");
    run_group("end-2", "MMUMM");
    run_idle("idle", 300);

    counting = 1'b0;
    stray = 0;
    missed = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      stray += write_stray[pin] + read_stray[pin];
      missed += write_missed[pin] + read_missed[pin];
    end
    if (stray != 0) begin
      mismatch($sformatf("%0d pulses in cycles whose macro enable was low", stray));
    end
    if (missed != 0) begin
      mismatch($sformatf("%0d enabled cycles without a pulse", missed));
    end
    if (frames != 2 || finished_sets.size() != 0) begin
      mismatch($sformatf("%0d frames handed over, expected 2", frames));
    end

    $display("schedule: accumulator, %0d pins, %0d windows, %0d marked and %0d unmarked snapshots, %0d frames read, first period in set %0d",
             2 * PINS, windows, marked_sent, unmarked_sent, frames, first_set);
    begin
      int first;
      int second;
      first = 6 * ((first_set < 0) ? 0 : first_set);
      second = 6 - first;
      $display("gate count: accumulator, lane 0 macro 0 of the first set write %0d read %0d, of the second set write %0d read %0d (expected %0d %0d %0d %0d), stray %0d, missed %0d",
               write_pulses[first], read_pulses[first], write_pulses[second], read_pulses[second],
               total_write[0][0], total_read[0][0], total_write[1][0], total_read[1][0], stray, missed);
    end
    if (errors == 0) begin
      $display("gate count: accumulator PASS");
    end else begin
      $fatal(1, "gate count: accumulator FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $fatal(1, "gate count: accumulator FAIL (watchdog)");
  end

endmodule
