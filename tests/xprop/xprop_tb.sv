module xprop_tb;
  localparam int CORE_HALF = 357;
  localparam int RING_HALF = 4000;
  localparam int RESET_LENGTH = 64000;
  localparam int IDLE = 3000000;
  localparam int SNAPSHOTS = 16;
  localparam logic [7:0] NODE = 8'h2a;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [511:0] snap_data = '0;
  logic [1:0] snap_clip = '0;
  logic snap_last = 1'b0;
  logic snap_valid = 1'b0;
  logic snap_ready;
  logic [127:0] res_data;
  logic res_last;
  logic res_valid;
  logic res_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [16:0] scan_out;

  kinkajou dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .snap_data(snap_data),
    .snap_clip(snap_clip),
    .snap_last(snap_last),
    .snap_valid(snap_valid),
    .snap_ready(snap_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(NODE),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // the clocks start out of phase, so that no edges meet
  always #CORE_HALF core_clk = ~core_clk;
  initial begin
    #1234;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // unknown control outputs
  bit checking = 0;
  int samples = 0;
  int unknowns = 0;

  task automatic check_outputs(string domain);
    if (checking) samples++;
    if (checking && ($isunknown({snap_ready, res_valid, res_last, ring_out_valid, scan_out})
                     || (res_valid === 1'b1 && $isunknown(res_data))
                     || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))) begin
      if (unknowns < 10)
        $display("%0t ps (%s): snap_ready %b res_valid %b res_last %b ring_out_valid %b scan_out %b",
                 $time, domain, snap_ready, res_valid, res_last, ring_out_valid, scan_out);
      unknowns++;
    end
  endtask

  always @(negedge core_clk) check_outputs("core_clk");
  always @(negedge ring_clk) check_outputs("ring_clk");

  // checks start once reset has reached the output registers: three edges through the reset
  // synchronizer, one into the output register and one to spare, all within the reset
  initial begin
    repeat (5) @(posedge ring_clk);
    checking = 1;
  end

  // ring accesses
  logic [5:0] tag = 0;

  task automatic ring_access(input logic [1:0] command, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] response);
    int waited = 0;
    tag++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE, command, tag, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[53:48] === tag)) begin
      @(negedge ring_clk);
      if (++waited > 8) $fatal(1, "ring access to %0d got no response", address);
    end
    response = ring_out_data[31:0];
  endtask

  // one snapshot of 16 beats
  task automatic send_snapshot();
    int beat = 0;
    while (beat < 16) begin
      @(negedge core_clk);
      if (!snap_valid) begin
        snap_valid = 1'b1;
        snap_last = (beat == 15);
        for (int word = 0; word < 16; word++) snap_data[32 * word +: 32] = $urandom;
      end
      @(posedge core_clk);
      if (snap_ready === 1'b1) begin
        beat++;
        #1 snap_valid = 1'b0;
      end
    end
    snap_last = 1'b0;
  endtask

  int beats = 0;
  int frames = 0;
  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      beats++;
      if (res_last === 1'b1) frames++;
    end
  end

  logic [31:0] value;

  initial begin
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    #IDLE;

    ring_access(2'd0, 16'd0, 32'd0, value);
    if (value !== 32'h4b4a0001) $error("ID reads %h", value);
    ring_access(2'd1, 16'd1, 32'h00649c04, value);
    ring_access(2'd0, 16'd1, 32'd0, value);
    if (value !== 32'h00649c04) $error("CONFIG reads %h", value);

    fork
      begin
        repeat (SNAPSHOTS) send_snapshot();
      end
      begin
        repeat (20000) @(posedge core_clk);
        $fatal(1, "snapshots not taken, snap_ready %b", snap_ready);
      end
    join_any
    disable fork;

    fork
      wait (frames == 1);
      begin
        repeat (20000) @(posedge core_clk);
        $error("no result frame, %0d beats", beats);
      end
    join_any
    disable fork;

    // the order of the frame and the status is free, so PERIOD_COUNT is polled
    for (int poll = 0; poll < 40; poll++) begin
      ring_access(2'd0, 16'd3, 32'd0, value);
      if (value === 32'd1) break;
    end
    if (value !== 32'd1) $error("PERIOD_COUNT reads %h", value);
    ring_access(2'd0, 16'd2, 32'd0, value);
    repeat (100) @(posedge ring_clk);

    $display("four-state run to %0t ps: %0d snapshots, %0d result beats, %0d frames, %0d of %0d samples unknown",
             $time, SNAPSHOTS, beats, frames, unknowns, samples);
    if (unknowns != 0) $error("control outputs unknown after reset in %0d samples", unknowns);
    $finish;
  end
endmodule
