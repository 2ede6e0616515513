`timescale 1ns/1ps

module kinkajou_tb;
  import kinkajou_model::*;

  localparam bit [7:0] NODE_ID = 8'h2A;
  localparam bit [7:0] OTHER_NODE = 8'h17;
  localparam real RING_PERIOD = 8.0;
  // the transfers part stretches the ring period by this much. At 8 ns the ring edges meet only five
  // phases of a 625 ps core_clk, and stretched they drift through all of them, once in about 140
  // ring cycles at 625 ps and 90 at 714 ps
  localparam real RING_STRETCH = 0.0046;
  localparam int RESET_MIN_RING_CYCLES = 8;
  // a word launched at edge n is on ring_out after edge n + 2, seen here at edge n + 3
  localparam int RING_LATENCY = 3;
  localparam int ERROR_LIMIT = 20;
  // interface bounds: ring edges from a CONFIG write response until the core holds the value,
  // and core cycles from a period's last snapshot until its frame
  localparam int CONFIG_SETTLE = 16;
  localparam int FRAME_LATENCY = 2048;
  // and ring edges that a period's status may take beyond the frame bound to reach the registers
  localparam int STATUS_SETTLE = 16;
  localparam longint NEVER = 64'h0000_0FFF_FFFF_FFFF;

  // run selection
  string test_name;
  int seed;
  real core_period;
  real ring_phase;
  real ring_period;
  real watchdog_ns;
  bit [63:0] random_state;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // snapshot port
  logic [511:0] snap_data;
  logic [1:0] snap_clip;
  logic snap_last;
  logic snap_valid;
  wire snap_ready;

  // result port
  wire [127:0] res_data;
  wire res_last;
  wire res_valid;
  logic res_ready;

  // ring and scan
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic [7:0] ring_node_id;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  kinkajou dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .snap_data      (snap_data),
    .snap_clip      (snap_clip),
    .snap_last      (snap_last),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // errors and end of run
  int errors;
  bit summary_request;
  longint core_cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0.3fns core_cycle=%0d ring_cycle=%0d: %s", $realtime, core_cycle,
             ring_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endfunction

  // random numbers, own generator so that runs repeat under any simulator
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int clamp8(int value);
    return value > 127 ? 127 : value < -128 ? -128 : value;
  endfunction

  // snapshot items, one per snapshot or malformed burst
  class snapshot_item;
    beat_t beats[$];
    bit lasts[$];
  endclass

  typedef enum int {
    SNAP_SIGNAL,
    SNAP_EQUAL,
    SNAP_ZERO,
    SNAP_FULL,
    SNAP_NEAR_EQUAL
  } snapshot_kind_t;

  function automatic void put_sample(ref beat_t beats[16], input int polarization, int n, int i_part,
                                     int q_part);
    bit [7:0] i_byte = 8'(clamp8(i_part));
    bit [7:0] q_byte = 8'(clamp8(q_part));
    beats[n / 16][256 * polarization + 16 * (n % 16) +: 16] = {q_byte, i_byte};
  endfunction

  function automatic void make_beats(output beat_t beats[16], input snapshot_kind_t kind);
    real frequency = real'(random_range(0, 255));
    real phase = real'(random_range(0, 359)) * PI / 180.0;
    real amplitude = real'(random_range(10, 60));
    int noise = random_range(2, 30);
    for (int b = 0; b < 16; b++)
      beats[b] = '0;
    for (int n = 0; n < 256; n++) begin
      int xi, xq, yi, yq;
      real angle = 2.0 * PI * frequency * n / 256.0 + phase;
      case (kind)
        SNAP_SIGNAL: begin
          xi = int'(amplitude * $cos(angle)) + random_range(-noise, noise);
          xq = int'(amplitude * $sin(angle)) + random_range(-noise, noise);
          yi = int'(amplitude * 0.7 * $sin(angle)) + random_range(-noise, noise);
          yq = -int'(amplitude * 0.7 * $cos(angle)) + random_range(-noise, noise);
        end
        SNAP_EQUAL, SNAP_NEAR_EQUAL: begin
          xi = random_range(-100, 100);
          xq = random_range(-100, 100);
          yi = xi;
          yq = xq;
        end
        SNAP_FULL: begin
          xi = random32() & 1 ? 127 : -128;
          xq = random32() & 1 ? 127 : -128;
          yi = random32() & 1 ? 127 : -128;
          yq = random32() & 1 ? 127 : -128;
        end
        default: begin
          xi = 0;
          xq = 0;
          yi = 0;
          yq = 0;
        end
      endcase
      put_sample(beats, 0, n, xi, xq);
      put_sample(beats, 1, n, yi, yq);
    end

    // one sample of y one step off, so that noise is small but not zero
    if (kind == SNAP_NEAR_EQUAL)
      beats[8][256 + 16 * 3 +: 8] = beats[8][256 + 16 * 3 +: 8] ^ 8'h01;
  endfunction

  function automatic snapshot_item whole_snapshot(snapshot_kind_t kind);
    snapshot_item item = new;
    beat_t beats[16];
    make_beats(beats, kind);
    for (int b = 0; b < 16; b++) begin
      item.beats.push_back(beats[b]);
      item.lasts.push_back(b == 15);
    end
    return item;
  endfunction

  // beats beats, with snap_last on beat last_beat (0 for none)
  function automatic snapshot_item malformed_snapshot(int beats, int last_beat);
    snapshot_item item = new;
    beat_t data[16];
    make_beats(data, SNAP_SIGNAL);
    for (int b = 0; b < beats; b++) begin
      item.beats.push_back(data[b % 16] ^ {16{b[31:0]}});
      item.lasts.push_back(b + 1 == last_beat);
    end
    return item;
  endfunction

  // input values for the next falling edge
  logic next_snap_valid;
  logic [511:0] next_snap_data;
  logic next_snap_last;
  logic next_res_ready;
  logic next_ring_valid;
  logic [63:0] next_ring_data;

  // source state
  snapshot_item source_items[$];
  snapshot_item source_current;
  int source_beat;
  int source_started;
  int source_limit;
  int source_gap_percent;
  bit source_hold;
  longint source_release;
  snapshot_item source_paused_item;
  int source_pause_beat;
  longint source_pause_cycle;

  // port-level view of the capture rules
  beat_t port_beats[16];
  int port_count;
  int committed;
  int epoch_committed;
  longint last_times[$];
  real last_take_time;

  // sink state
  typedef enum int {
    SINK_READY,
    SINK_STALLED,
    SINK_RANDOM
  } sink_mode_t;

  sink_mode_t sink_mode;
  int sink_ready_percent;
  int sink_beat;
  int frames_received;
  int frames_started;
  longint frame_times[$];
  longint frame_ends[$];
  longint frame_deadlines[$];
  longint longest_frame_delay;
  longint hold_last_until;
  bit last_beat_promised;
  bit previous_valid;
  bit previous_ready;
  bit [127:0] previous_data;
  bit previous_last;

  // model state of the core
  config_t model_cfg;
  period_result current_period;
  period_result expected_frames[$];
  period_result last_result;
  status_t epoch_images[$];
  status_t old_images[$];
  int model_period_count;
  int model_overrun_count;
  int periods_finished;
  bit sticky_expected;

  // ring side model
  bit [31:0] model_config_register;

  // reset bookkeeping
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint ring_fall_cycle;
  longint ring_rise_cycle;
  bit core_flushed;
  bit snap_ready_seen;
  longint snap_ready_rise_cycle;
  bit first_take_pending;
  longint first_take_cycle;

  // reset control, timed by ring edges
  bit reset_pending;
  bit reset_active;
  longint reset_fall_at;
  longint reset_rise_at;
  int reset_length;
  bit reset_core;
  bit reset_ring;
  int reset_trigger_tag;
  int reset_trigger_offset;

  // ring master
  typedef struct {
    bit [63:0] word;
    longint launch;
    int fate;
  } flight_t;

  localparam int FATE_HANDLED = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_EITHER = 2;

  bit [63:0] ring_queue[$];
  bit [63:0] ring_drop_queue[$];
  flight_t ring_flight[$];
  bit [31:0] response_data[64];
  bit response_seen[64];
  int next_tag;
  int ring_chatter_percent;
  int ring_words_checked;
  localparam int POLL_TAG = 63;
  int poll_address;
  bit [31:0] poll_value;
  real poll_time;
  real poll_stale_time;
  longint tag_launch[64];
  longint tag_launch_core[64];
  bit poll_watch;

  // model of one committed snapshot
  function automatic void model_commit(beat_t beats[16]);
    snapshot_spectrum spectrum = new;
    spectrum.compute(beats);
    if (current_period == null)
      current_period = new(model_cfg);
    current_period.add(spectrum);
    committed++;
    epoch_committed++;
    if (current_period.complete()) begin
      current_period.finish();
      model_pass(current_period);
      current_period = null;
    end
  endfunction

  // a pass is an overrun when the previous frame is still waiting at the port. Runs keep this
  // decision away from the boundary: frames drain long before the next period ends, or the
  // last beat of the waiting frame is promised to be taken before the pass starts.
  function automatic void model_pass(period_result result);
    bit overrun = expected_frames.size() > (last_beat_promised ? 1 : 0);
    last_result = result;
    model_period_count++;
    if (overrun) begin
      model_overrun_count++;
      sticky_expected = 1;
    end else begin
      expected_frames.push_back(result);
      frame_deadlines.push_back(sink_mode == SINK_READY && expected_frames.size() == 1 ?
                                core_cycle + FRAME_LATENCY : NEVER);
    end
    epoch_images.push_back(status_of(result, model_period_count, model_overrun_count, overrun));
    periods_finished++;
  endfunction

  function automatic void model_core_reset();
    foreach (epoch_images[i])
      old_images.push_back(epoch_images[i]);
    epoch_images.delete();
    expected_frames.delete();
    frame_deadlines.delete();
    current_period = null;
    model_period_count = 0;
    model_overrun_count = 0;
    epoch_committed = 0;
    port_count = 0;
    sink_beat = 0;
    model_cfg = config_of(model_config_register);
  endfunction

  // core side of the bench
  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst_n) begin
      if (!core_flushed) begin
        model_core_reset();
        core_flushed = 1;
      end
      source_beat = 0;
      previous_valid = 0;
      snap_ready_seen = 0;
    end else begin
      core_flushed = 0;

      // snapshot handshake
      if (snap_valid && snap_ready) begin
        if (first_take_pending) begin
          first_take_pending = 0;
          first_take_cycle = core_cycle;
        end
        if (port_count < 16)
          port_beats[port_count] = snap_data;
        port_count++;
        if (snap_last) begin
          last_times.push_back(core_cycle);
          last_take_time = $realtime;
          if (port_count == 16)
            model_commit(port_beats);
          port_count = 0;
        end
        source_beat++;
        if (source_current == source_paused_item && source_beat == source_pause_beat)
          source_pause_cycle = core_cycle;
        if (source_beat == source_current.beats.size()) begin
          source_current = null;
          source_beat = 0;
        end
      end

      // result handshake
      if (previous_valid && !previous_ready) begin
        if (res_valid !== 1'b1 || res_data !== previous_data || res_last !== previous_last)
          fail("result beat changed before it was taken");
      end
      if (res_valid && res_ready) begin
        if (sink_beat == 0) begin
          frames_started++;
          frame_times.push_back(core_cycle);
          if (frame_deadlines.size() > 0) begin
            if (frame_deadlines[0] != NEVER) begin
              if (core_cycle > frame_deadlines[0])
                fail($sformatf("frame offered %0d cycles after its period's last snapshot, more than %0d",
                               core_cycle - frame_deadlines[0] + FRAME_LATENCY, FRAME_LATENCY));
              if (core_cycle - frame_deadlines[0] + FRAME_LATENCY > longest_frame_delay)
                longest_frame_delay = core_cycle - frame_deadlines[0] + FRAME_LATENCY;
            end
            void'(frame_deadlines.pop_front());
          end
        end
        if (expected_frames.size() == 0) begin
          fail($sformatf("result beat %0d with no frame expected", sink_beat));
        end else begin
          if (res_data !== expected_frames[0].frame[sink_beat])
            fail($sformatf("frame %0d beat %0d: expected %h seen %h", frames_received + 1,
                           sink_beat, expected_frames[0].frame[sink_beat], res_data));
          if (res_last !== (sink_beat == 127))
            fail($sformatf("frame %0d beat %0d: res_last %b", frames_received + 1, sink_beat,
                           res_last));
        end
        sink_beat++;
        if (sink_beat == 128) begin
          sink_beat = 0;
          frames_received++;
          frame_ends.push_back(core_cycle);
          if (expected_frames.size() > 0)
            void'(expected_frames.pop_front());
        end
      end
      previous_valid = res_valid === 1'b1;
      previous_ready = res_ready;
      previous_data = res_data;
      previous_last = res_last;

      if (snap_ready === 1'b1 && !snap_ready_seen) begin
        snap_ready_seen = 1;
        snap_ready_rise_cycle = core_cycle;
      end
    end

    // ports closed while the core is in reset
    if (core_cycle >= core_fall_cycle + 6 && (!core_rst_n || core_cycle <= core_rise_cycle + 3)) begin
      if (snap_ready !== 1'b0)
        fail($sformatf("snap_ready %b during core reset", snap_ready));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b during core reset", res_valid));
    end

    // no unknown control outputs once the core has been reset
    if (core_rst_n && core_cycle > core_rise_cycle + 3) begin
      if ($isunknown({snap_ready, res_valid}))
        fail("unknown snap_ready or res_valid after reset");
      if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
        fail("unknown result beat");
    end

    if (summary_request) begin
      summary_request = 0;
      $display("summary: %0d snapshots committed, %0d periods, %0d frames, %0d ring words, longest frame delay %0d, %0.0f ns",
               committed, periods_finished, frames_received, ring_words_checked, longest_frame_delay,
               $realtime);
    end

    drive_source();
    drive_sink();
  end

  task automatic drive_source();
    if (source_current == null && source_items.size() > 0 && source_started < source_limit &&
        core_cycle + 1 >= source_release) begin
      source_current = source_items.pop_front();
      source_started++;
      source_beat = 0;
    end
    if (source_current == null) begin
      next_snap_valid = 0;
      next_snap_last = 0;
      next_snap_data = '0;
    end else if (snap_valid && !(snap_ready && core_rst_n) && source_beat_pending()) begin
      // a beat on offer stays until taken
      next_snap_valid = 1;
      next_snap_data = source_current.beats[source_beat];
      next_snap_last = source_current.lasts[source_beat];
    end else if (source_hold || (source_current == source_paused_item && source_beat == source_pause_beat) ||
                 random_range(0, 99) < source_gap_percent) begin
      next_snap_valid = 0;
    end else begin
      next_snap_valid = 1;
      next_snap_data = source_current.beats[source_beat];
      next_snap_last = source_current.lasts[source_beat];
    end
  endtask

  function automatic bit source_beat_pending();
    return source_current != null && source_beat < source_current.beats.size();
  endfunction

  task automatic drive_sink();
    case (sink_mode)
      SINK_READY: next_res_ready = 1;
      SINK_STALLED: next_res_ready = 0;
      default: next_res_ready = random_range(0, 99) < sink_ready_percent;
    endcase
    if (sink_beat == 127 && core_cycle + 1 < hold_last_until)
      next_res_ready = 0;
  endtask

  // inputs change on the falling edges, away from every sampling edge
  always @(negedge core_clk) begin
    snap_valid = next_snap_valid;
    snap_data = next_snap_data;
    snap_last = next_snap_last;
    res_ready = next_res_ready;
  end

  always @(negedge ring_clk) begin
    ring_in_valid = next_ring_valid;
    ring_in_data = next_ring_data;
  end

  // ring side of the bench
  always @(posedge ring_clk) begin
    ring_cycle++;
    monitor_ring();
    drive_ring();
    control_resets();
  end

  function automatic void monitor_ring();
    // words whose time has passed
    while (ring_flight.size() > 0 && ring_flight[0].launch + RING_LATENCY < ring_cycle) begin
      if (ring_flight[0].fate == FATE_HANDLED)
        fail($sformatf("ring word %h launched at %0d never came back", ring_flight[0].word,
                       ring_flight[0].launch));
      void'(ring_flight.pop_front());
    end

    if (ring_out_valid === 1'b1) begin
      if (ring_flight.size() == 0 || ring_flight[0].launch + RING_LATENCY != ring_cycle ||
          ring_flight[0].fate == FATE_DROPPED) begin
        // the first edges after the pin falls may still show the start state
        if (ring_rst_n || ring_cycle >= ring_fall_cycle + 5)
          fail($sformatf("unexpected ring word %h", ring_out_data));
        if (ring_flight.size() > 0 && ring_flight[0].launch + RING_LATENCY == ring_cycle)
          void'(ring_flight.pop_front());
      end else begin
        check_ring_word(ring_flight[0].word, ring_out_data);
        void'(ring_flight.pop_front());
      end
    end else begin
      if (ring_flight.size() > 0 && ring_flight[0].launch + RING_LATENCY == ring_cycle) begin
        if (ring_flight[0].fate == FATE_HANDLED)
          fail($sformatf("ring word %h launched at %0d missing at latency %0d",
                         ring_flight[0].word, ring_flight[0].launch, RING_LATENCY - 1));
        void'(ring_flight.pop_front());
      end
    end

    if (ring_rst_n && ring_cycle > ring_rise_cycle + 3 && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid after reset");
    if (ring_cycle >= ring_fall_cycle + 6 && (!ring_rst_n || ring_cycle <= ring_rise_cycle + 4)) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid during ring reset");
    end
  endfunction

  function automatic void check_ring_word(bit [63:0] sent, bit [63:0] seen);
    bit [63:0] expected = ring_forward(sent, NODE_ID, word_data(seen));
    ring_words_checked++;
    if (seen !== expected) begin
      fail($sformatf("ring word %h came back as %h, expected %h", sent, seen, expected));
      return;
    end
    if (word_node(sent) != NODE_ID)
      return;
    if (word_command(sent) == CMD_READ && word_tag(sent) == POLL_TAG) begin
      if (poll_watch && word_data(seen) != poll_value && word_data(seen) != poll_value + 1)
        fail($sformatf("register %0d went from %0d to %0d between two polls", poll_address,
                       poll_value, word_data(seen)));
      if (word_data(seen) != poll_value)
        poll_time = $realtime - ring_period * RING_LATENCY;
      else
        poll_stale_time = $realtime - ring_period * RING_LATENCY;
      poll_value = word_data(seen);
    end else if (word_command(sent) == CMD_READ) begin
      response_data[word_tag(sent)] = word_data(seen);
      response_seen[word_tag(sent)] = 1;
    end else if (word_command(sent) == CMD_WRITE) begin
      if (word_address(sent) == REG_CONFIG)
        model_config_register = config_write(word_data(sent));
      if (word_address(sent) == REG_STATUS && word_data(sent)[0])
        sticky_expected = 0;
      response_data[word_tag(sent)] = word_data(seen);
      response_seen[word_tag(sent)] = 1;
    end
  endfunction

  function automatic bit ring_launch_allowed();
    if (!ring_rst_n)
      return 0;
    if (ring_cycle < ring_rise_cycle + 4)
      return 0;
    if (reset_pending && reset_ring && ring_cycle + 2 >= reset_fall_at)
      return 0;
    if (reset_active && reset_ring)
      return 0;
    return 1;
  endfunction

  task automatic drive_ring();
    flight_t flight;
    next_ring_valid = 0;
    next_ring_data = {random32(), random32()};
    if (!ring_rst_n && ring_cycle >= ring_fall_cycle + 4 && ring_cycle + 2 <= reset_rise_at &&
        ring_drop_queue.size() > 0) begin
      flight.word = ring_drop_queue.pop_front();
      flight.launch = ring_cycle;
      flight.fate = FATE_DROPPED;
    end else if (ring_launch_allowed() && ring_queue.size() > 0) begin
      flight.word = ring_queue.pop_front();
      flight.launch = ring_cycle;
      flight.fate = FATE_HANDLED;
      if (word_node(flight.word) == NODE_ID && int'(word_tag(flight.word)) == reset_trigger_tag &&
          word_command(flight.word) <= CMD_WRITE) begin
        // a ring reset this close to the launch may drop the word
        reset_pending = 1;
        reset_fall_at = ring_cycle + reset_trigger_offset;
        reset_trigger_tag = -1;
        if (reset_ring && reset_trigger_offset <= 2)
          flight.fate = FATE_EITHER;
      end
    end else if (ring_launch_allowed() && poll_address >= 0) begin
      flight.word = ring_word(NODE_ID, CMD_READ, 6'(POLL_TAG), 16'(poll_address), 32'h0);
      flight.launch = ring_cycle;
      flight.fate = FATE_HANDLED;
    end else if (ring_launch_allowed() && random_range(0, 99) < ring_chatter_percent) begin
      flight.word = chatter_word();
      flight.launch = ring_cycle;
      flight.fate = FATE_HANDLED;
    end else begin
      return;
    end
    next_ring_valid = 1;
    next_ring_data = flight.word;
    if (word_node(flight.word) == NODE_ID && word_command(flight.word) <= CMD_WRITE) begin
      tag_launch[word_tag(flight.word)] = ring_cycle;
      tag_launch_core[word_tag(flight.word)] = core_cycle;
    end
    ring_flight.push_back(flight);
  endtask

  // words that must pass the node unchanged
  function automatic bit [63:0] chatter_word();
    bit [63:0] word = {random32(), random32()};
    if (random32() & 1)
      word[63:56] = OTHER_NODE;
    else begin
      word[63:56] = NODE_ID;
      word[55:54] = random32() & 1 ? CMD_READ_RESPONSE : CMD_WRITE_RESPONSE;
    end
    return word;
  endfunction

  task automatic control_resets();
    if (reset_pending && ring_cycle >= reset_fall_at) begin
      reset_pending = 0;
      reset_active = 1;
      reset_rise_at = ring_cycle + reset_length;
      if (reset_core) begin
        core_rst_n <= 0;
        core_fall_cycle = core_cycle;
        core_rise_cycle = NEVER;
      end
      if (reset_ring) begin
        ring_rst_n <= 0;
        ring_fall_cycle = ring_cycle;
        ring_rise_cycle = NEVER;
        model_config_register = CONFIG_RESET;
        sticky_expected = 0;
      end
    end else if (reset_active && ring_cycle >= reset_rise_at) begin
      reset_active = 0;
      if (reset_core) begin
        core_rst_n <= 1;
        core_rise_cycle = core_cycle;
        first_take_pending = 1;
      end
      if (reset_ring) begin
        ring_rst_n <= 1;
        ring_rise_cycle = ring_cycle;
        model_config_register = CONFIG_RESET;
      end
    end
  endtask

  // waits with a bound
  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_committed(int count, string what);
    longint limit = core_cycle + 4000 + 400 * (count - committed);
    while (committed < count) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: %0d snapshots committed, waiting for %0d", what, committed, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_snap_ready(string what);
    longint limit = core_cycle + 3000;
    while (!snap_ready_seen || !core_rst_n) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: snap_ready never rose after reset", what));
        finish_run();
      end
    end
  endtask

  // source control
  task automatic queue_snapshots(int count, snapshot_kind_t kind);
    repeat (count)
      source_items.push_back(whole_snapshot(kind));
  endtask

  task automatic send_snapshots(int count, snapshot_kind_t kind);
    queue_snapshots(count, kind);
    source_limit += count;
  endtask

  task automatic send_item(snapshot_item item);
    source_items.push_back(item);
    source_limit++;
  endtask

  // ring transactions
  function automatic int new_tag();
    int tag = next_tag;
    next_tag = (next_tag + 1) % POLL_TAG;
    response_seen[tag] = 0;
    return tag;
  endfunction

  task automatic wait_response(int tag, string what);
    longint limit = ring_cycle + 200;
    while (!response_seen[tag]) begin
      @(posedge ring_clk);
      if (ring_cycle > limit) begin
        fail($sformatf("no ring response to %s", what));
        finish_run();
      end
    end
  endtask

  task automatic ring_read(int address, output bit [31:0] data);
    int tag = new_tag();
    ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tag), 16'(address), random32()));
    wait_response(tag, $sformatf("read of register %0d", address));
    data = response_data[tag];
  endtask

  task automatic ring_write(int address, bit [31:0] data);
    int tag = new_tag();
    ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(tag), 16'(address), data));
    wait_response(tag, $sformatf("write of register %0d", address));
  endtask

  // back to back reads, all launched on consecutive edges when the queue is empty
  task automatic ring_read_burst(int addresses[$], output bit [31:0] values[$]);
    int tags[$];
    values.delete();
    foreach (addresses[i]) begin
      int tag = new_tag();
      tags.push_back(tag);
      ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tag), 16'(addresses[i]), 32'h0));
    end
    foreach (tags[i]) begin
      wait_response(tags[i], $sformatf("burst read of register %0d", addresses[i]));
      values.push_back(response_data[tags[i]]);
    end
  endtask

  task automatic expect_register(int address, bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d expected %h seen %h", what, address, expected, value));
  endtask

  // configuration, written while no period can start before it arrives in the core
  task automatic set_config(int k, int band_lo, int band_hi);
    ring_write(REG_CONFIG, config_value(k, band_lo, band_hi));
    wait_ring(CONFIG_SETTLE);
    model_cfg = config_of(model_config_register);
  endtask

  // status registers as one image, read between two reads of PERIOD_COUNT
  task automatic read_image(output status_t image, output bit sticky);
    int addresses[$] = '{REG_PERIOD_COUNT, REG_STATUS, REG_OVERRUN_COUNT, REG_SIGNAL_SUM_LO,
                         REG_SIGNAL_SUM_HI, REG_NOISE_SUM_LO, REG_NOISE_SUM_HI, REG_RATIO,
                         REG_FRAME_CONFIG, REG_PERIOD_COUNT};
    bit [31:0] values[$];
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_read_burst(addresses, values);
      if (values[0] == values[9])
        break;
    end
    if (values[0] != values[9])
      fail("PERIOD_COUNT kept changing during status reads");
    image = '0;
    image.period_count = values[0];
    sticky = values[1][0];
    image.zero_noise = values[1][1];
    image.no_power = values[1][2];
    if (values[1][31:3] != 0)
      fail($sformatf("STATUS reserved bits set: %h", values[1]));
    image.overrun_count = values[2];
    image.sig_sum = {values[4][7:0], values[3]};
    image.noise_sum = {values[6][7:0], values[5]};
    image.ratio = values[7];
    image.frame_config = {values[8][4:0], values[8][15:8], values[8][23:16]};
    if (values[4][31:8] != 0 || values[6][31:8] != 0 || values[8][31:24] != 0 ||
        values[8][7:5] != 0)
      fail("reserved bits set in a sum or FRAME_CONFIG");
  endtask

  function automatic status_t visible(status_t image);
    status_t result = image;
    result.overrun = 0;
    return result;
  endfunction

  function automatic string image_text(status_t image);
    return $sformatf("count %0d overruns %0d sig %0d noise %0d ratio %h flags %b%b cfg k%0d %0d..%0d",
                     image.period_count, image.overrun_count, image.sig_sum, image.noise_sum,
                     image.ratio, image.no_power, image.zero_noise, image.frame_config.k,
                     $signed(image.frame_config.band_lo), $signed(image.frame_config.band_hi));
  endfunction

  // the newest pass of this epoch must be on the ring
  task automatic check_status_latest(string what);
    status_t image;
    status_t expected;
    bit sticky;
    read_image(image, sticky);
    expected = epoch_images.size() > 0 ? epoch_images[$] : '0;
    if (visible(image) !== visible(expected))
      fail($sformatf("%s: ring status %s, model %s", what, image_text(image),
                     image_text(expected)));
    if (sticky !== sticky_expected)
      fail($sformatf("%s: OVERRUN sticky %b, model %b", what, sticky, sticky_expected));
    expect_register(REG_CONFIG, model_config_register, what);
  endtask

  // after resets the ring may hold any recent whole image, never a torn one
  task automatic check_status_consistent(string what);
    status_t image;
    status_t candidates[$];
    bit sticky;
    bit found = 0;
    read_image(image, sticky);
    candidates.push_back('0);
    for (int i = old_images.size() - 2; i < old_images.size(); i++)
      if (i >= 0)
        candidates.push_back(old_images[i]);
    for (int i = epoch_images.size() - 2; i < epoch_images.size(); i++)
      if (i >= 0)
        candidates.push_back(epoch_images[i]);
    foreach (candidates[i])
      if (visible(image) === visible(candidates[i]))
        found = 1;
    $display("%s: ring holds period count %0d of %0d", what, image.period_count,
             epoch_images.size() > 0 ? epoch_images[$].period_count : 0);
    if (!found)
      fail($sformatf("%s: ring status %s matches no recent model status", what, image_text(image)));
    expect_register(REG_CONFIG, model_config_register, what);
  endtask

  // poll until the newest pass of this epoch is on the ring, then check it
  task automatic wait_status_latest(string what);
    status_t image;
    status_t expected;
    bit sticky;
    longint limit = core_cycle + 20000;
    expected = epoch_images.size() > 0 ? epoch_images[$] : '0;
    forever begin
      read_image(image, sticky);
      if (visible(image) === visible(expected))
        break;
      if (core_cycle > limit) begin
        fail($sformatf("%s: ring status stays %s, model %s", what, image_text(image),
                       image_text(expected)));
        finish_run();
      end
      wait_ring(4);
    end
    check_status_latest(what);
  endtask

  // resets, both timed from a ring edge
  task automatic schedule_reset(bit core, bit ring, int length, int delay);
    reset_core = core;
    reset_ring = ring;
    reset_length = length;
    reset_fall_at = ring_cycle + delay;
    reset_pending = 1;
  endtask

  task automatic wait_reset_done();
    while (reset_pending || reset_active)
      @(posedge ring_clk);
    wait_ring(6);
  endtask

  // start of every run: both resets from time zero
  task automatic start_run(real reset_ns);
    #(reset_ns);
    core_rst_n = 1;
    ring_rst_n = 1;
    core_rise_cycle = core_cycle;
    ring_rise_cycle = ring_cycle;
    first_take_pending = 1;
    wait_ring(6);
    expect_reset_state("first reset");
  endtask

  task automatic expect_reset_state(string what);
    expect_register(REG_ID, ID_VALUE, "identity after reset");
    expect_register(REG_CONFIG, CONFIG_RESET, "configuration after reset");
    wait_snap_ready(what);
  endtask

  // A second part of a run starts from a reset of both domains. The ring period changes while
  // both are held, so that no word or handshake is in flight across the change.
  task automatic restart_run(real new_ring_period);
    schedule_reset(1, 1, 12, 2);
    while (!reset_active)
      @(posedge ring_clk);
    ring_period = new_ring_period;
    wait_reset_done();
    $display("second part after a reset of both domains, ring period %0.4f ns", ring_period);
    expect_reset_state("second part");
  endtask

  task automatic finish_run();
    if (expected_frames.size() != 0)
      fail($sformatf("%0d frames never arrived", expected_frames.size()));
    if (source_current != null || source_items.size() != 0)
      fail("snapshots left unsent");
    summary_request = 1;
    @(posedge core_clk);
    #0.1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs
  task automatic wait_epoch_committed(int count, string what);
    longint limit = core_cycle + 4000 + 400 * (count - epoch_committed);
    while (epoch_committed < count) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: %0d snapshots committed since reset, waiting for %0d", what,
                       epoch_committed, count));
        finish_run();
      end
    end
  endtask

  // every released snapshot taken and every expected frame out
  task automatic drain(string what);
    longint limit = core_cycle + 4000 + 400 * source_items.size();
    while (source_current != null || (source_items.size() > 0 && source_started < source_limit)) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: source stuck with %0d snapshots left", what, source_items.size()));
        finish_run();
      end
    end
    limit = core_cycle + 8000;
    while (expected_frames.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle > limit) begin
        fail($sformatf("%s: %0d frames never arrived", what, expected_frames.size()));
        finish_run();
      end
    end
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    int window = 64;
    start_run(100.0);
    send_snapshots(96, SNAP_SIGNAL);
    drain("workload");
    wait_status_latest("workload");

    // sustained rate over whole bank cycles, counted from the 17th snapshot
    first = last_times[16];
    last = last_times[16 + window];
    if ((last - first) % window == 0)
      $display("FIGURE snapshot_cycles %0d", (last - first) / window);
    else
      $display("FIGURE snapshot_cycles %0.3f", real'(last - first) / window);
    if (last - first > 128 * window)
      fail($sformatf("%0d cycles for %0d snapshots, more than 128 a snapshot", last - first,
                     window));

    // whole-bank ping-pong: four snapshots 16 cycles apart, then the rest of 512 cycles
    for (int i = 17; i <= 16 + window; i++) begin
      longint gap = last_times[i] - last_times[i - 1];
      if (gap != 16 && gap != 464)
        fail($sformatf("snapshots %0d and %0d taken %0d cycles apart", i - 1, i, gap));
    end
  endtask

  task automatic run_backpressure();
    start_run(100.0);
    set_config(4, -50, 70);
    source_gap_percent = 30;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 55;
    ring_chatter_percent = 30;
    send_snapshots(48, SNAP_SIGNAL);
    drain("backpressure");
    ring_chatter_percent = 0;
    wait_status_latest("backpressure");
  endtask

  // res_ready held low: the first frame waits, every later pass is an overrun
  task automatic run_stall();
    longint start;
    start_run(100.0);
    sink_mode = SINK_STALLED;
    start = core_cycle;
    send_snapshots(32, SNAP_SIGNAL);
    wait_committed(32, "stall");
    if (core_cycle - start > 32 * 128 + 800)
      fail($sformatf("snapshot port slowed by the stalled result port: %0d cycles for 32",
                     core_cycle - start));
    wait_status_latest("stall after two periods");
    send_snapshots(32, SNAP_SIGNAL);
    wait_committed(64, "stall");
    wait_status_latest("stall after four periods");
    if (frames_started != 0)
      fail("a result beat was taken while res_ready was low");

    // the first frame drains, then the sticky bit is cleared
    sink_mode = SINK_READY;
    drain("stall release");
    ring_write(REG_STATUS, 32'h0000_0001);
    check_status_latest("stall after clearing OVERRUN");
    send_snapshots(16, SNAP_SIGNAL);
    drain("stall recovery");
    wait_status_latest("stall after recovery");
  endtask

  // each band is written with the source paused after a whole period, so the write reaches
  // the core before the next period starts
  task automatic run_bands();
    int bands[4][2] = '{'{-20, 20}, '{5, 5}, '{30, -30}, '{-128, 127}};
    start_run(100.0);
    foreach (bands[i]) begin
      set_config(4, bands[i][0], bands[i][1]);
      send_snapshots(16, SNAP_SIGNAL);
      wait_committed(16 * (i + 1), "bands");
    end
    drain("bands");
    wait_status_latest("bands");
    if (epoch_images[2].no_power !== 1'b1)
      fail("empty band did not give NO_POWER in the model");
  endtask

  // One period ends with a lone snapshot, and the next one's first snapshot is committed offset
  // cycles after it. Its start, counted from the lone snapshot's start, follows from the two
  // frames, because the second period then runs without a gap. With held_until set, an extra
  // period goes first and its frame keeps its last beat until held_until cycles after the lone
  // snapshot's commit, when the lone snapshot's pass must not have started. Its frame must then
  // come as in the trials before.
  task automatic flush_trial(int offset, int held_until, output int start, inout int lone_delay);
    longint lone_commit;
    int first;
    int target;
    int frames_before;

    if (held_until >= 0) begin
      hold_last_until = NEVER;
      last_beat_promised = 1;
      send_snapshots(16, SNAP_SIGNAL);
    end
    target = committed + source_items.size() + 15;
    send_snapshots(15, SNAP_SIGNAL);
    wait_committed(target, "flush trial");
    repeat (1200)
      @(posedge core_clk);

    send_snapshots(1, SNAP_SIGNAL);
    wait_committed(target + 1, "lone snapshot");
    lone_commit = last_times[$];
    last_beat_promised = 0;
    if (held_until >= 0)
      hold_last_until = lone_commit + held_until;

    source_release = lone_commit + offset - 15;
    send_snapshots(16, SNAP_SIGNAL);
    if (held_until >= 0) begin
      frames_before = frames_started;
      while (core_cycle <= lone_commit + lone_delay)
        @(posedge core_clk);
      if (frames_started != frames_before + 1 || frame_times[$] != lone_commit + lone_delay)
        fail($sformatf("lone snapshot's frame missing %0d cycles after its commit, with the frame before held until %0d",
                       lone_delay, held_until));
    end
    drain("flush trial");

    first = last_times.size() - 16;
    if (last_times[first] - lone_commit != offset)
      fail($sformatf("snapshot committed %0d cycles after the lone one, planned %0d",
                     last_times[first] - lone_commit, offset));
    if (held_until >= 0 && frame_ends[frame_ends.size() - 3] != hold_last_until)
      fail($sformatf("held frame ended %0d cycles after the lone snapshot, planned %0d",
                     frame_ends[frame_ends.size() - 3] - lone_commit, held_until));
    hold_last_until = 0;
    start = int'(frame_times[$] - frame_times[$ - 1]) - 15 * 128;
    lone_delay = int'(frame_times[$ - 1] - lone_commit);
    $display("flush trial: committed %0d cycles after the lone snapshot, started %0d after it",
             offset, start);
  endtask

  // A snapshot that waits for the flush after a period's lone last snapshot must start in the
  // cycle in which one committed later would start at once, so that no grid slot goes idle.
  // The start of an immediate snapshot is taken after the lone snapshot's frame, when the grid
  // is idle. Commits then move to one cycle after each waiting start until one starts at once.
  task automatic run_exact();
    int start;
    int lone_delay;
    int lead;
    int waiting;
    int offset;
    int held;
    int flush_end = -1;
    int step = 0;
    start_run(100.0);

    // steps: a commit just after the lone snapshot, one on an idle grid, the search, then
    // one cycle before and one after the flush end; one call site keeps the build small
    for (int trial = 0; trial < 12 && step < 5; trial++) begin
      held = -1;
      case (step)
        0: offset = 32;
        1: offset = lone_delay + 16;
        2: offset = waiting - lead + 1;
        3: offset = flush_end - lead - 1;
        default: begin
          offset = flush_end - lead + 1;
          held = flush_end;
        end
      endcase
      flush_trial(offset, held, start, lone_delay);

      case (step)
        0: begin
          waiting = start;
          step = 1;
        end
        1: begin
          lead = start - offset;
          $display("a snapshot on an idle grid starts %0d cycles after its commit gap", lead);
          if (waiting <= 32 + lead)
            fail("a snapshot committed just after the lone one did not wait for it");
          step = 2;
        end
        2: begin
          if (start == offset + lead) begin
            flush_end = waiting;
            $display("the flush ends with a start %0d cycles after the lone snapshot's", flush_end);
            step = 3;
          end else if (start < offset + lead) begin
            fail($sformatf("snapshot committed %0d cycles after the lone one started before an immediate start",
                           offset));
            step = 5;
          end else begin
            waiting = start;
          end
        end
        3: begin
          // one cycle earlier the snapshot still waits for that cycle
          if (start != flush_end)
            fail($sformatf("snapshot committed just before the flush end started %0d cycles after the lone one, expected %0d",
                           start, flush_end));
          step = 4;
        end
        default: begin
          // the grid is idle by then, so the frame held until that cycle still leaves the
          // lone snapshot's pass its frame
          if (start != flush_end + 1)
            fail($sformatf("snapshot committed just after the flush end started %0d cycles after the lone one, expected %0d",
                           start, flush_end + 1));
          step = 5;
        end
      endcase
    end
    if (flush_end < 0)
      fail("no commit found that starts without waiting for the flush");
    wait_status_latest("two periods across a flush");

    set_config(5, -100, 100);
    source_gap_percent = 20;
    send_snapshots(32, SNAP_SIGNAL);
    drain("exactly 32 snapshots");
    wait_status_latest("exactly 32 snapshots");
  endtask

  // core reset in mid-frame and mid-period, ring reads during it
  task automatic run_reset_core();
    int left;
    start_run(100.0);
    send_snapshots(40, SNAP_SIGNAL);
    while (!(frames_started == 1 && sink_beat >= 40))
      @(posedge core_clk);
    schedule_reset(1, 0, 12, 0);
    while (!reset_active)
      @(posedge ring_clk);
    check_status_consistent("during core reset");
    expect_register(REG_ID, ID_VALUE, "during core reset");
    wait_reset_done();
    wait_snap_ready("core reset");
    while (first_take_pending)
      @(posedge core_clk);
    if (first_take_cycle != snap_ready_rise_cycle)
      fail($sformatf("first beat after core reset taken %0d cycles after snap_ready rose",
                     first_take_cycle - snap_ready_rise_cycle));

    // whole periods after the reset
    left = source_items.size() + 1;
    send_snapshots(16 + (16 - left % 16) % 16, SNAP_SIGNAL);
    drain("after core reset");
    wait_status_latest("after core reset");
  endtask

  // ring reset with the source paused after 12 snapshots of a period, so that the default
  // configuration it sends reaches the core before the next period starts
  task automatic run_reset_ring();
    int tag;
    start_run(100.0);
    set_config(4, -40, 40);
    ring_chatter_percent = 20;
    send_snapshots(28, SNAP_SIGNAL);
    wait_committed(28, "before ring reset");
    repeat (3)
      ring_drop_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(new_tag()), REG_ID, 0));
    schedule_reset(0, 1, 10, 3);
    tag = new_tag();
    ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tag), REG_CONFIG, 0));
    wait_reset_done();
    wait_response(tag, "first read after ring reset");
    if (tag_launch[tag] != ring_rise_cycle + 4)
      fail($sformatf("first read after ring reset launched %0d edges after release",
                     tag_launch[tag] - ring_rise_cycle));
    if (response_data[tag] !== CONFIG_RESET)
      fail($sformatf("first read after ring reset gave %h", response_data[tag]));
    if (ring_drop_queue.size() != 0)
      fail("words meant for the reset window were not sent");
    wait_ring(CONFIG_SETTLE);
    model_cfg = config_of(model_config_register);
    check_status_consistent("after ring reset");
    send_snapshots(36, SNAP_SIGNAL);
    drain("after ring reset");
    ring_chatter_percent = 0;
    wait_status_latest("after ring reset");
  endtask

  // resets at the minimum length, alone and together, in each cycle of a configuration
  // transfer started by a write to CONFIG
  task automatic run_reset_min();
    int kinds[3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    start_run(64.0);
    set_config(4, -64, 63);
    send_snapshots(16, SNAP_SIGNAL);
    drain("after minimum reset");
    wait_status_latest("after minimum reset");
    foreach (kinds[kind]) begin
      for (int offset = 0; offset < 14; offset++) begin
        int tag = new_tag();
        string what = $sformatf("reset %s%s at write+%0d", kinds[kind][0] ? "core" : "",
                                kinds[kind][1] ? "ring" : "", offset);
        reset_core = kinds[kind][0];
        reset_ring = kinds[kind][1];
        reset_length = RESET_MIN_RING_CYCLES;
        reset_trigger_offset = offset;
        reset_trigger_tag = tag;
        ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(tag), REG_CONFIG,
                                       config_value(4, -offset - 1, offset + 10 * kind)));
        while (reset_trigger_tag >= 0 || reset_pending || reset_active)
          @(posedge ring_clk);
        wait_ring(CONFIG_SETTLE);
        if (reset_core)
          wait_snap_ready(what);
        model_cfg = config_of(model_config_register);
        check_status_consistent(what);
      end

      // the core must hold the configuration now on the ring
      send_snapshots(16, SNAP_SIGNAL);
      drain("after reset sweep");
        wait_status_latest($sformatf("after reset sweep %0d", kind));
    end
  endtask

  // resets at the minimum length in each cycle of the status transfer after a pass, found
  // from where the status landed in a calibration period
  task automatic run_reset_transfer();
    int kinds[3][2] = '{'{0, 1}, '{1, 0}, '{1, 1}};
    real landing_offset;
    real commit_time;
    start_run(100.0);
    source_limit = 1 << 30;
    queue_snapshots(48, SNAP_SIGNAL);

    // where the status lands after the last snapshot of a period
    poll_value = 0;
    poll_address = REG_PERIOD_COUNT;
    wait_epoch_committed(16, "calibration");
    commit_time = $realtime;
    while (poll_value == 0)
      @(posedge ring_clk);
    poll_address = -1;
    landing_offset = poll_time - commit_time;
    $display("status lands %0.1f ns after the period's last snapshot", landing_offset);
    wait_status_latest("calibration");

    foreach (kinds[kind]) begin
      for (int step = -6; step <= 7; step++) begin
        string what = $sformatf("reset %s%s at landing %0d", kinds[kind][0] ? "core" : "",
                                kinds[kind][1] ? "ring" : "", step);
        if (source_items.size() < 64)
          queue_snapshots(64, SNAP_SIGNAL);
        wait_epoch_committed((epoch_committed / 16 + 1) * 16, what);
        commit_time = $realtime;
        while ($realtime < commit_time + landing_offset + step * ring_period - 2 * ring_period)
          @(posedge ring_clk);
        schedule_reset(kinds[kind][0], kinds[kind][1], RESET_MIN_RING_CYCLES, 1);
        wait_reset_done();
        wait_ring(12);
        if (reset_core)
          wait_snap_ready(what);
        check_status_consistent(what);

        // the next pass must land whole
        wait_epoch_committed((epoch_committed / 16 + 1) * 16, what);
        wait_status_latest(what);
      end
    end
    source_limit = source_started;
    source_items.delete();
    drain("reset transfer");
  endtask

  // zero noise, no power, full scale and a ratio at its limit
  task automatic run_extremes();
    start_run(100.0);
    send_snapshots(16, SNAP_EQUAL);
    send_snapshots(16, SNAP_ZERO);
    send_snapshots(16, SNAP_FULL);
    for (int i = 0; i < 16; i++)
      send_item(whole_snapshot(i == 5 ? SNAP_NEAR_EQUAL : SNAP_EQUAL));
    drain("extremes");
    wait_status_latest("extremes");
    for (int i = 0; i < 4; i++)
      $display("extremes period %0d: %s", i + 1, image_text(epoch_images[i]));
    if (!epoch_images[0].zero_noise || !epoch_images[1].no_power ||
        epoch_images[3].ratio != 32'hFFFF_FFFF || epoch_images[3].noise_sum == 0)
      fail("extreme stimuli did not reach the cases they are for");
  endtask

  // One period starts with a lone snapshot, and two CONFIG writes on consecutive ring edges
  // are queued offset core cycles after its commit (before it, for a negative offset). The
  // period may take the band it had before, the first write or the second, all with k = 4, so
  // its frame is known. Which one it took is read from FRAME_CONFIG, and the model's status of
  // the period is then finished with that band and checked in full.
  localparam int TAKES_NEITHER = 0;
  localparam int TAKES_FIRST = 1;
  localparam int TAKES_SECOND = 2;

  task automatic config_trial(int offset, int bands[3][2], output int taken);
    longint first_commit;
    int first_tag;
    int second_tag;
    int target;
    bit [31:0] frame_config;
    status_t image;

    set_config(4, bands[0][0], bands[0][1]);
    target = committed + 1;
    first_commit = core_cycle + (offset < 0 ? -offset : 0) + 40;
    source_release = first_commit - 15;
    send_snapshots(1, SNAP_SIGNAL);
    while (core_cycle < first_commit + offset)
      @(posedge core_clk);
    first_tag = new_tag();
    second_tag = new_tag();
    ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(first_tag), REG_CONFIG,
                                   config_value(4, bands[1][0], bands[1][1])));
    ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(second_tag), REG_CONFIG,
                                   config_value(4, bands[2][0], bands[2][1])));
    wait_response(first_tag, "first of two writes");
    wait_response(second_tag, "second of two writes");
    wait_committed(target, "config trial");
    if (last_times[$] != first_commit)
      fail($sformatf("first snapshot of the period committed at %0d, planned %0d", last_times[$],
                     first_commit));
    wait_ring(CONFIG_SETTLE);
    model_cfg = config_of(model_config_register);
    send_snapshots(15, SNAP_SIGNAL);
    drain("config trial");

    // the period's status, with the band it reports
    forever begin
      expect_register(REG_CONFIG, model_config_register, "config trial");
      ring_read(REG_PERIOD_COUNT, frame_config);
      if (frame_config == model_period_count)
        break;
      wait_ring(4);
    end
    ring_read(REG_FRAME_CONFIG, frame_config);
    taken = -1;
    for (int i = 0; i < 3; i++)
      if (frame_config == config_value(4, bands[i][0], bands[i][1]))
        taken = i;
    if (taken < 0) begin
      fail($sformatf("period reports FRAME_CONFIG %h, none of the three", frame_config));
      taken = TAKES_NEITHER;
    end
    last_result.cfg = config_of(frame_config);
    last_result.finish();
    image = epoch_images[$];
    epoch_images[$] = status_of(last_result, image.period_count, image.overrun_count, image.overrun);
    check_status_latest("config trial");
    $display("config trial: writes queued %0d cycles after the first commit, period takes %s",
             offset, taken == TAKES_FIRST ? "the first" : taken == TAKES_SECOND ? "the second" : "neither");
  endtask

  // configuration written mid-period and mid-pass must leave the current period's settings.
  // The mid-period write is made with the source paused after snapshot 12 of 16, and once a
  // frame delay has passed since the period's first snapshot, so the period has started and the
  // next one cannot start before the write arrives.
  task automatic run_config();
    longint commit_cycle;
    longint frame_delay;
    int bands[3][2] = '{'{-30, 30}, '{-60, 20}, '{-20, 60}};
    int taken;
    int low;
    int high;
    int middle;
    int last_any;
    int last_second;
    int first_seen;
    int step;
    start_run(100.0);
    set_config(4, -30, 30);

    // time from a period's last snapshot to its frame
    send_snapshots(16, SNAP_SIGNAL);
    wait_committed(16, "config");
    commit_cycle = core_cycle;
    while (frames_started < 1)
      @(posedge core_clk);
    frame_delay = core_cycle - commit_cycle;

    // mid-period
    send_snapshots(12, SNAP_SIGNAL);
    wait_committed(28, "config");
    while (core_cycle < last_times[16] + frame_delay)
      @(posedge core_clk);
    ring_write(REG_CONFIG, config_value(5, -10, 50));
    wait_ring(CONFIG_SETTLE);
    model_cfg = config_of(model_config_register);
    send_snapshots(4 + 32, SNAP_SIGNAL);
    wait_committed(64, "config");

    // mid-pass of the k = 5 period, about 250 cycles before its frame
    commit_cycle = core_cycle;
    while (core_cycle < commit_cycle + frame_delay - 320)
      @(posedge core_clk);
    ring_write(REG_CONFIG, config_value(4, -128, 127));
    model_cfg = config_of(model_config_register);
    $display("mid-pass write done %0d cycles after the last snapshot, frame came %0d after",
             core_cycle - commit_cycle, frame_delay);
    wait_ring(CONFIG_SETTLE);
    send_snapshots(16, SNAP_SIGNAL);
    drain("config");
    wait_status_latest("config");

    // Where the period start falls among write offsets: writes queued a frame delay ahead both
    // arrive first, so the period takes the second, and writes queued a frame delay late arrive
    // after the start. Two searches find the last offset that the period takes one of the writes
    // and the last that it takes the second. Then two writes go with the period start between
    // their arrivals. The second is sent only when the first's handshake has completed, so the
    // period has the first and the next the second. One call site keeps the build small.
    low = -int'(frame_delay);
    high = int'(frame_delay);
    last_second = low;
    first_seen = high;
    step = 0;
    while (step < 5) begin
      case (step)
        0: middle = low;
        1: middle = high;
        default: middle = (low + high) / 2;
      endcase
      if (step == 4)
        middle = (last_second + last_any) / 2;
      config_trial(middle, bands, taken);

      case (step)
        0: begin
          if (taken != TAKES_SECOND)
            fail("writes queued a frame delay ahead did not both reach the period");
          step = 1;
        end
        1: begin
          if (taken != TAKES_NEITHER)
            fail("writes queued a frame delay late reached the period");
          step = 2;
        end
        2: begin
          if (taken == TAKES_NEITHER)
            high = middle;
          else
            low = middle;
          if (taken == TAKES_SECOND && middle > last_second)
            last_second = middle;
          if (taken != TAKES_SECOND && middle < first_seen)
            first_seen = middle;
        end
        3: begin
          if (taken == TAKES_SECOND)
            low = middle;
          else
            high = middle;
        end
        default: begin
          if (taken != TAKES_FIRST)
            fail("the period between two writes did not take the first");
          step = 5;
        end
      endcase

      if (step == 2 && high - low <= 8) begin
        last_any = low;
        low = last_second;
        high = first_seen < last_any ? first_seen : last_any;
        step = 3;
      end
      if (step == 3 && high - low <= 8) begin
        last_second = low;
        $display("the period takes the second write up to offset %0d and the first up to %0d",
                 last_second, last_any);
        if (last_any - last_second < 8)
          fail("no write offset found at which the period takes the first of two writes");
        step = 4;
      end
    end

    model_cfg = config_of(model_config_register);
    send_snapshots(16, SNAP_SIGNAL);
    drain("period after two writes");
    wait_status_latest("period after two writes");

    // register rules while idle
    ring_write(REG_CONFIG, 32'hFFFF_FF03);
    expect_register(REG_CONFIG, 32'h00FF_FF04, "k below range");
    ring_write(REG_CONFIG, 32'h0F00_0011);
    expect_register(REG_CONFIG, 32'h0000_0010, "k above range");
    ring_write(REG_CONFIG, 32'h0000_001F);
    expect_register(REG_CONFIG, 32'h0000_0010, "k of 31");
    ring_write(REG_CONFIG, 32'h0000_0000);
    expect_register(REG_CONFIG, 32'h0000_0004, "k of 0");
    ring_write(REG_CONFIG, 32'h0000_0010);
    expect_register(REG_CONFIG, 32'h0000_0010, "k of 16");
    ring_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "write to ID");
    ring_write(REG_PERIOD_COUNT, 32'h1234_5678);
    ring_write(REG_RATIO, 32'h1234_5678);
    ring_write(REG_FRAME_CONFIG, 32'h1234_5678);
    ring_write(11, 32'hFFFF_FFFF);
    expect_register(11, 0, "unmapped register 11");
    ring_write(16'hFFFF, 32'hFFFF_FFFF);
    expect_register(16'hFFFF, 0, "unmapped register FFFF");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status_latest("after writes to read-only registers");
  endtask

  // Three CONFIG writes go at ring edges n, n + 2 and n + 4, with reads of ID between them, queued
  // offset core cycles after the commit of a period's lone first snapshot. The first loads the held
  // configuration at n + 3, and the other two are stored at n + 4 and n + 6, while that four-phase
  // handshake is still in flight. Only the third may follow it, so the second must never reach the
  // core, and the period takes the band it had, the first write's or the third's.
  localparam int TAKES_OLD = 0;
  localparam int TAKES_SKIPPED = 2;
  localparam int TAKES_LAST = 3;

  task automatic transfer_trial(int offset, int bands[4][2], output int taken, output longint launch);
    longint first_commit;
    int tags[5];
    int target;
    bit [31:0] value;
    status_t image;

    set_config(4, bands[0][0], bands[0][1]);
    target = committed + 1;
    first_commit = core_cycle + (offset < 0 ? -offset : 0) + 40;
    source_release = first_commit - 15;
    send_snapshots(1, SNAP_SIGNAL);
    while (core_cycle < first_commit + offset)
      @(posedge core_clk);
    for (int i = 0; i < 5; i++) begin
      tags[i] = new_tag();
      if (i % 2 == 0)
        ring_queue.push_back(ring_word(NODE_ID, CMD_WRITE, 6'(tags[i]), REG_CONFIG,
                                       config_value(4, bands[i / 2 + 1][0], bands[i / 2 + 1][1])));
      else
        ring_queue.push_back(ring_word(NODE_ID, CMD_READ, 6'(tags[i]), REG_ID, 32'h0));
    end
    for (int i = 0; i < 5; i++)
      wait_response(tags[i], "three writes");
    if (tag_launch[tags[4]] != tag_launch[tags[0]] + 4)
      fail($sformatf("three writes launched %0d ring edges apart, planned 4",
                     tag_launch[tags[4]] - tag_launch[tags[0]]));
    launch = tag_launch_core[tags[0]] - first_commit;
    wait_committed(target, "transfer trial");
    if (last_times[$] != first_commit)
      fail($sformatf("first snapshot of the period committed at %0d, planned %0d", last_times[$],
                     first_commit));
    wait_ring(CONFIG_SETTLE);
    model_cfg = config_of(model_config_register);
    send_snapshots(15, SNAP_SIGNAL);
    drain("transfer trial");

    forever begin
      ring_read(REG_PERIOD_COUNT, value);
      if (value == model_period_count)
        break;
      wait_ring(4);
    end
    ring_read(REG_FRAME_CONFIG, value);
    taken = -1;
    for (int i = 0; i < 4; i++)
      if (value == config_value(4, bands[i][0], bands[i][1]))
        taken = i;
    if (taken == TAKES_SKIPPED)
      fail($sformatf("period took the second of three writes, stored while the first was in flight, with the first launched %0d cycles after the period's first commit",
                     launch));
    if (taken < 0) begin
      fail($sformatf("period reports FRAME_CONFIG %h, none of the four", value));
      taken = TAKES_OLD;
    end
    last_result.cfg = config_of(config_value(4, bands[taken][0], bands[taken][1]));
    last_result.finish();
    image = epoch_images[$];
    epoch_images[$] = status_of(last_result, image.period_count, image.overrun_count, image.overrun);
    check_status_latest("transfer trial");
    $display("transfer trial: queued %0d and launched %0d cycles after the first commit, period takes write %0d",
             offset, launch, taken);
  endtask

  // Configuration and status transfers with the ring clock stretched, so that each trial meets
  // another phase. A search finds the latest offset at which the first of three writes reaches the
  // period. The writes then step back one ring period a trial over the nine periods before it, and a
  // last trial sits 22 ring periods before it, where the third write's bound has run out. Then the
  // statuses of eight periods in a row are polled, and each must land once, in order and whole.
  task automatic run_transfers();
    longint commit_cycle;
    longint frame_delay;
    int bands[4][2] = '{'{-30, 30}, '{-60, 20}, '{-45, 45}, '{-20, 60}};
    real ring_cycles = ring_period / core_period;
    int low;
    int high;
    int offset;
    int taken;
    int step;
    int sweep;
    longint launch;
    longint launches[$];
    int outcomes[$];
    real earliest_start;
    int first_count;
    int frames_before = frames_started;
    status_t image;
    bit sticky;
    set_config(4, -30, 30);

    // time from a period's last snapshot to its frame
    send_snapshots(16, SNAP_SIGNAL);
    wait_epoch_committed(16, "transfers");
    commit_cycle = core_cycle;
    while (frames_started < frames_before + 1)
      @(posedge core_clk);
    frame_delay = core_cycle - commit_cycle;
    drain("transfers");
    wait_status_latest("transfers");

    // steps: far ahead, far late, the search, the sweep, the bound; one call site keeps the build small
    low = -int'(frame_delay);
    high = int'(frame_delay);
    sweep = 1;
    step = 0;
    while (step < 5) begin
      case (step)
        0: offset = low;
        1: offset = high;
        2: offset = (low + high) / 2;
        3: offset = low - int'(sweep * ring_cycles);
        default: offset = low - int'(22 * ring_cycles);
      endcase
      transfer_trial(offset, bands, taken, launch);
      launches.push_back(launch);
      outcomes.push_back(taken);

      case (step)
        0: begin
          if (taken != TAKES_LAST)
            fail("writes queued a frame delay ahead did not all reach the period");
          step = 1;
        end
        1: begin
          if (taken != TAKES_OLD)
            fail("writes queued a frame delay late reached the period");
          step = 2;
        end
        2: begin
          if (taken == TAKES_OLD)
            high = offset;
          else
            low = offset;
          if (high - low <= 4) begin
            $display("the first write reaches the period when queued up to %0d cycles after its first commit",
                     low);
            step = 3;
          end
        end
        3: begin
          sweep++;
          if (sweep > 9)
            step = 4;
        end
        default: step = 5;
      endcase
    end

    // A period starts no earlier than one ring edge after the launch of the latest write that it
    // took, since CONFIG cannot change before the node samples the word. A write whose response
    // left 16 ring periods before that must have been taken, and a later launch never takes an
    // older value.
    earliest_start = 0.0;
    foreach (outcomes[i])
      if (outcomes[i] != TAKES_OLD && launches[i] + (outcomes[i] == TAKES_LAST ? 5 : 1) * ring_cycles > earliest_start)
        earliest_start = launches[i] + (outcomes[i] == TAKES_LAST ? 5 : 1) * ring_cycles;
    foreach (outcomes[i]) begin
      if (launches[i] + 18 * ring_cycles <= earliest_start && outcomes[i] == TAKES_OLD)
        fail($sformatf("first write launched %0d cycles after the first commit missed the period, past its bound",
                       launches[i]));
      if (launches[i] + 22 * ring_cycles <= earliest_start && outcomes[i] != TAKES_LAST)
        fail($sformatf("third write launched %0d cycles after the first commit missed the period, past its bound",
                       launches[i] + int'(4 * ring_cycles)));
      foreach (outcomes[j])
        if (launches[i] + 2 < launches[j] && outcomes[i] < outcomes[j])
          fail($sformatf("writes launched at %0d took write %0d and at %0d a newer write %0d",
                         launches[i], outcomes[i], launches[j], outcomes[j]));
    end

    // every status of a run of periods lands once, in order and whole
    set_config(4, -100, 100);
    first_count = model_period_count;
    poll_value = first_count;
    poll_address = REG_PERIOD_COUNT;
    poll_watch = 1;
    send_snapshots(128, SNAP_SIGNAL);
    for (int period = 1; period <= 8; period++) begin
      longint limit = core_cycle + 20000;
      while (poll_value < first_count + period) begin
        @(posedge ring_clk);
        if (core_cycle > limit) begin
          fail($sformatf("status of period %0d never landed", first_count + period));
          finish_run();
        end
      end
      read_image(image, sticky);
      if (image.period_count == 0 || image.period_count > epoch_images.size())
        fail($sformatf("ring shows period %0d, the model has finished %0d", image.period_count,
                       epoch_images.size()));
      else if (visible(image) !== visible(epoch_images[image.period_count - 1]))
        fail($sformatf("ring status %s, model %s", image_text(image),
                       image_text(epoch_images[image.period_count - 1])));
    end
    poll_watch = 0;
    poll_address = -1;
    drain("transfers");
    wait_status_latest("transfers");
  endtask

  // snapshots with snap_last early, late or missing are dropped, and a missing snap_last also
  // drops the snapshot after it. A core reset in mid-snapshot must leave the next one whole.
  task automatic run_malformed();
    start_run(100.0);
    source_gap_percent = 10;
    send_snapshots(3, SNAP_SIGNAL);
    send_item(malformed_snapshot(10, 10));
    send_snapshots(3, SNAP_SIGNAL);
    send_item(malformed_snapshot(20, 20));
    send_snapshots(3, SNAP_SIGNAL);
    send_item(malformed_snapshot(16, 0));
    send_snapshots(1, SNAP_SIGNAL);
    send_snapshots(3, SNAP_SIGNAL);
    send_item(malformed_snapshot(1, 1));
    send_item(malformed_snapshot(17, 17));
    send_snapshots(4, SNAP_SIGNAL);
    drain("malformed");
    wait_status_latest("malformed");
    if (committed != 16)
      fail($sformatf("model committed %0d snapshots, expected 16", committed));

    // a reset after 7 beats of a snapshot
    source_gap_percent = 0;
    send_snapshots(1, SNAP_SIGNAL);
    while (!(source_current != null && source_beat == 7))
      @(posedge core_clk);
    source_hold = 1;
    schedule_reset(1, 0, RESET_MIN_RING_CYCLES, 0);
    wait_reset_done();
    source_hold = 0;
    wait_snap_ready("reset in mid-snapshot");
    send_snapshots(15, SNAP_SIGNAL);
    drain("after reset in mid-snapshot");
    wait_status_latest("after reset in mid-snapshot");
  endtask

  // A period's last two snapshots follow one another on an idle capture, and the source stops
  // after the first beats of the next snapshot. The period's frame and status must come within
  // their bounds from snapshot 16's handshake while snap_valid stays low. The next snapshot is
  // then finished and opens the next trial's period.
  task automatic pause_trial(int beats, output longint frame_delay, output real status_delay);
    snapshot_item paused;
    longint handshake;
    real handshake_time;
    real status_deadline;
    int frames_before;
    int target;
    string what = $sformatf("pause after %0d beats", beats);

    // the first 14 snapshots of the period, then capture and the FFT run dry
    target = committed + 14 - (current_period == null ? 0 : current_period.snapshots);
    send_snapshots(target - committed, SNAP_SIGNAL);
    wait_committed(target, what);
    repeat (1200)
      @(posedge core_clk);

    // snapshots 15 and 16 at full rate, then the paused one
    poll_value = model_period_count;
    poll_stale_time = 0.0;
    poll_address = REG_PERIOD_COUNT;
    frames_before = frames_started;
    paused = whole_snapshot(SNAP_SIGNAL);
    source_paused_item = paused;
    source_pause_beat = beats;
    source_pause_cycle = NEVER;
    send_snapshots(2, SNAP_SIGNAL);
    send_item(paused);
    wait_committed(target + 2, what);
    handshake = last_times[$];
    handshake_time = last_take_time;
    if (current_period != null)
      fail($sformatf("%s: snapshot 16 did not close the model's period", what));

    // first frame beat, judged once the bench has seen the edge of the bound
    while (frames_started == frames_before && core_cycle <= handshake + FRAME_LATENCY)
      @(posedge core_clk);
    #(core_period / 4.0);
    frame_delay = frames_started == frames_before ? -1 : frame_times[frames_before] - handshake;
    if (frame_delay < 0 || frame_delay > FRAME_LATENCY)
      fail($sformatf("%s: no frame beat %0d cycles after snapshot 16's snap_last, %0d beats of the next snapshot taken",
                     what, FRAME_LATENCY, port_count));

    // status, polled on every ring edge. A read takes effect two edges after its launch, so a
    // count that changes between two polls was written at the edge after the later launch.
    status_deadline = handshake_time + FRAME_LATENCY * core_period + STATUS_SETTLE * ring_period;
    while (poll_value == model_period_count - 1 && $realtime < status_deadline + (RING_LATENCY + 1) * ring_period)
      @(posedge ring_clk);
    poll_address = -1;
    if (poll_value != model_period_count) begin
      status_delay = -1.0;
      fail($sformatf("%s: PERIOD_COUNT still %0d, %0d core cycles and %0d ring periods after snapshot 16's snap_last",
                     what, poll_value, FRAME_LATENCY, STATUS_SETTLE));
    end else begin
      status_delay = poll_time + ring_period - handshake_time;
      if (poll_stale_time + 2 * ring_period > status_deadline)
        fail($sformatf("%s: PERIOD_COUNT changed %0.1f ns after snapshot 16's snap_last, the bound is %0.1f ns",
                       what, status_delay, status_deadline - handshake_time));
    end
    if (port_count != beats || source_pause_cycle == NEVER)
      fail($sformatf("%s: the source has not held at the pause, %0d beats taken", what, port_count));
    wait_ring(RING_LATENCY + 1);
    if (status_delay >= 0.0)
      check_status_latest(what);

    $display("%s: snapshot 16 %0d cycles after 15, paused %0d cycles after it; frame %s, status %s",
             what, handshake - last_times[last_times.size() - 2],
             source_pause_cycle == NEVER ? -1 : source_pause_cycle - handshake,
             frame_delay < 0 ? "missing" : $sformatf("%0d cycles", frame_delay),
             status_delay < 0.0 ? "missing" : $sformatf("%0.1f ns (%0.0f cycles)", status_delay,
                                                        status_delay / core_period));

    // the rest of the paused snapshot
    source_paused_item = null;
    wait_committed(target + 3, what);
  endtask

  task automatic run_pause();
    longint frame_delays[15];
    real status_delays[15];
    longint frame_worst = 0;
    real status_worst = 0.0;
    for (int beats = 1; beats <= 15; beats++)
      pause_trial(beats, frame_delays[beats - 1], status_delays[beats - 1]);

    // the period that the last paused snapshot opened
    send_snapshots(15, SNAP_SIGNAL);
    drain("pause");
    wait_status_latest("pause");
    foreach (frame_delays[i]) begin
      if (frame_delays[i] > frame_worst)
        frame_worst = frame_delays[i];
      if (status_delays[i] > status_worst)
        status_worst = status_delays[i];
    end
    $display("pause: longest frame delay %0d cycles, longest status delay %0.1f ns after snapshot 16's snap_last",
             frame_worst, status_worst);
  endtask

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test_name));
    finish_run();
  end

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period / 2.0);
        end
      end
    join_none
  endtask

  initial begin
    // settings before time advances
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(seed);
    repeat (4)
      void'(random32());
    ring_phase = 0.5 + real'(random_range(0, 700)) / 100.0;
    ring_period = test_name == "transfers" ? RING_PERIOD + RING_STRETCH : RING_PERIOD;
    case (test_name)
      "reset_transfer": watchdog_ns = 300000.0;
      "exact": watchdog_ns = 100000.0;
      "malformed": watchdog_ns = 160000.0;
      "pause": watchdog_ns = 100000.0;
      "config": watchdog_ns = 350000.0;
      "transfers": watchdog_ns = 200000.0;
      default: watchdog_ns = 60000.0;
    endcase

    errors = 0;
    summary_request = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_fall_cycle = 0;
    ring_fall_cycle = 0;
    core_rise_cycle = NEVER;
    ring_rise_cycle = NEVER;
    core_flushed = 0;
    snap_ready_seen = 0;
    first_take_pending = 0;
    reset_pending = 0;
    reset_active = 0;
    reset_trigger_tag = -1;
    reset_core = 0;
    reset_ring = 0;
    source_current = null;
    source_beat = 0;
    source_started = 0;
    source_limit = 0;
    source_gap_percent = 0;
    source_hold = 0;
    source_release = 0;
    source_paused_item = null;
    source_pause_beat = -1;
    source_pause_cycle = NEVER;
    epoch_committed = 0;
    poll_address = -1;
    poll_value = 0;
    poll_time = 0.0;
    poll_stale_time = 0.0;
    poll_watch = 0;
    port_count = 0;
    committed = 0;
    sink_mode = SINK_READY;
    sink_ready_percent = 100;
    sink_beat = 0;
    frames_received = 0;
    frames_started = 0;
    hold_last_until = 0;
    last_beat_promised = 0;
    longest_frame_delay = 0;
    previous_valid = 0;
    previous_ready = 0;
    model_cfg = config_of(CONFIG_RESET);
    model_config_register = CONFIG_RESET;
    current_period = null;
    model_period_count = 0;
    model_overrun_count = 0;
    periods_finished = 0;
    sticky_expected = 0;
    next_tag = 0;
    ring_chatter_percent = 0;
    ring_words_checked = 0;
    foreach (response_seen[i])
      response_seen[i] = 0;

    // inputs
    core_rst_n = 0;
    ring_rst_n = 0;
    snap_data = '0;
    snap_clip = '0;
    snap_last = 0;
    snap_valid = 0;
    res_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    next_snap_data = '0;
    next_snap_last = 0;
    next_snap_valid = 0;
    next_res_ready = 0;
    next_ring_valid = 0;
    next_ring_data = '0;
    ring_node_id = NODE_ID;
    scan_en = 0;
    scan_in = '0;
    core_clk = 0;
    ring_clk = 0;
    run_clocks();

    $display("run %s seed %0d core period %0.3f ns ring period %0.4f ns ring phase %0.2f ns",
             test_name, seed, core_period, ring_period, ring_phase);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stall": run_stall();
      "bands": run_bands();
      "exact": run_exact();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      "reset_transfer": run_reset_transfer();
      "extremes": run_extremes();
      "config": begin
        run_config();
        restart_run(RING_PERIOD + RING_STRETCH);
        run_transfers();
      end
      "malformed": begin
        run_malformed();
        restart_run(RING_PERIOD);
        run_pause();
      end
      "pause": begin
        start_run(100.0);
        run_pause();
      end
      "transfers": begin
        start_run(100.0);
        run_transfers();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
