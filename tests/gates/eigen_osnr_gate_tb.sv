`timescale 1ns / 1ps

module eigen_osnr_gate_tb;

  localparam int QUIET = 24;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         counting = 1'b0;
  logic         frame_start = 1'b0;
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

  eigen_osnr dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .frame_start          (frame_start),
    .frame_k              (5'd4),
    .frame_lo             (8'hf0),
    .frame_hi             (8'h10),
    .eig_rd               (eig_rd),
    .eig_bin              (eig_bin),
    .eig_data_valid       (eig_data_valid),
    .eig_data             (eig_data),
    .res_data             (res_data),
    .res_last             (res_last),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .status_valid         (status_valid),
    .status_period_count  (status_period_count),
    .status_overrun_count (status_overrun_count),
    .status_overrun       (status_overrun),
    .status_sig_sum       (status_sig_sum),
    .status_noise_sum     (status_noise_sum),
    .status_ratio         (status_ratio),
    .status_zero_noise    (status_zero_noise),
    .status_no_power      (status_no_power),
    .status_k             (status_k),
    .status_lo            (status_lo),
    .status_hi            (status_hi)
  );

  always #0.357 clk = ~clk;

  int pulses;
  int writes;
  int stray;
  int missed;

  clock_pin_counter u_result (
    .clk      (clk),
    .counting (counting),
    .pin      (dut.u_result_ram.u_macro.clk),
    .enable   (dut.u_result_ram.u_macro.ce_in),
    .write    (dut.u_result_ram.u_macro.we_in),
    .pulses   (pulses),
    .writes   (writes),
    .stray    (stray),
    .missed   (missed)
  );

  // accumulator read port, two cycles from eig_rd to the data
  logic       read_valid = 1'b0;
  logic [7:0] read_bin = '0;

  always @(posedge clk) begin
    read_valid <= eig_rd;
    read_bin <= eig_bin;
    eig_data_valid <= read_valid;
    eig_data <= {24'(read_bin * 7), 48'(read_bin * 5), 24'(16'hffff - read_bin), 48'(read_bin * 3),
                 24'(read_bin * 11), 24'(read_bin * 13)};
  end

  // result port; mode 0 takes every beat, 1 one in three, 2 none
  int ready_mode = 2;
  bit taken = 1'b0;
  bit taken_last = 1'b0;
  int beats = 0;
  int frames_out = 0;
  int statuses = 0;
  bit last_overrun = 1'b0;

  always @(posedge clk) begin
    taken = res_valid & res_ready;
    taken_last = res_valid & res_ready & res_last;
  end

  always @(negedge clk) begin
    if (taken === 1'b1) begin
      beats++;
      if (taken_last === 1'b1) begin
        frames_out++;
      end
    end
    if (status_valid === 1'b1) begin
      statuses++;
      last_overrun = status_overrun;
    end
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = ($urandom_range(0, 2) == 0);
      default: res_ready = 1'b0;
    endcase
  end

  int window_pulses;
  int window_writes;
  int windows = 0;
  int errors = 0;
  int passes = 0;
  int expected_writes = 0;
  int expected_reads = 0;
  int held_reads = 0;

  task automatic mismatch(string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic start_window();
    window_pulses = pulses;
    window_writes = writes;
  endtask

  // expected reads below 0 leave the window's reads unchecked
  task automatic end_window(string name, int expected_write, int expected_read, output int read_count);
    int write_count;
    write_count = writes - window_writes;
    read_count = pulses - window_pulses - write_count;
    if (write_count != expected_write) begin
      mismatch($sformatf("window %s: %0d write pulses, expected %0d", name, write_count, expected_write));
    end
    if (expected_read >= 0 && read_count != expected_read) begin
      mismatch($sformatf("window %s: %0d read pulses, expected %0d", name, read_count, expected_read));
    end
    expected_writes += expected_write;
    $display("window %s, writes %0d reads %0d%s", name, write_count, read_count,
             expected_read >= 0 ? "" : " (not fixed by the specification)");
    windows++;
  endtask

  task automatic start_pass();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    passes++;
  endtask

  task automatic wait_status(string name, bit overrun);
    int target;
    int guard;
    target = statuses + 1;
    guard = 0;
    while (statuses < target && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 5000) begin
      mismatch($sformatf("window %s: no status", name));
    end else if (last_overrun != overrun) begin
      mismatch($sformatf("window %s: status overrun %0d, expected %0d", name, last_overrun, overrun));
    end
  endtask

  task automatic wait_frame(string name);
    int target;
    int guard;
    target = frames_out + 1;
    guard = 0;
    while (frames_out < target && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 20000) begin
      mismatch($sformatf("window %s: the frame did not leave", name));
    end
    repeat (QUIET) @(negedge clk);
  endtask

  initial begin
    int reads;

    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (8) @(negedge clk);
    counting = 1'b1;

    // a pass writes 256 bins and its frame reads them back, two reads a beat
    start_window();
    ready_mode = 0;
    start_pass();
    wait_status("pass", 1'b0);
    wait_frame("pass");
    end_window("pass", 256, 256, reads);

    start_window();
    ready_mode = 1;
    start_pass();
    wait_status("back-pressure", 1'b0);
    wait_frame("back-pressure");
    end_window("back-pressure", 256, 256, reads);

    // the frame is held at the port, so after its first beats the macro rests
    start_window();
    ready_mode = 2;
    start_pass();
    wait_status("held", 1'b0);
    repeat (100) @(negedge clk);
    end_window("held", 256, -1, held_reads);

    start_window();
    repeat (400) @(negedge clk);
    end_window("stall", 0, 0, reads);

    // a frame still at the port turns the next pass into an overrun
    start_window();
    start_pass();
    wait_status("overrun", 1'b1);
    repeat (QUIET) @(negedge clk);
    end_window("overrun", 0, 0, reads);

    start_window();
    ready_mode = 0;
    wait_frame("release");
    end_window("release", 0, 256 - held_reads, reads);
    $display("held frame: %0d reads while held, %0d after release", held_reads, reads);

    start_window();
    ready_mode = 1;
    start_pass();
    wait_status("after overrun", 1'b0);
    wait_frame("after overrun");
    end_window("after overrun", 256, 256, reads);

    start_window();
    ready_mode = 0;
    repeat (300) @(negedge clk);
    end_window("idle", 0, 0, reads);

    counting = 1'b0;
    if (stray != 0) begin
      mismatch($sformatf("%0d pulses in cycles whose macro enable was low", stray));
    end
    if (missed != 0) begin
      mismatch($sformatf("%0d enabled cycles without a pulse", missed));
    end
    if (frames_out != 4 || beats != 4 * 128) begin
      mismatch($sformatf("%0d frames and %0d beats left the port, expected 4 and 512", frames_out, beats));
    end
    expected_reads = 4 * 256;
    if (pulses - writes != expected_reads) begin
      mismatch($sformatf("%0d reads over the run, expected %0d", pulses - writes, expected_reads));
    end

    $display("schedule: eigen_osnr, 1 pin, %0d windows, %0d passes (1 overrun), %0d frames out",
             windows, passes, frames_out);
    $display("gate count: eigen_osnr, result macro pulses %0d: writes %0d (expected %0d), reads %0d (expected %0d), stray %0d, missed %0d",
             pulses, writes, expected_writes, pulses - writes, expected_reads, stray, missed);
    if (errors == 0) begin
      $display("gate count: eigen_osnr PASS");
    end else begin
      $fatal(1, "gate count: eigen_osnr FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $fatal(1, "gate count: eigen_osnr FAIL (watchdog)");
  end

endmodule
