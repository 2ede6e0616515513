`timescale 1ps/1ps

module ring_tb;

  localparam logic [7:0] NodeId = 8'h2C;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #357 core_clk = ~core_clk;
  initial begin
    #123;
    forever #4000 ring_clk = ~ring_clk;
  end

  logic core_reset;
  logic ring_reset;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_async(core_rst_n), .reset(core_reset));
  reset_sync u_ring_reset (.clk(ring_clk), .rst_n_async(ring_rst_n), .reset(ring_reset));
  reset_sync u_core_reset_in_ring (.clk(ring_clk), .rst_n_async(core_rst_n), .reset(core_reset_in_ring));
  reset_sync u_ring_reset_in_core (.clk(core_clk), .rst_n_async(ring_rst_n), .reset(ring_reset_in_core));

  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [7:0]  ring_node_id = NodeId;
  logic        cfg_received;
  logic [4:0]  cfg_k;
  logic [7:0]  cfg_lo;
  logic [7:0]  cfg_hi;
  logic        status_valid = 1'b0;
  logic [31:0] status_period_count = '0;
  logic [31:0] status_overrun_count = '0;
  logic        status_overrun = 1'b0;
  logic [39:0] status_sig_sum = '0;
  logic [39:0] status_noise_sum = '0;
  logic [31:0] status_ratio = '0;
  logic        status_zero_noise = 1'b0;
  logic        status_no_power = 1'b0;
  logic [4:0]  status_k = '0;
  logic [7:0]  status_lo = '0;
  logic [7:0]  status_hi = '0;

  ring_stop dut (.*);

  int errors = 0;

  // register model
  logic [31:0] model [11];

  task automatic model_reset;
    model[0] = 32'h4B4A_0001;
    model[1] = 32'h007F_8004;
    for (int i = 2; i < 11; i++) model[i] = '0;
  endtask

  function automatic logic [31:0] model_read(input logic [15:0] address);
    return address < 11 ? model[address] : 32'd0;
  endfunction

  function automatic logic [4:0] clamp_k(input logic [4:0] k);
    return k < 4 ? 5'd4 : (k > 16 ? 5'd16 : k);
  endfunction

  task automatic model_write(input logic [15:0] address, input logic [31:0] data);
    if (address == 1) model[1] = {8'b0, data[23:8], 3'b0, clamp_k(data[4:0])};
    if (address == 2 && data[0]) model[2][0] = 1'b0;
  endtask

  function automatic logic [63:0] reply(input logic [63:0] word);
    if (word[63:56] != NodeId) return word;
    if (word[55:54] == 2'd0) return {word[63:56], 2'd2, word[53:32], model_read(word[47:32])};
    if (word[55:54] == 2'd1) return {word[63:56], 2'd3, word[53:0]};
    return word;
  endfunction

  // ring edges and the output check
  int ring_edge = 0;
  logic drop_ok = 1'b0;
  logic reset_before = 1'b1;
  typedef struct {
    int          edge_in;
    logic [63:0] word;
    logic        check_data;
  } expect_t;
  expect_t expected [$];
  logic [63:0] last_reply;
  int words_checked = 0;
  logic debug = 1'b0;
  logic started = 1'b0;
  always @(posedge ring_clk) if (debug) $display("%0t edge in_valid %b s1 %b out %b", $time, ring_in_valid, dut.u_node.word_valid, ring_out_valid);

  logic armed = 1'b0;

  always @(posedge ring_clk) begin
    ring_edge++;
    #1;
    if (armed && reset_before && ring_out_valid) begin
      $display("ERROR ring_out_valid during ring reset at edge %0d", ring_edge);
      errors++;
    end
    while (expected.size() != 0 && expected[0].edge_in + 2 < ring_edge) begin
      if (!drop_ok) begin
        $display("ERROR word of edge %0d missing", expected[0].edge_in);
        errors++;
      end
      void'(expected.pop_front());
    end
    if (armed && ring_out_valid) begin
      if (expected.size() == 0 || expected[0].edge_in + 2 != ring_edge) begin
        $display("ERROR unexpected word %h at edge %0d", ring_out_data, ring_edge);
        errors++;
      end else begin
        expect_t e;
        e = expected.pop_front();
        last_reply = ring_out_data;
        words_checked++;
        if (e.check_data && ring_out_data !== e.word) begin
          $display("ERROR word of edge %0d: got %h expected %h", e.edge_in, ring_out_data, e.word);
          errors++;
        end
      end
    end
    reset_before = ring_reset;
    if (ring_reset === 1'b1) armed = 1'b1;
  end

  // one word a call, presented for the next edge
  task automatic present(input logic [63:0] word, input logic check_data = 1'b1);
    expect_t e;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    if (debug) $display("%0t present %h edge %0d", $time, word, ring_edge);
    e.edge_in = ring_edge;
    e.word = reply(word);
    e.check_data = check_data;
    expected.push_back(e);
    if (word[63:56] == NodeId && word[55:54] == 2'd1) begin
      @(posedge ring_clk);
      #2;
      model_write(word[47:32], word[31:0]);
    end else begin
      @(posedge ring_clk);
      #2;
    end
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
      #2;
    end
  endtask

  function automatic logic [63:0] request(input logic [1:0] command, input logic [15:0] address,
                                          input logic [31:0] data);
    return {NodeId, command, 6'($urandom), address, data};
  endfunction

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    present(request(2'd1, address, data));
    ring_idle(3);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    present(request(2'd0, address, $urandom));
    ring_idle(3);
    data = last_reply[31:0];
  endtask

  task automatic check_all_registers;
    logic [31:0] data;
    for (int a = 0; a < 13; a++) begin
      present(request(2'd0, 16'(a), $urandom));
    end
    present(request(2'd0, 16'hFFFF, $urandom));
    present(request(2'd0, 16'h0100, $urandom));
    ring_idle(3);
  endtask

  // resets
  task automatic pulse_resets(input logic core, input logic ring);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #64_100;
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // configuration values carry a check so that a torn word shows
  function automatic logic [31:0] config_value(input logic [7:0] lo);
    logic [4:0] k;
    k = 5'(4 + (32'(lo ^ 8'h80) % 13));
    return {4'hF, 4'h0, ~lo, lo, 3'b111, k};
  endfunction

  logic config_consistent = 1'b0;
  time  write_time = 0;
  time  capture_time = 0;
  time  config_latency_ps = 0;

  time  update_time = 0;
  time  clear_time = 0;

  always @(posedge ring_clk) if (dut.config_written) write_time = $time;
  always @(posedge ring_clk) if (dut.status_update) update_time = $time;
  always @(posedge ring_clk) if (dut.u_regs.overrun_clear) clear_time = $time;
  always @(posedge core_clk) if (dut.u_cfg_receiver.capture) capture_time = $time;

  always @(posedge core_clk) begin
    #1;
    if (config_consistent && cfg_received) begin
      if (cfg_hi !== ~cfg_lo || cfg_k !== 5'(4 + (32'(cfg_lo ^ 8'h80) % 13))) begin
        $display("ERROR torn configuration k %0d lo %h hi %h", cfg_k, cfg_lo, cfg_hi);
        errors++;
      end
    end
  end

  // status values likewise
  task automatic send_status(input logic [31:0] p);
    @(posedge core_clk);
    #1;
    status_valid = 1'b1;
    status_period_count = p;
    status_overrun_count = p ^ 32'h5555_5555;
    status_overrun = p[0];
    status_sig_sum = {p[7:0], p};
    status_noise_sum = ~{p[7:0], p};
    status_ratio = p * 3;
    status_zero_noise = p[1];
    status_no_power = p[2];
    status_k = p[4:0];
    status_lo = p[7:0];
    status_hi = ~p[7:0];
    @(posedge core_clk);
    #1;
    status_valid = 1'b0;
  endtask

  task automatic model_status(input logic [31:0] p);
    model[2][2:1] = {p[2], p[1]};
    if (p[0]) model[2][0] = 1'b1;
    model[3] = p;
    model[4] = p ^ 32'h5555_5555;
    model[5] = p;
    model[6] = {24'b0, p[7:0]};
    model[7] = ~p;
    model[8] = {24'b0, ~p[7:0]};
    model[9] = p * 3;
    model[10] = {8'b0, ~p[7:0], p[7:0], 3'b0, p[4:0]};
  endtask

  // ring registers never hold a mix of two statuses
  always @(posedge ring_clk) begin
    #1;
    if (started && !ring_reset && dut.u_regs.period_count != 0) begin
      logic [31:0] p;
      p = dut.u_regs.period_count;
      if (dut.u_regs.overrun_count !== (p ^ 32'h5555_5555) || dut.u_regs.sig_sum !== {p[7:0], p} ||
          dut.u_regs.noise_sum !== ~{p[7:0], p} || dut.u_regs.ratio !== p * 3 ||
          dut.u_regs.zero_noise !== p[1] || dut.u_regs.no_power !== p[2] ||
          dut.u_regs.frame_k !== p[4:0] || dut.u_regs.frame_lo !== p[7:0] ||
          dut.u_regs.frame_hi !== ~p[7:0]) begin
        $display("ERROR torn status for period %0d", p);
        errors++;
      end
    end
  end

  task automatic wait_config(input logic [31:0] value, output int ring_cycles);
    int start;
    start = ring_edge;
    while (!(cfg_received && cfg_k == value[4:0] && cfg_lo == value[15:8] && cfg_hi == value[23:16])) begin
      @(posedge core_clk);
      if (ring_edge - start > 40) begin
        $display("ERROR configuration %h not received", value);
        errors++;
        break;
      end
    end
    ring_cycles = ring_edge - start;
  endtask

  task automatic wait_status(input logic [31:0] p, output int core_cycles);
    core_cycles = 0;
    while (dut.u_regs.period_count !== p) begin
      @(posedge core_clk);
      core_cycles++;
      if (core_cycles > 400) begin
        $display("ERROR status %0d not received", p);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int latency;
    int status_latency = 0;
    logic [31:0] value;
    logic [31:0] period = 0;
    int edge_rise;

    model_reset();

    // power-on reset, first access at the fourth edge after the pin rises
    #100_000;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    started = 1'b1;
    edge_rise = ring_edge;
    drop_ok = 1'b1;
    while (ring_edge < edge_rise + 2) begin
      @(posedge ring_clk);
      #2;
    end
    // presented at the second edge after the rise is dropped, at the third is handled
    present(request(2'd0, 16'd0, 0));
    expected.delete();
    drop_ok = 1'b0;
    present(request(2'd0, 16'd0, 0));
    ring_idle(4);
    if (words_checked != 1) begin
      $display("ERROR first access after reset: %0d words returned", words_checked);
      errors++;
    end

    // reset values and the first configuration
    check_all_registers();
    wait_config(model[1], latency);
    if (!cfg_received || cfg_k != 5'd4 || cfg_lo != 8'h80 || cfg_hi != 8'h7F) begin
      $display("ERROR reset configuration at the core");
      errors++;
    end

    // pass-through, responses and requests back to back
    for (int i = 0; i < 300; i++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      case ($urandom_range(0, 3))
        0: word[63:56] = NodeId;
        1: begin
          word[63:56] = NodeId;
          word[55:54] = 2'd2 + 2'($urandom_range(0, 1));
        end
        2: begin
          word[63:56] = NodeId;
          word[55:54] = 2'd0;
          word[47:32] = 16'($urandom_range(0, 12));
        end
        default: if (word[63:56] == NodeId) word[63:56] = ~NodeId;
      endcase
      if (word[63:56] == NodeId && word[55:54] == 2'd1) word[47:32] = 16'($urandom_range(3, 12));
      present(word);
      if ($urandom_range(0, 3) == 0) ring_idle(1);
    end
    ring_idle(3);

    // configuration writes, clamping and crossing
    for (int i = 0; i < 12; i++) begin
      logic [4:0] k;
      k = i < 7 ? (i == 0 ? 5'd0 : i == 1 ? 5'd3 : i == 2 ? 5'd4 : i == 3 ? 5'd10 :
                   i == 4 ? 5'd16 : i == 5 ? 5'd17 : 5'd31) : 5'($urandom);
      value = {$urandom} | 32'hFF00_00E0;
      value[4:0] = k;
      ring_write(16'd1, value);
      ring_read(16'd1, data);
      if (data !== model[1]) begin
        $display("ERROR CONFIG read %h expected %h", data, model[1]);
        errors++;
      end
      if (cfg_received) begin
        wait_config(model[1], latency);
        repeat (2) @(posedge core_clk);
        if (capture_time - write_time > config_latency_ps) config_latency_ps = capture_time - write_time;
      end
    end

    // writes to read-only and unmapped addresses
    for (int a = 0; a < 13; a++) begin
      if (a != 1 && a != 2) ring_write(16'(a), 32'hFFFF_FFFF);
    end
    ring_write(16'hFFFF, 32'hFFFF_FFFF);
    ring_write(16'h0101, 32'hFFFF_FFFF);
    check_all_registers();

    // consistent configuration values from here on
    value = config_value(8'h33);
    ring_write(16'd1, value);
    wait_config(model[1], latency);
    config_consistent = 1'b1;

    // status crossing
    for (int i = 0; i < 10; i++) begin
      period++;
      send_status(period);
      wait_status(period, latency);
      if (latency > status_latency) status_latency = latency;
      model_status(period);
      check_all_registers();
      if (period[0] == 1'b0 && $urandom_range(0, 1) == 1) begin
        ring_write(16'd2, 32'hFFFF_FFFF);
        check_all_registers();
      end
    end

    // a status behind one in flight waits, and the newest goes
    period += 2;
    send_status(period - 1);
    send_status(period);
    repeat (300) @(posedge core_clk);
    model_status(period - 1);
    model_status(period);
    check_all_registers();

    // write-one-to-clear meeting a status that sets the sticky bit
    ring_write(16'd2, 32'd1);
    period = period + (period[0] ? 2 : 1);
    fork
      send_status(period);
      begin
        // the update lands three ring edges after the request rises, the write two after it is presented
        @(posedge dut.status_req);
        @(posedge ring_clk);
        #2;
        present(request(2'd1, 16'd2, 32'd1));
      end
    join
    ring_idle(2);
    model_status(period);
    check_all_registers();
    if (clear_time != update_time) begin
      $display("ERROR clear and set did not meet");
      errors++;
    end
    if (dut.u_regs.overrun_sticky !== 1'b1) begin
      $display("ERROR sticky overrun cleared by a write in its set cycle");
      errors++;
    end

    // ring reset alone: registers and configuration back to reset values
    fork
      begin
        for (int i = 0; i < 40; i++) present(request(2'd0, 16'd3, 0), 1'b0);
      end
      begin
        ring_idle(10);
        drop_ok = 1'b1;
        pulse_resets(1'b0, 1'b1);
      end
    join
    ring_idle(6);
    expected.delete();
    drop_ok = 1'b0;
    model_reset();
    check_all_registers();
    wait_config(model[1], latency);
    if (!cfg_received) begin
      $display("ERROR cfg_received lost by a ring reset");
      errors++;
    end

    // core reset alone: the ring keeps its registers and sends the configuration again
    value = config_value(8'h5A);
    ring_write(16'd1, value);
    wait_config(model[1], latency);
    period++;
    send_status(period);
    wait_status(period, latency);
    model_status(period);
    fork
      begin
        for (int i = 0; i < 30; i++) present(request(2'd0, 16'd1, 0));
      end
      begin
        fork
          pulse_resets(1'b1, 1'b0);
          begin
            #40_000;
            if (cfg_received || !core_reset) begin
              $display("ERROR cfg_received kept through a core reset");
              errors++;
            end
          end
        join
      end
    join
    wait_config(model[1], latency);
    check_all_registers();

    // resets at minimum length in every phase of both transfers
    for (int offset = 0; offset < 160; offset++) begin
      logic core;
      logic ring;
      int choice;
      choice = offset % 3;
      core = choice != 1;
      ring = choice != 0;
      value = config_value(8'($urandom));
      period++;
      fork
        ring_write(16'd1, value);
        send_status(period);
        begin
          repeat (offset % 40 + offset / 40 * 3) @(posedge core_clk);
          #($urandom_range(0, 700));
          drop_ok = 1'b1;
          pulse_resets(core, ring);
        end
      join
      ring_idle(8);
      expected.delete();
      drop_ok = 1'b0;
      if (ring) model_reset();
      wait_config(model[1], latency);
      // a ring reset may swallow the status, so send it again
      period++;
      send_status(period);
      wait_status(period, latency);
      model_status(period);
      // the interrupted status may or may not have set the sticky bit
      if (period[0] && !dut.u_regs.overrun_sticky) begin
        $display("ERROR sticky overrun not set by period %0d", period);
        errors++;
      end
      model[2][0] = dut.u_regs.overrun_sticky;
      check_all_registers();
    end

    $display("words checked %0d", words_checked);
    $display("configuration latency, CONFIG write edge to core capture edge: at most %0d ps", config_latency_ps);
    $display("status latency, status_valid to ring registers: at most %0d core cycles", status_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400_000_000;
    $display("ERROR watchdog");
    $fatal(1, "BENCH FAIL");
  end

endmodule
