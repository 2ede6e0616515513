diff -ruN a/tb/kinkajou_clip_tb.sv b/tb/kinkajou_clip_tb.sv
--- a/tb/kinkajou_clip_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/kinkajou_clip_tb.sv	2026-12-25 10:06:25.169624779 +0000
@@ -0,0 +1,1261 @@
+`timescale 1ns/1ps
+
+module kinkajou_clip_tb;
+  import kinkajou_model::*;
+
+  localparam bit [7:0] NODE_ID = 8'h2A;
+  localparam bit [7:0] OTHER_NODE = 8'h51;
+  localparam real RING_PERIOD = 8.0;
+  // a word launched at edge n is on ring_out after edge n + 2, seen here at edge n + 3
+  localparam int RING_LATENCY = 3;
+  localparam int RESET_RING_CYCLES = 12;
+  // interface bounds: ring edges from a CONFIG write response until the core holds the value,
+  // and from a rejected snapshot's handshake until REJECT is set; core cycles from a snapshot's
+  // handshake until its frame could start, by which it has reached the accumulators
+  localparam int CONFIG_SETTLE = 16;
+  localparam int REJECT_SETTLE = 16;
+  localparam int FRAME_LATENCY = 2048;
+  // ring edges that a period's status may take beyond the frame bound to reach the registers
+  localparam int STATUS_SETTLE = 16;
+  localparam int ERROR_LIMIT = 20;
+  localparam longint NEVER = 64'h0000_0FFF_FFFF_FFFF;
+
+  localparam bit [31:0] STATUS_OVERRUN = 32'h1;
+  localparam bit [31:0] STATUS_REJECT = 32'h8;
+
+  // run selection
+  string test_name;
+  int seed;
+  real core_period;
+  real ring_phase;
+  real watchdog_ns;
+  bit [63:0] random_state;
+
+  // clocks and resets
+  logic core_clk;
+  logic ring_clk;
+  logic core_rst_n;
+  logic ring_rst_n;
+
+  // snapshot port
+  logic [511:0] snap_data;
+  logic [1:0] snap_clip;
+  logic snap_last;
+  logic snap_valid;
+  wire snap_ready;
+
+  // result port
+  wire [127:0] res_data;
+  wire res_last;
+  wire res_valid;
+  logic res_ready;
+
+  // ring and scan
+  logic ring_in_valid;
+  logic [63:0] ring_in_data;
+  wire ring_out_valid;
+  wire [63:0] ring_out_data;
+  logic [7:0] ring_node_id;
+  logic scan_en;
+  logic [16:0] scan_in;
+  wire [16:0] scan_out;
+
+  kinkajou dut (
+    .core_clk       (core_clk),
+    .ring_clk       (ring_clk),
+    .core_rst_n     (core_rst_n),
+    .ring_rst_n     (ring_rst_n),
+    .snap_data      (snap_data),
+    .snap_clip      (snap_clip),
+    .snap_last      (snap_last),
+    .snap_valid     (snap_valid),
+    .snap_ready     (snap_ready),
+    .res_data       (res_data),
+    .res_last       (res_last),
+    .res_valid      (res_valid),
+    .res_ready      (res_ready),
+    .ring_in_valid  (ring_in_valid),
+    .ring_in_data   (ring_in_data),
+    .ring_out_valid (ring_out_valid),
+    .ring_out_data  (ring_out_data),
+    .ring_node_id   (ring_node_id),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out)
+  );
+
+  // errors and end of run
+  int errors;
+  longint core_cycle;
+  longint ring_cycle;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH FAIL t=%0.3fns core_cycle=%0d ring_cycle=%0d: %s", $realtime, core_cycle,
+             ring_cycle, message);
+    if (errors >= ERROR_LIMIT) begin
+      $display("BENCH FAIL error limit reached");
+      $finish;
+    end
+  endfunction
+
+  // own generator, so that runs repeat under any simulator
+  function automatic bit [31:0] random32();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[31:0];
+  endfunction
+
+  function automatic int random_range(int low, int high);
+    return low + int'(random32() % (high - low + 1));
+  endfunction
+
+  // snapshots as the source sends them
+  class snapshot_item;
+    beat_t beats[$];
+    bit [1:0] clips[$];
+    bit lasts[$];
+  endclass
+
+  function automatic int clamp8(int value);
+    return value > 127 ? 127 : value < -128 ? -128 : value;
+  endfunction
+
+  function automatic void put_sample(ref beat_t beats[16], input int polarization, int n,
+                                     int i_part, int q_part);
+    bit [7:0] i_byte = 8'(clamp8(i_part));
+    bit [7:0] q_byte = 8'(clamp8(q_part));
+    beats[n / 16][256 * polarization + 16 * (n % 16) +: 16] = {q_byte, i_byte};
+  endfunction
+
+  // a tone, partly polarized, in noise
+  function automatic void make_beats(output beat_t beats[16]);
+    real frequency = real'(random_range(0, 255));
+    real phase = real'(random_range(0, 359)) * PI / 180.0;
+    real amplitude = real'(random_range(10, 60));
+    real ratio = real'(random_range(30, 100)) / 100.0;
+    int noise = random_range(2, 30);
+    for (int b = 0; b < 16; b++)
+      beats[b] = '0;
+    for (int n = 0; n < 256; n++) begin
+      real angle = 2.0 * PI * frequency * n / 256.0 + phase;
+      put_sample(beats, 0, n, int'(amplitude * $cos(angle)) + random_range(-noise, noise),
+                 int'(amplitude * $sin(angle)) + random_range(-noise, noise));
+      put_sample(beats, 1, n, int'(amplitude * ratio * $sin(angle)) + random_range(-noise, noise),
+                 -int'(amplitude * ratio * $cos(angle)) + random_range(-noise, noise));
+    end
+  endfunction
+
+  // flagged beats at random positions, with a random nonzero flag pair for each when code is 0
+  function automatic void flag_beats(output bit [1:0] clips[16], input int flagged, int code);
+    int order[16];
+    for (int b = 0; b < 16; b++) begin
+      order[b] = b;
+      clips[b] = 2'b00;
+    end
+    for (int b = 15; b > 0; b--) begin
+      int other = random_range(0, b);
+      int held = order[b];
+      order[b] = order[other];
+      order[other] = held;
+    end
+    for (int i = 0; i < flagged; i++)
+      clips[order[i]] = code != 0 ? 2'(code) : 2'(random_range(1, 3));
+  endfunction
+
+  function automatic snapshot_item snapshot_of(beat_t beats[16], int flagged, int code);
+    snapshot_item item = new;
+    bit [1:0] clips[16];
+    flag_beats(clips, flagged, code);
+    for (int b = 0; b < 16; b++) begin
+      item.beats.push_back(beats[b]);
+      item.clips.push_back(clips[b]);
+      item.lasts.push_back(b == 15);
+    end
+    return item;
+  endfunction
+
+  function automatic snapshot_item new_snapshot(int flagged, int code = 0);
+    beat_t beats[16];
+    make_beats(beats);
+    return snapshot_of(beats, flagged, code);
+  endfunction
+
+  // a burst of beats, every one flagged, with snap_last on beat last_beat
+  function automatic snapshot_item malformed_snapshot(int beats, int last_beat);
+    snapshot_item item = new;
+    beat_t data[16];
+    make_beats(data);
+    for (int b = 0; b < beats; b++) begin
+      item.beats.push_back(data[b % 16]);
+      item.clips.push_back(2'b11);
+      item.lasts.push_back(b + 1 == last_beat);
+    end
+    return item;
+  endfunction
+
+  // inputs for the next falling edge
+  logic next_snap_valid;
+  logic [511:0] next_snap_data;
+  logic [1:0] next_snap_clip;
+  logic next_snap_last;
+  logic next_res_ready;
+  logic next_ring_valid;
+  logic [63:0] next_ring_data;
+
+  // source
+  snapshot_item source_items[$];
+  snapshot_item source_current;
+  int source_beat;
+  int source_gap_percent;
+  bit clip_noise;
+  snapshot_item source_paused_item;
+  int source_pause_beat;
+
+  // port view of capture
+  beat_t port_beats[16];
+  int port_count;
+  int port_flagged;
+  int taken;
+  longint last_times[$];
+  real last_take_time;
+
+  // sink
+  bit sink_stalled;
+  int sink_beat;
+  int frames_received;
+  longint frame_times[$];
+  bit previous_valid;
+  bit previous_ready;
+  bit [127:0] previous_data;
+  bit previous_last;
+
+  // model of the core
+  config_t model_cfg;
+  config_t next_cfg;
+  int core_threshold;
+  int next_threshold;
+  bit threshold_window;
+  longint window_close;
+  period_result current_period;
+  period_result expected_frames[$];
+  int model_period_count;
+  int model_overrun_count;
+  int periods_finished;
+  int committed;
+  int accepted;
+  int rejected;
+  int ambiguous;
+
+  // model of the ring registers, once every status has arrived
+  bit [31:0] config_register;
+  status_t ring_image;
+  bit overrun_expected;
+  bit reject_expected;
+
+  // reset bookkeeping
+  longint core_fall_cycle;
+  longint core_rise_cycle;
+  longint ring_rise_cycle;
+  longint ring_fall_cycle;
+
+  // ring master
+  typedef struct {
+    bit [63:0] word;
+    longint launch;
+  } flight_t;
+
+  bit [63:0] ring_queue[$];
+  flight_t ring_flight[$];
+  bit [31:0] response_data[64];
+  bit response_seen[64];
+  int next_tag;
+  int ring_chatter_percent;
+  int ring_words_checked;
+
+  function automatic bit [31:0] config_value(int k, int band_lo, int band_hi, int threshold);
+    return {4'd0, 4'(threshold), 8'(band_hi), 8'(band_lo), 3'd0, 5'(k)};
+  endfunction
+
+  function automatic bit [31:0] config_stored(bit [31:0] data);
+    bit [4:0] k = data[4:0] < 4 ? 5'd4 : data[4:0] > 16 ? 5'd16 : data[4:0];
+    return {4'd0, data[27:24], data[23:16], data[15:8], 3'd0, k};
+  endfunction
+
+  // snapshot committed at the port
+  function automatic void model_commit(beat_t beats[16], int flagged);
+    bit reject = flagged > core_threshold;
+    committed++;
+    if (threshold_window && (flagged > next_threshold) != reject) begin
+      // either threshold may apply while the new one crosses, so take the new one
+      ambiguous++;
+      reject = flagged > next_threshold;
+    end
+    if (reject) begin
+      rejected++;
+      reject_expected = 1;
+      return;
+    end
+    accepted++;
+    begin
+      snapshot_spectrum spectrum = new;
+      spectrum.compute(beats);
+      if (current_period == null)
+        current_period = new(model_cfg);
+      current_period.add(spectrum);
+    end
+    if (current_period.complete()) begin
+      current_period.finish();
+      model_pass(current_period);
+      current_period = null;
+    end
+  endfunction
+
+  // a pass with the previous frame still waiting at the port is an overrun. Runs keep well
+  // clear of that boundary.
+  function automatic void model_pass(period_result result);
+    bit overrun = expected_frames.size() > 0;
+    model_period_count++;
+    if (overrun) begin
+      model_overrun_count++;
+      overrun_expected = 1;
+    end else begin
+      expected_frames.push_back(result);
+    end
+    ring_image = status_of(result, model_period_count, model_overrun_count, overrun);
+    periods_finished++;
+  endfunction
+
+  function automatic void model_core_reset();
+    if (expected_frames.size() != 0)
+      fail("core reset with a frame still expected");
+    current_period = null;
+    model_period_count = 0;
+    model_overrun_count = 0;
+    port_count = 0;
+    port_flagged = 0;
+    sink_beat = 0;
+  endfunction
+
+  // core side
+  always @(posedge core_clk) begin
+    core_cycle++;
+    if (!core_rst_n) begin
+      previous_valid = 0;
+    end else begin
+      // snapshot handshake
+      if (snap_valid && snap_ready) begin
+        if (port_count < 16)
+          port_beats[port_count] = snap_data;
+        if (snap_clip != 2'b00)
+          port_flagged++;
+        port_count++;
+        if (snap_last) begin
+          taken++;
+          last_times.push_back(core_cycle);
+          last_take_time = $realtime;
+          if (port_count == 16)
+            model_commit(port_beats, port_flagged);
+          port_count = 0;
+          port_flagged = 0;
+        end
+        source_beat++;
+        if (source_beat == source_current.beats.size()) begin
+          source_current = null;
+          source_beat = 0;
+        end
+      end
+
+      // result handshake
+      if (previous_valid && !previous_ready) begin
+        if (res_valid !== 1'b1 || res_data !== previous_data || res_last !== previous_last)
+          fail("result beat changed before it was taken");
+      end
+      if (res_valid === 1'b1 && res_ready) begin
+        if (sink_beat == 0)
+          frame_times.push_back(core_cycle);
+        if (expected_frames.size() == 0) begin
+          fail($sformatf("result beat %0d with no frame expected", sink_beat));
+        end else begin
+          if (res_data !== expected_frames[0].frame[sink_beat])
+            fail($sformatf("frame %0d beat %0d: expected %h seen %h", frames_received + 1,
+                           sink_beat, expected_frames[0].frame[sink_beat], res_data));
+          if (res_last !== (sink_beat == 127))
+            fail($sformatf("frame %0d beat %0d: res_last %b", frames_received + 1, sink_beat,
+                           res_last));
+        end
+        sink_beat++;
+        if (sink_beat == 128) begin
+          sink_beat = 0;
+          frames_received++;
+          if (expected_frames.size() > 0)
+            void'(expected_frames.pop_front());
+        end
+      end
+      previous_valid = res_valid === 1'b1;
+      previous_ready = res_ready;
+      previous_data = res_data;
+      previous_last = res_last;
+    end
+
+    // ports closed during a core reset
+    if (core_cycle >= core_fall_cycle + 5 && (!core_rst_n || core_cycle <= core_rise_cycle + 3)) begin
+      if (snap_ready !== 1'b0)
+        fail($sformatf("snap_ready %b during core reset", snap_ready));
+      if (res_valid !== 1'b0)
+        fail($sformatf("res_valid %b during core reset", res_valid));
+    end
+    if (core_rst_n && core_cycle > core_rise_cycle + 3 && $isunknown({snap_ready, res_valid}))
+      fail("unknown snap_ready or res_valid after reset");
+
+    drive_source();
+    next_res_ready = !sink_stalled;
+  end
+
+  task automatic drive_source();
+    if (source_current == null && source_items.size() > 0) begin
+      source_current = source_items.pop_front();
+      source_beat = 0;
+    end
+    if (source_current != null && snap_valid && !(snap_ready && core_rst_n)) begin
+      // a beat on offer stays until taken
+    end else if (source_current == null || (source_current == source_paused_item && source_beat == source_pause_beat) ||
+                 random_range(0, 99) < source_gap_percent) begin
+      next_snap_valid = 0;
+      next_snap_last = 0;
+      next_snap_clip = clip_noise ? 2'(random32()) : 2'b00;
+    end else begin
+      next_snap_valid = 1;
+      next_snap_data = source_current.beats[source_beat];
+      next_snap_clip = source_current.clips[source_beat];
+      next_snap_last = source_current.lasts[source_beat];
+    end
+  endtask
+
+  // inputs change on falling edges, away from every sampling edge
+  always @(negedge core_clk) begin
+    snap_valid = next_snap_valid;
+    snap_data = next_snap_data;
+    snap_clip = next_snap_clip;
+    snap_last = next_snap_last;
+    res_ready = next_res_ready;
+  end
+
+  always @(negedge ring_clk) begin
+    ring_in_valid = next_ring_valid;
+    ring_in_data = next_ring_data;
+  end
+
+  // ring side
+  always @(posedge ring_clk) begin
+    ring_cycle++;
+    monitor_ring();
+    drive_ring();
+    if (threshold_window && ring_cycle >= window_close) begin
+      threshold_window = 0;
+      core_threshold = next_threshold;
+      model_cfg = next_cfg;
+    end
+  end
+
+  function automatic void monitor_ring();
+    if (ring_flight.size() > 0 && ring_flight[0].launch + RING_LATENCY < ring_cycle) begin
+      fail($sformatf("ring word %h launched at %0d never came back", ring_flight[0].word,
+                     ring_flight[0].launch));
+      void'(ring_flight.pop_front());
+    end
+    if (ring_out_valid === 1'b1) begin
+      if (ring_flight.size() == 0 || ring_flight[0].launch + RING_LATENCY != ring_cycle) begin
+        // ring_out_valid is held low only from the 4th ring_clk edge after ring_rst_n falls
+        // (interface, Resets at the ports); before that it may show the start state
+        if (ring_rst_n || ring_cycle >= ring_fall_cycle + 5)
+          fail($sformatf("unexpected ring word %h", ring_out_data));
+      end else begin
+        check_ring_word(ring_flight[0].word, ring_out_data);
+        void'(ring_flight.pop_front());
+      end
+    end else if (ring_flight.size() > 0 && ring_flight[0].launch + RING_LATENCY == ring_cycle) begin
+      fail($sformatf("ring word %h launched at %0d missing", ring_flight[0].word,
+                     ring_flight[0].launch));
+      void'(ring_flight.pop_front());
+    end
+    if (ring_rst_n && ring_cycle > ring_rise_cycle + 3 && $isunknown(ring_out_valid))
+      fail("unknown ring_out_valid after reset");
+  endfunction
+
+  function automatic void check_ring_word(bit [63:0] sent, bit [63:0] seen);
+    bit [63:0] expected = ring_forward(sent, NODE_ID, word_data(seen));
+    ring_words_checked++;
+    if (seen !== expected) begin
+      fail($sformatf("ring word %h came back as %h, expected %h", sent, seen, expected));
+      return;
+    end
+    if (word_node(sent) != NODE_ID || word_command(sent) > CMD_WRITE)
+      return;
+    if (word_command(sent) == CMD_WRITE) begin
+      if (word_address(sent) == REG_CONFIG)
+        config_register = config_stored(word_data(sent));
+      if (word_address(sent) == REG_STATUS && word_data(sent)[0])
+        overrun_expected = 0;
+      if (word_address(sent) == REG_STATUS && word_data(sent)[3])
+        reject_expected = 0;
+    end
+    response_data[word_tag(sent)] = word_data(seen);
+    response_seen[word_tag(sent)] = 1;
+  endfunction
+
+  task automatic drive_ring();
+    flight_t flight;
+    next_ring_valid = 0;
+    next_ring_data = {random32(), random32()};
+    if (!ring_rst_n || ring_cycle < ring_rise_cycle + 4)
+      return;
+    if (ring_queue.size() > 0) begin
+      flight.word = ring_queue.pop_front();
+    end else if (random_range(0, 99) < ring_chatter_percent) begin
+      // words for another stop, or responses, pass unchanged
+      flight.word = {random32(), random32()};
+      if (random32() & 1)
+        flight.word[63:56] = OTHER_NODE;
+      else
+        flight.word[55:54] = random32() & 1 ? CMD_READ_RESPONSE : CMD_WRITE_RESPONSE;
+    end else begin
+      return;
+    end
+    flight.launch = ring_cycle;
+    next_ring_valid = 1;
+    next_ring_data = flight.word;
+    ring_flight.push_back(flight);
+  endtask
+
+  // waits with a bound
+  task automatic wait_ring(int cycles);
+    repeat (cycles) @(posedge ring_clk);
+  endtask
+
+  task automatic wait_core(int cycles);
+    repeat (cycles) @(posedge core_clk);
+  endtask
+
+  task automatic wait_snap_ready(string what);
+    longint limit = core_cycle + 3000;
+    while (snap_ready !== 1'b1) begin
+      @(posedge core_clk);
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: snap_ready never rose", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // every queued snapshot taken
+  task automatic wait_source(string what);
+    longint limit = core_cycle + 4000 + 600 * source_items.size();
+    while (source_current != null || source_items.size() > 0) begin
+      @(posedge core_clk);
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: source stuck with %0d snapshots left", what, source_items.size()));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_taken(int count, string what);
+    longint limit = core_cycle + 4000 + 600 * (count - taken);
+    while (taken < count) begin
+      @(posedge core_clk);
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: %0d snapshots taken, waiting for %0d", what, taken, count));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic wait_frames(string what);
+    longint limit = core_cycle + 8000;
+    while (expected_frames.size() > 0) begin
+      @(posedge core_clk);
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: %0d frames never arrived", what, expected_frames.size()));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic drain(string what);
+    wait_source(what);
+    wait_frames(what);
+  endtask
+
+  // ring transactions
+  function automatic int new_tag();
+    int tag = next_tag;
+    next_tag = (next_tag + 1) % 64;
+    response_seen[tag] = 0;
+    return tag;
+  endfunction
+
+  task automatic wait_response(int tag, string what);
+    longint limit = ring_cycle + 200;
+    while (!response_seen[tag]) begin
+      @(posedge ring_clk);
+      if (ring_cycle > limit) begin
+        fail($sformatf("no ring response to %s", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic ring_read(int address, output bit [31:0] data);
+    int tag = new_tag();
+    ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tag), 16'(address), random32()));
+    wait_response(tag, $sformatf("read of register %0d", address));
+    data = response_data[tag];
+  endtask
+
+  task automatic ring_write(int address, bit [31:0] data);
+    int tag = new_tag();
+    ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(tag), 16'(address), data));
+    wait_response(tag, $sformatf("write of register %0d", address));
+  endtask
+
+  task automatic expect_register(int address, bit [31:0] expected, string what);
+    bit [31:0] value;
+    ring_read(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: register %0d expected %h seen %h", what, address, expected, value));
+  endtask
+
+  // a snapshot committed while the new CONFIG crosses may meet either threshold, so runs that
+  // need an exact decision write it while the source is idle
+  task automatic write_config(int k, int band_lo, int band_hi, int threshold);
+    bit [31:0] value = config_value(k, band_lo, band_hi, threshold);
+    next_threshold = threshold;
+    next_cfg = config_of(config_stored(value));
+    window_close = NEVER;
+    threshold_window = 1;
+    ring_write(REG_CONFIG, value);
+    window_close = ring_cycle + CONFIG_SETTLE;
+  endtask
+
+  task automatic set_config(int k, int band_lo, int band_hi, int threshold);
+    write_config(k, band_lo, band_hi, threshold);
+    while (threshold_window)
+      @(posedge ring_clk);
+    expect_register(REG_CONFIG, config_register, "CONFIG read back");
+  endtask
+
+  // registers 2 to 10, read between two reads of PERIOD_COUNT
+  task automatic read_registers(output bit [31:0] values[11]);
+    int tags[$];
+    bit [31:0] first;
+    bit [31:0] second;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      tags.delete();
+      for (int address = 2; address <= 11; address++) begin
+        int tag = new_tag();
+        tags.push_back(tag);
+        ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tag),
+                                       16'(address == 11 ? REG_PERIOD_COUNT : address), 32'h0));
+      end
+      foreach (tags[i])
+        wait_response(tags[i], "status read");
+      for (int address = 2; address <= 10; address++)
+        values[address] = response_data[tags[address - 2]];
+      first = values[REG_PERIOD_COUNT];
+      second = response_data[tags[9]];
+      if (first == second)
+        return;
+    end
+    fail("PERIOD_COUNT kept changing during status reads");
+  endtask
+
+  function automatic bit [31:0] status_expected();
+    return {28'd0, reject_expected, ring_image.no_power, ring_image.zero_noise, overrun_expected};
+  endfunction
+
+  function automatic bit [31:0] register_expected(int address);
+    if (address == REG_STATUS)
+      return status_expected();
+    return register_value(address, config_register, ring_image, overrun_expected);
+  endfunction
+
+  function automatic string registers_text(bit [31:0] values[11]);
+    string text = "";
+    for (int address = 2; address <= 10; address++)
+      text = {text, $sformatf(" %0d:%h", address, values[address])};
+    return text;
+  endfunction
+
+  function automatic string expected_text();
+    bit [31:0] values[11];
+    for (int address = 2; address <= 10; address++)
+      values[address] = register_expected(address);
+    return registers_text(values);
+  endfunction
+
+  function automatic bit registers_match(bit [31:0] values[11]);
+    for (int address = 2; address <= 10; address++)
+      if (values[address] !== register_expected(address))
+        return 0;
+    return 1;
+  endfunction
+
+  // registers 2 to 10 as the model has them, now
+  task automatic check_registers(string what);
+    bit [31:0] values[11];
+    read_registers(values);
+    if (!registers_match(values))
+      fail($sformatf("%s: registers%s, expected%s", what, registers_text(values), expected_text()));
+    expect_register(REG_CONFIG, config_register, what);
+  endtask
+
+  // poll until the status of the model reaches the ring
+  task automatic wait_registers(string what);
+    bit [31:0] values[11];
+    longint limit = core_cycle + 20000;
+    forever begin
+      read_registers(values);
+      if (registers_match(values))
+        break;
+      if (core_cycle > limit) begin
+        fail($sformatf("%s: registers stay%s, expected%s", what, registers_text(values),
+                       expected_text()));
+        finish_run();
+      end
+      wait_ring(4);
+    end
+    expect_register(REG_CONFIG, config_register, what);
+  endtask
+
+  // REJECT within the interface bound after the rejected snapshot's handshake, which no period
+  // end could meet, and nothing else changed
+  task automatic wait_reject(string what);
+    bit [31:0] value;
+    real deadline = last_take_time + REJECT_SETTLE * RING_PERIOD;
+    real launch;
+    forever begin
+      launch = $realtime;
+      ring_read(REG_STATUS, value);
+      if (value[3])
+        break;
+      if (launch > deadline) begin
+        fail($sformatf("%s: REJECT not set %0d ring cycles after the rejected snapshot", what,
+                       REJECT_SETTLE));
+        finish_run();
+      end
+    end
+    check_registers(what);
+  endtask
+
+  task automatic core_reset();
+    @(posedge ring_clk);
+    #1;
+    core_rst_n = 0;
+    core_fall_cycle = core_cycle;
+    core_rise_cycle = NEVER;
+    model_core_reset();
+    wait_ring(RESET_RING_CYCLES);
+    #1;
+    core_rst_n = 1;
+    core_rise_cycle = core_cycle;
+    wait_snap_ready("after core reset");
+  endtask
+
+  task automatic start_run();
+    #(100.0);
+    core_rst_n = 1;
+    ring_rst_n = 1;
+    core_rise_cycle = core_cycle;
+    ring_rise_cycle = ring_cycle;
+    wait_ring(6);
+    expect_register(REG_ID, ID_VALUE, "identity after reset");
+    expect_register(REG_CONFIG, CONFIG_RESET, "configuration after reset");
+    wait_snap_ready("first reset");
+  endtask
+
+  task automatic finish_run();
+    if (expected_frames.size() != 0)
+      fail($sformatf("%0d frames never arrived", expected_frames.size()));
+    if (source_current != null || source_items.size() != 0)
+      fail("snapshots left unsent");
+    $display("summary: %0d taken, %0d committed, %0d accepted, %0d rejected, %0d either way, %0d periods, %0d frames, %0d ring words",
+             taken, committed, accepted, rejected, ambiguous, periods_finished, frames_received,
+             ring_words_checked);
+    @(posedge core_clk);
+    #0.1;
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL %0d errors", errors);
+    $finish;
+  endtask
+
+  // thresholds 15 and 0 at their edges, with flagged malformed bursts between. The threshold
+  // changes in mid-period while k and band stay with the running period.
+  task automatic run_thresholds();
+    int first_flags[] = '{0, 3, 16, 15, 7, 15, 1, 16, 12, 15, 0, 5, 9, 2, 14, 11, 4, 6};
+    start_run();
+    set_config(4, -100, 100, 15);
+    source_gap_percent = 10;
+    clip_noise = 1;
+    ring_chatter_percent = 10;
+
+    foreach (first_flags[i]) begin
+      source_items.push_back(new_snapshot(first_flags[i]));
+      if (i == 4)
+        source_items.push_back(malformed_snapshot(8, 8));
+      if (i == 8)
+        source_items.push_back(malformed_snapshot(20, 20));
+    end
+    source_items.push_back(new_snapshot(10));
+    source_items.push_back(new_snapshot(16));
+    source_items.push_back(new_snapshot(8));
+    source_items.push_back(new_snapshot(13));
+    source_items.push_back(new_snapshot(15));
+    wait_source("threshold 15");
+    if (accepted != 20 || rejected != 3)
+      fail($sformatf("threshold 15: model accepted %0d and rejected %0d", accepted, rejected));
+    wait_registers("first period at threshold 15");
+    wait_core(FRAME_LATENCY);
+
+    // the second period keeps its band
+    set_config(5, -50, 70, 0);
+    source_items.push_back(new_snapshot(1, 1));
+    source_items.push_back(new_snapshot(0));
+    source_items.push_back(new_snapshot(1, 2));
+    repeat (5)
+      source_items.push_back(new_snapshot(0));
+    source_items.push_back(new_snapshot(16));
+    repeat (6)
+      source_items.push_back(new_snapshot(0));
+    source_items.push_back(new_snapshot(1, 3));
+    drain("threshold 0");
+    if (accepted != 32 || rejected != 7)
+      fail($sformatf("threshold 0: model accepted %0d and rejected %0d", accepted, rejected));
+    wait_registers("second period at threshold 0");
+    if (model_period_count != 2 || ring_image.frame_config.band_lo != 8'(-100))
+      fail("model did not close the second period with its own band");
+
+    // a third period at the new k and band, some snapshots rejected
+    for (int i = 0; i < 36; i++)
+      source_items.push_back(new_snapshot(i % 9 == 4 ? random_range(1, 16) : 0));
+    drain("third period");
+    wait_registers("third period");
+    if (ambiguous != 0)
+      fail($sformatf("%0d snapshots met a threshold in flight", ambiguous));
+    if (periods_finished != 3)
+      fail($sformatf("model finished %0d periods, expected 3", periods_finished));
+  endtask
+
+  // every snapshot rejected, so no period ends until a new threshold arrives without a reset
+  task automatic run_stuck();
+    beat_t beats[16];
+    bit [31:0] value;
+    int committed_before;
+    start_run();
+    make_beats(beats);
+    clip_noise = 1;
+
+    source_items.push_back(snapshot_of(beats, 5, 0));
+    wait_source("first rejection");
+    wait_reject("first rejection");
+    if (frames_received != 0 || sink_beat != 0)
+      fail("a result beat came out for a rejected snapshot");
+
+    for (int i = 0; i < 60; i++)
+      source_items.push_back(snapshot_of(beats, random_range(1, 15), 0));
+
+    // rejected snapshots keep the port at the sustained rate, counted over whole bank cycles
+    wait_taken(49, "rejected stream");
+    if (last_times[48] - last_times[16] != 128 * 32)
+      fail($sformatf("32 rejected snapshots took %0d cycles at the port",
+                     last_times[48] - last_times[16]));
+    ring_read(REG_PERIOD_COUNT, value);
+    if (value != 0)
+      fail($sformatf("PERIOD_COUNT %0d with every snapshot rejected", value));
+    if (accepted != 0)
+      fail("model accepted a snapshot at threshold 0");
+
+    // the new threshold arrives at a random point of a bank cycle
+    wait_core(random_range(0, 511));
+    committed_before = committed;
+    write_config(4, -128, 127, 15);
+    while (threshold_window)
+      @(posedge ring_clk);
+    $display("threshold 15 written after %0d snapshots, %0d by the time it settled", committed_before,
+             committed);
+    for (int i = 0; i < 16; i++)
+      source_items.push_back(snapshot_of(beats, random_range(1, 15), 0));
+    drain("after threshold 15");
+    wait_registers("after threshold 15");
+    if (model_period_count != 1 || frames_received != 1)
+      fail($sformatf("%0d periods and %0d frames after threshold 15", model_period_count,
+                     frames_received));
+  endtask
+
+  // REJECT and its clear, and status transfers for rejections alone, which must leave the
+  // period figures as they are after an overrun and after a core reset
+  task automatic run_sticky();
+    bit [31:0] value;
+    start_run();
+    ring_chatter_percent = 10;
+    clip_noise = 1;
+
+    // an overrun, with the first frame held at the port
+    sink_stalled = 1;
+    for (int i = 0; i < 32; i++)
+      source_items.push_back(new_snapshot(0));
+    wait_source("two periods");
+    wait_registers("overrun");
+    if (!overrun_expected || model_overrun_count != 1)
+      fail("model has no overrun");
+    sink_stalled = 0;
+    wait_frames("held frame");
+    ring_write(REG_STATUS, STATUS_OVERRUN);
+    check_registers("OVERRUN cleared");
+
+    // a rejection alone must not repeat the overrun of the last status
+    source_items.push_back(new_snapshot(2));
+    wait_source("rejection after overrun");
+    wait_reject("rejection after overrun");
+
+    ring_write(REG_STATUS, STATUS_OVERRUN);
+    check_registers("REJECT kept by clearing OVERRUN");
+    ring_write(REG_STATUS, STATUS_REJECT | 32'h6);
+    check_registers("REJECT cleared");
+    ring_read(REG_STATUS, value);
+    if (value[3])
+      fail("REJECT still set after write one to clear");
+
+    // set again by a later rejection, an accepted snapshot between
+    source_items.push_back(new_snapshot(0));
+    source_items.push_back(new_snapshot(1, 2));
+    wait_source("second rejection");
+    wait_reject("second rejection");
+    ring_write(REG_STATUS, STATUS_REJECT | STATUS_OVERRUN);
+    check_registers("both cleared");
+
+    // the threshold crosses again after a core reset; the registers keep the last period
+    set_config(4, -128, 127, 3);
+    wait_core(FRAME_LATENCY);
+    core_reset();
+    source_items.push_back(new_snapshot(4));
+    wait_source("rejection after core reset");
+    wait_reject("rejection after core reset");
+    ring_read(REG_PERIOD_COUNT, value);
+    if (value != 2)
+      fail($sformatf("PERIOD_COUNT %0d after a rejection following a core reset", value));
+
+    source_items.push_back(new_snapshot(3));
+    for (int i = 0; i < 15; i++)
+      source_items.push_back(new_snapshot(random_range(0, 3)));
+    source_items.push_back(new_snapshot(4, 1));
+    drain("period after core reset");
+    wait_registers("period after core reset");
+    if (model_period_count != 1 || rejected != 4)
+      fail($sformatf("model has %0d periods and %0d rejections after core reset",
+                     model_period_count, rejected));
+
+    // A rejection while the ring side is in reset alone finds the status handshake blocked.
+    // It is an event not yet reported, so the first transfer after the reset sets REJECT
+    // (specification, Clipped-snapshot revision; Reset of one domain alone). The model does not
+    // follow a ring reset, so only STATUS[3] is read from here to the end of the run.
+    ring_chatter_percent = 0;
+    wait_ring(2 * RING_LATENCY + 4);
+    ring_write(REG_STATUS, STATUS_REJECT | STATUS_OVERRUN);
+    ring_read(REG_STATUS, value);
+    if (value[3])
+      fail("REJECT still set before the ring reset");
+    @(posedge ring_clk);
+    #1;
+    ring_rst_n = 0;
+    ring_fall_cycle = ring_cycle;
+    wait_ring(RESET_RING_CYCLES);
+    source_items.push_back(new_snapshot(4));
+    wait_source("rejection during a ring reset");
+
+    // by the frame bound the snapshot has passed capture, where it was rejected
+    wait_core(FRAME_LATENCY);
+    @(posedge ring_clk);
+    #1;
+    ring_rst_n = 1;
+    ring_rise_cycle = ring_cycle;
+    begin
+      real deadline = $realtime + REJECT_SETTLE * RING_PERIOD;
+      real launch;
+      wait_ring(6);
+      forever begin
+        launch = $realtime;
+        ring_read(REG_STATUS, value);
+        if (value[3])
+          break;
+        if (launch > deadline) begin
+          fail($sformatf("a rejection during a ring reset: REJECT not set %0d ring cycles after the reset",
+                         REJECT_SETTLE));
+          break;
+        end
+      end
+    end
+  endtask
+
+  // the base workload, snap_clip held at 0 and the threshold at its reset value
+  task automatic run_base();
+    longint first;
+    longint last;
+    int window = 32;
+    start_run();
+    for (int i = 0; i < 64; i++)
+      source_items.push_back(new_snapshot(0));
+    drain("base");
+    wait_registers("base");
+    if (rejected != 0 || periods_finished != 4)
+      fail($sformatf("model rejected %0d and finished %0d periods", rejected, periods_finished));
+
+    // sustained rate over whole bank cycles, from the 17th snapshot
+    first = last_times[16];
+    last = last_times[16 + window];
+    if ((last - first) % window == 0)
+      $display("FIGURE snapshot_cycles %0d", (last - first) / window);
+    else
+      $display("FIGURE snapshot_cycles %0.3f", real'(last - first) / window);
+    if (last - first > 128 * window)
+      fail($sformatf("%0d cycles for %0d snapshots", last - first, window));
+  endtask
+
+  // The paused case of the base bench with flagged beats, at threshold 4. Snapshot 16 has four
+  // flagged beats and closes its period, and every beat of the paused snapshot before the pause
+  // is flagged, so that snapshot is rejected when more than four came before the pause. The
+  // frame and the registers must come within their bounds while the source is paused, and each
+  // snapshot's flags must count toward it alone. With reject_last, snapshot 16 has five flagged
+  // beats, and REJECT must come within its bound during the pause.
+  localparam int PAUSE_THRESHOLD = 4;
+
+  task automatic pause_trial(int beats, bit reject_last, output longint frame_delay, output real status_delay);
+    snapshot_item paused;
+    longint handshake;
+    real deadline;
+    real launch;
+    int frames_before;
+    int target;
+    bit [31:0] values[11];
+    string what = $sformatf("pause after %0d beats%s", beats, reject_last ? " behind a rejected snapshot" : "");
+
+    // the period's first 14 snapshots, then capture and the FFT run dry
+    target = taken + 14 - (current_period == null ? 0 : current_period.snapshots);
+    while (source_items.size() < target - taken)
+      source_items.push_back(new_snapshot(random_range(0, PAUSE_THRESHOLD)));
+    wait_source(what);
+    wait_core(1200);
+
+    // snapshots 15 and 16, then the paused one
+    paused = new_snapshot(0);
+    for (int b = 0; b < beats; b++)
+      paused.clips[b] = 2'(random_range(1, 3));
+    source_paused_item = paused;
+    source_pause_beat = beats;
+    frames_before = frame_times.size();
+    source_items.push_back(new_snapshot(random_range(0, PAUSE_THRESHOLD)));
+    source_items.push_back(new_snapshot(reject_last ? PAUSE_THRESHOLD + 1 : PAUSE_THRESHOLD));
+    source_items.push_back(paused);
+    wait_taken(target + 2, what);
+    handshake = last_times[$];
+    frame_delay = -1;
+    status_delay = -1.0;
+
+    if (reject_last) begin
+      if (current_period == null || current_period.snapshots != 15)
+        fail($sformatf("%s: the model's period does not hold 15 snapshots", what));
+      wait_reject(what);
+    end else begin
+      if (current_period != null)
+        fail($sformatf("%s: snapshot 16 did not close the model's period", what));
+
+      // first frame beat, judged once the bench has seen the edge of the bound
+      while (frame_times.size() == frames_before && core_cycle <= handshake + FRAME_LATENCY)
+        @(posedge core_clk);
+      #(core_period / 4.0);
+      if (frame_times.size() > frames_before)
+        frame_delay = frame_times[frames_before] - handshake;
+      if (frame_delay < 0 || frame_delay > FRAME_LATENCY)
+        fail($sformatf("%s: no frame beat %0d cycles after snapshot 16's snap_last", what, FRAME_LATENCY));
+
+      // registers, read again until a read launched after the bound
+      deadline = last_take_time + FRAME_LATENCY * core_period + STATUS_SETTLE * RING_PERIOD;
+      forever begin
+        launch = $realtime;
+        read_registers(values);
+        if (registers_match(values)) begin
+          status_delay = launch - last_take_time;
+          break;
+        end
+        if (launch > deadline) begin
+          fail($sformatf("%s: registers%s, expected%s, %0d core cycles and %0d ring periods after snapshot 16's snap_last",
+                         what, registers_text(values), expected_text(), FRAME_LATENCY, STATUS_SETTLE));
+          break;
+        end
+      end
+    end
+    if (port_count != beats || source_current != paused)
+      fail($sformatf("%s: the source has not held at the pause, %0d beats taken", what, port_count));
+    if (reject_last)
+      $display("%s: REJECT within %0d ring periods of snapshot 16's snap_last", what, REJECT_SETTLE);
+    else
+      $display("%s: frame %s, registers %s after snapshot 16's snap_last", what,
+               frame_delay < 0 ? "missing" : $sformatf("%0d cycles", frame_delay),
+               status_delay < 0.0 ? "missing" : $sformatf("by %0.1f ns", status_delay));
+    if (reject_expected)
+      ring_write(REG_STATUS, STATUS_REJECT);
+
+    // the rest of the paused snapshot, rejected by its own flags
+    source_paused_item = null;
+    wait_taken(target + 3, what);
+    if (beats > PAUSE_THRESHOLD) begin
+      wait_reject($sformatf("%s, paused snapshot", what));
+      ring_write(REG_STATUS, STATUS_REJECT);
+    end
+  endtask
+
+  task automatic run_pause();
+    longint frame_delay;
+    longint frame_worst = 0;
+    real status_delay;
+    real status_worst = 0.0;
+    start_run();
+    set_config(4, -128, 127, PAUSE_THRESHOLD);
+    clip_noise = 1;
+    for (int beats = 1; beats <= 15; beats++) begin
+      pause_trial(beats, 0, frame_delay, status_delay);
+      if (frame_delay > frame_worst)
+        frame_worst = frame_delay;
+      if (status_delay > status_worst)
+        status_worst = status_delay;
+    end
+    pause_trial(PAUSE_THRESHOLD, 1, frame_delay, status_delay);
+    drain("pause");
+    wait_registers("pause");
+    if (periods_finished != 16 || rejected != 12)
+      fail($sformatf("model finished %0d periods and rejected %0d snapshots, expected 16 and 12",
+                     periods_finished, rejected));
+    $display("pause: longest frame delay %0d cycles, registers by %0.1f ns after snapshot 16's snap_last",
+             frame_worst, status_worst);
+  endtask
+
+  // watchdog
+  initial begin
+    #1;
+    #(watchdog_ns);
+    fail($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test_name));
+    finish_run();
+  end
+
+  task automatic run_clocks();
+    fork
+      forever begin
+        #(core_period / 2.0);
+        core_clk = ~core_clk;
+      end
+      begin
+        #(ring_phase);
+        forever begin
+          ring_clk = ~ring_clk;
+          #(RING_PERIOD / 2.0);
+        end
+      end
+    join_none
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "thresholds";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", core_period))
+      core_period = 0.714;
+    random_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) << 24) ^ 64'(seed);
+    repeat (4)
+      void'(random32());
+    ring_phase = 0.5 + real'(random_range(0, 700)) / 100.0;
+    watchdog_ns = test_name == "pause" ? 100000.0 : 40000.0;
+
+    errors = 0;
+    core_cycle = 0;
+    ring_cycle = 0;
+    ring_fall_cycle = 0;
+    core_fall_cycle = NEVER;
+    core_rise_cycle = NEVER;
+    ring_rise_cycle = NEVER;
+    source_current = null;
+    source_beat = 0;
+    source_gap_percent = 0;
+    clip_noise = 0;
+    source_paused_item = null;
+    source_pause_beat = -1;
+    port_count = 0;
+    port_flagged = 0;
+    taken = 0;
+    sink_stalled = 0;
+    sink_beat = 0;
+    frames_received = 0;
+    previous_valid = 0;
+    previous_ready = 0;
+    model_cfg = config_of(CONFIG_RESET);
+    next_cfg = model_cfg;
+    core_threshold = 0;
+    next_threshold = 0;
+    threshold_window = 0;
+    current_period = null;
+    model_period_count = 0;
+    model_overrun_count = 0;
+    periods_finished = 0;
+    committed = 0;
+    accepted = 0;
+    rejected = 0;
+    ambiguous = 0;
+    config_register = CONFIG_RESET;
+    ring_image = '0;
+    overrun_expected = 0;
+    reject_expected = 0;
+    next_tag = 0;
+    ring_chatter_percent = 0;
+    ring_words_checked = 0;
+    foreach (response_seen[i])
+      response_seen[i] = 0;
+
+    core_rst_n = 0;
+    ring_rst_n = 0;
+    snap_data = '0;
+    snap_clip = '0;
+    snap_last = 0;
+    snap_valid = 0;
+    res_ready = 0;
+    ring_in_valid = 0;
+    ring_in_data = '0;
+    next_snap_valid = 0;
+    next_snap_data = '0;
+    next_snap_clip = '0;
+    next_snap_last = 0;
+    next_res_ready = 0;
+    next_ring_valid = 0;
+    next_ring_data = '0;
+    ring_node_id = NODE_ID;
+    scan_en = 0;
+    scan_in = '0;
+    core_clk = 0;
+    ring_clk = 0;
+    run_clocks();
+    $display("run %s seed %0d core period %0.3f ns ring phase %0.2f ns", test_name, seed,
+             core_period, ring_phase);
+    case (test_name)
+      "thresholds": run_thresholds();
+      "stuck": run_stuck();
+      "sticky": run_sticky();
+      "base": run_base();
+      "pause": run_pause();
+      default: fail($sformatf("unknown run %s", test_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/kinkajou_model.sv b/tb/kinkajou_model.sv
--- a/tb/kinkajou_model.sv	2026-12-25 10:08:30.057818712 +0000
+++ b/tb/kinkajou_model.sv	2026-12-25 10:05:20.448954294 +0000
@@ -349,7 +349,8 @@
       k = 4;
     if (k > 16)
       k = 16;
-    return {8'h00, data[23:16], data[15:8], 3'b000, k};
+    // the clipped-snapshot revision keeps the clip threshold in CONFIG[27:24]
+    return {4'h0, data[27:24], data[23:16], data[15:8], 3'b000, k};
   endfunction
 
   function automatic config_t config_of(bit [31:0] value);
diff -ruN a/tb/kinkajou_tb.sv b/tb/kinkajou_tb.sv
--- a/tb/kinkajou_tb.sv	2026-12-25 10:08:30.057679992 +0000
+++ b/tb/kinkajou_tb.sv	2026-12-25 10:08:30.085353003 +0000
@@ -1600,9 +1600,9 @@
 
     // register rules while idle
     ring_write(REG_CONFIG, 32'hFFFF_FF03);
-    expect_register(REG_CONFIG, 32'h00FF_FF04, "k below range");
+    expect_register(REG_CONFIG, config_write(32'hFFFF_FF03), "k below range");
     ring_write(REG_CONFIG, 32'h0F00_0011);
-    expect_register(REG_CONFIG, 32'h0000_0010, "k above range");
+    expect_register(REG_CONFIG, config_write(32'h0F00_0011), "k above range");
     ring_write(REG_CONFIG, 32'h0000_001F);
     expect_register(REG_CONFIG, 32'h0000_0010, "k of 31");
     ring_write(REG_CONFIG, 32'h0000_0000);
