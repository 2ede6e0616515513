`timescale 1ns / 1ps

module window_fft_gate_tb;

  localparam int QUIET = 24;
  localparam int PINS = 12;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             counting = 1'b0;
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
    .scan_en     (1'b0),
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

  // pins: X 64, X 32 lane 0, X 32 lane 1, then Y, each write then read
  int    pulses[PINS];
  int    stray[PINS];
  int    missed[PINS];
  string pin_names[PINS] = '{"X 64 write", "X 64 read", "X 32 lane 0 write", "X 32 lane 0 read",
                             "X 32 lane 1 write", "X 32 lane 1 read", "Y 64 write", "Y 64 read",
                             "Y 32 lane 0 write", "Y 32 lane 0 read", "Y 32 lane 1 write",
                             "Y 32 lane 1 read"};

  `define DELAY_PINS(INDEX, MACRO) \
    clock_pin_counter u_write_``INDEX (.clk (clk), .counting (counting), .pin (MACRO.wclk), \
      .enable (MACRO.wen_in), .write (1'b0), .pulses (pulses[INDEX]), .writes (), \
      .stray (stray[INDEX]), .missed (missed[INDEX])); \
    clock_pin_counter u_read_``INDEX (.clk (clk), .counting (counting), .pin (MACRO.rclk), \
      .enable (MACRO.ren_in), .write (1'b0), .pulses (pulses[INDEX + 1]), .writes (), \
      .stray (stray[INDEX + 1]), .missed (missed[INDEX + 1]));

  `DELAY_PINS(0, dut.u_fft_x.u_stage_64.u_delay.u_macro)
  `DELAY_PINS(2, dut.u_fft_x.g_lane[0].u_stage_32.u_delay.u_macro)
  `DELAY_PINS(4, dut.u_fft_x.g_lane[1].u_stage_32.u_delay.u_macro)
  `DELAY_PINS(6, dut.u_fft_y.u_stage_64.u_delay.u_macro)
  `DELAY_PINS(8, dut.u_fft_y.g_lane[0].u_stage_32.u_delay.u_macro)
  `DELAY_PINS(10, dut.u_fft_y.g_lane[1].u_stage_32.u_delay.u_macro)

  // capture's side of the grid: pair c of a snapshot at grid_phase c, and a
  // snapshot starts only at grid_phase 0
  int  queued_marks[$];
  int  queued_gaps[$];
  bit  presenting = 1'b0;
  bit  current_mark = 1'b0;
  int  idle_since = 0;
  int  cycle = 0;
  int  active_cycles = 0;
  int  window_active = 0;
  int  window_start[PINS];
  int  windows = 0;
  int  errors = 0;
  int  snapshots = 0;

  assign grid_active = !reset && (presenting || fft_busy);
  assign pair_mark = presenting && current_mark;

  always @(posedge clk) begin
    logic [6:0] phase_next;
    cycle <= cycle + 1;
    if (counting && grid_active) begin
      active_cycles++;
    end
    phase_next = grid_active ? grid_phase + 7'd1 : 7'd0;
    grid_phase <= reset ? 7'd0 : phase_next;
    if (presenting && grid_phase != 7'd127) begin
      presenting <= 1'b1;
    end else begin
      if (presenting) begin
        idle_since = cycle;
      end
      presenting <= 1'b0;
      if (!reset && queued_marks.size() != 0 && phase_next == 7'd0 && cycle - idle_since >= queued_gaps[0]) begin
        presenting <= 1'b1;
        current_mark <= queued_marks.pop_front();
        void'(queued_gaps.pop_front());
        snapshots++;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      pair_x_i[lane] <= 8'($urandom);
      pair_x_q[lane] <= 8'($urandom);
      pair_y_i[lane] <= 8'($urandom);
      pair_y_q[lane] <= 8'($urandom);
    end
  end

  task automatic mismatch(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic start_window();
    window_active = active_cycles;
    for (int pin = 0; pin < PINS; pin++) begin
      window_start[pin] = pulses[pin];
    end
  endtask

  // the window closes once the grid has stopped; exact gives the count the
  // specification fixes, or -1 where only the grid's own cycles count
  task automatic end_window(string name, int exact = -1);
    int expected;
    int quiet;
    quiet = 0;
    while (queued_marks.size() != 0 || quiet < QUIET) begin
      @(negedge clk);
      quiet = grid_active ? 0 : quiet + 1;
    end
    #0.1;
    expected = active_cycles - window_active;
    if (exact >= 0 && expected != exact) begin
      mismatch($sformatf("window %s: the grid ran %0d cycles, expected %0d", name, expected, exact));
    end
    for (int pin = 0; pin < PINS; pin++) begin
      if (pulses[pin] - window_start[pin] != expected) begin
        mismatch($sformatf("window %s: %s clock %0d pulses, expected %0d", name, pin_names[pin],
                           pulses[pin] - window_start[pin], expected));
      end
    end
    $display("window %s, grid active %0d cycles, every delay clock %0d pulses", name, expected, expected);
    windows++;
  endtask

  task automatic queue(bit marked, int gap);
    queued_marks.push_back(marked);
    queued_gaps.push_back(gap);
  endtask

  task automatic idle(string name, int count);
    start_window();
    repeat (count) @(negedge clk);
    end_window(name, 0);
  endtask

  initial begin
    int all_stray;
    int all_missed;

    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (8) @(negedge clk);
    counting = 1'b1;

    idle("idle", 100);

    // an unmarked snapshot raises no busy flag, so the grid runs its 128 pairs alone
    start_window();
    queue(1'b0, 0);
    end_window("unmarked", 128);

    start_window();
    queue(1'b1, 0);
    end_window("marked");

    start_window();
    queue(1'b1, 0);
    queue(1'b1, 0);
    queue(1'b0, 0);
    queue(1'b1, 0);
    end_window("back to back");

    // the second arrives during the first's flush and waits for grid_phase 0
    start_window();
    queue(1'b1, 0);
    queue(1'b1, 60);
    end_window("in flush");

    idle("idle", 500);

    start_window();
    queue(1'b0, 0);
    queue(1'b0, 0);
    queue(1'b0, 40);
    end_window("unmarked 3", 3 * 128);

    start_window();
    queue(1'b0, 0);
    queue(1'b1, 30);
    queue(1'b0, 0);
    queue(1'b1, 300);
    end_window("mixed");

    idle("idle", 300);

    counting = 1'b0;
    all_stray = 0;
    all_missed = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      all_stray += stray[pin];
      all_missed += missed[pin];
      if (pulses[pin] != active_cycles) begin
        mismatch($sformatf("%s clock %0d pulses over the run, expected %0d", pin_names[pin], pulses[pin],
                           active_cycles));
      end
    end
    if (all_stray != 0) begin
      mismatch($sformatf("%0d pulses in cycles whose macro enable was low", all_stray));
    end
    if (all_missed != 0) begin
      mismatch($sformatf("%0d enabled cycles without a pulse", all_missed));
    end

    $display("schedule: window_fft, %0d pins, %0d windows, %0d snapshots, grid active %0d of %0d cycles",
             PINS, windows, snapshots, active_cycles, cycle);
    $display("gate count: window_fft, X 64 write clock %0d pulses, Y 32 lane 1 read clock %0d (expected %0d at each), stray %0d, missed %0d",
             pulses[0], pulses[PINS - 1], active_cycles, all_stray, all_missed);
    if (errors == 0) begin
      $display("gate count: window_fft PASS");
    end else begin
      $fatal(1, "gate count: window_fft FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $fatal(1, "gate count: window_fft FAIL (watchdog)");
  end

endmodule
