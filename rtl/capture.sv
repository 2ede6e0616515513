module capture (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_early,
  input  logic            scan_en,
  input  logic [511:0]    snap_data,
  input  logic [1:0]      snap_clip,
  input  logic            snap_last,
  input  logic            snap_valid,
  output logic            snap_ready,
  input  logic            cfg_received,
  input  logic            fft_busy,
  output logic            grid_active,
  output logic [6:0]      grid_phase,
  output logic            pair_mark,
  output logic [1:0][7:0] pair_x_i,
  output logic [1:0][7:0] pair_x_q,
  output logic [1:0][7:0] pair_y_i,
  output logic [1:0][7:0] pair_y_q
);

  logic         input_clk;
  logic         input_valid;
  logic         input_ready;
  logic         beat_last;
  logic [511:0] beat_data;
  logic         beat_valid;

  logic         write_bank;
  logic [2:0]   write_count;
  logic [3:0]   beat_count;
  logic         discarding;
  logic [1:0][3:0] slot_mark;

  logic         beat_write;
  logic         beat_commit;
  logic         beat_to_zero;
  logic [3:0]   beat_count_next;
  logic         discarding_next;
  logic [2:0]   write_count_next;
  logic         port_commit;
  logic         ready_next;
  logic [5:0]   write_address;

  logic         read_active;
  logic [6:0]   read_pair;
  logic [1:0]   read_slot;
  logic         read_mark;
  logic [2:0]   read_next;
  logic [2:0]   read_count;
  logic         read_done;
  logic         read_bank;
  logic [2:0]   write_read;
  logic         write_clean;
  logic         read_in_place;
  logic         port_hold;
  logic         port_hold_next;
  logic         read_start;
  logic         read_word;
  logic [5:0]   read_address;
  logic         swap;

  logic         fetch_valid;
  logic         fetch_bank;
  logic         fetch_word;
  logic         fetch_mark;
  logic [2:0]   fetch_lane;
  logic         word_clk;
  logic [255:0] word_x;
  logic [255:0] word_y;
  logic         select_valid;
  logic         select_mark;
  logic [2:0]   select_lane;
  logic         pair_clk;
  logic         presenting;
  logic [6:0]   phase;

  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][5:0]   bank_address;
  logic [1:0][255:0] bank_rdata_x;
  logic [1:0][255:0] bank_rdata_y;

  // input registers
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (snap_ready | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= snap_data;
    beat_last <= snap_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= snap_valid;
      input_ready <= snap_ready;
    end
  end

  assign beat_valid = input_valid & input_ready;

  // beat count and commit
  assign beat_write = beat_valid & ~discarding;
  assign beat_commit = beat_write & beat_last & (beat_count == 4'd15);
  assign beat_to_zero = beat_last | discarding | (beat_count == 4'd15);

  always_comb begin
    beat_count_next = beat_count;
    if (beat_valid && beat_to_zero) begin
      beat_count_next = 4'd0;
    end else if (beat_valid) begin
      beat_count_next = beat_count + 4'd1;
    end
  end

  always_comb begin
    discarding_next = discarding;
    if (beat_valid && beat_last) begin
      discarding_next = 1'b0;
    end else if (beat_write && beat_count == 4'd15) begin
      discarding_next = 1'b1;
    end
  end

  always_comb begin
    write_count_next = write_count;
    if (swap) begin
      write_count_next = 3'd0;
    end else if (beat_commit) begin
      write_count_next = write_count + 3'd1;
    end
  end

  assign write_address = {write_count[1:0], beat_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 4'd0;
      discarding <= 1'b0;
      write_count <= 3'd0;
      write_bank <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discarding <= discarding_next;
      write_count <= write_count_next;
      if (swap) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // slot marks, cleared only by reset
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_mark <= '0;
    end else if (beat_commit) begin
      slot_mark[write_bank][write_count[1:0]] <= 1'b1;
    end
  end

  // snap_valid and snap_last reach the ready flop through two gates, so the
  // port closes in the cycle after a fourth commit and not a cycle early.
  // The flop must be placed beside those pins.
  assign port_commit = snap_valid & snap_last & snap_ready & ~discarding_next & (beat_count_next == 4'd15);
  assign ready_next = cfg_received & ~port_hold & (write_count_next != 3'd4) & ~((write_count_next == 3'd3) & port_commit);

  // the port closes at the first edge at which capture is in reset
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      snap_ready <= 1'b0;
    end else begin
      snap_ready <= ready_next;
    end
  end

  // bank swap
  assign read_done = ~read_active | ((read_pair[6:3] == 4'd15) & (read_pair[2:0] != 3'd0));
  assign write_clean = (beat_count == 4'd0) & ~beat_valid;
  assign swap = (read_next == read_count) & read_done & (write_count != 3'd0) & write_clean;

  // a committed snapshot that waits behind a partly written one is read in place from the
  // write bank. The port is closed in the cycle before each of its word reads, and the read
  // starts only while the port is closed, so that no beat is written in the same cycle.
  assign read_in_place = (read_next == read_count) & (write_read != write_count) & ~write_clean;
  assign port_hold_next = (read_active & (read_bank == write_bank) & (read_pair[2:0] == 3'd5) & (read_pair[6:3] != 4'd15))
                        | (read_in_place & (~read_active | (read_pair == 7'd125)));

  always_ff @(posedge clk) begin
    if (reset) begin
      port_hold <= 1'b0;
    end else begin
      port_hold <= port_hold_next;
    end
  end

  // read sequence, running three cycles ahead of the pair outputs
  assign read_start = ((read_next != read_count) | (read_in_place & ~snap_ready))
                    & (~read_active | (read_pair == 7'd127)) & (~grid_active | (phase == 7'd124));
  assign read_word = read_active & (read_pair[2:0] == 3'd0);
  assign read_address = {read_slot, read_pair[6:3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_pair <= 7'd0;
      read_slot <= 2'd0;
      read_mark <= 1'b0;
      read_next <= 3'd0;
      read_count <= 3'd0;
      read_bank <= 1'b1;
      write_read <= 3'd0;
    end else begin
      if (swap) begin
        read_next <= write_read;
        read_count <= write_count;
        write_read <= 3'd0;
      end else if (read_start && read_next != read_count) begin
        read_next <= read_next + 3'd1;
      end else if (read_start) begin
        write_read <= write_read + 3'd1;
      end

      if (read_start && read_next != read_count) begin
        read_active <= 1'b1;
        read_pair <= 7'd0;
        read_bank <= ~write_bank;
        read_slot <= read_next[1:0];
        read_mark <= slot_mark[~write_bank][read_next[1:0]];
      end else if (read_start) begin
        read_active <= 1'b1;
        read_pair <= 7'd0;
        read_bank <= write_bank;
        read_slot <= write_read[1:0];
        read_mark <= slot_mark[write_bank][write_read[1:0]];
      end else if (read_active) begin
        read_pair <= read_pair + 7'd1;
        if (read_pair == 7'd127) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  // macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic is_write;

    assign is_write = (write_bank == bank[0]) & beat_write;
    assign bank_ce[bank] = is_write | (read_word & (read_bank == bank[0]));
    assign bank_we[bank] = is_write;
    assign bank_address[bank] = is_write ? write_address : read_address;

    capture_bank u_bank_x (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_address[bank]),
      .wdata       (beat_data[255:0]),
      .rdata       (bank_rdata_x[bank])
    );

    capture_bank u_bank_y (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_address[bank]),
      .wdata       (beat_data[511:256]),
      .rdata       (bank_rdata_y[bank])
    );
  end

  // read pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_word <= 1'b0;
      select_valid <= 1'b0;
      presenting <= 1'b0;
      pair_mark <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_word <= read_word;
      select_valid <= fetch_valid;
      presenting <= select_valid;
      pair_mark <= select_valid & select_mark;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_bank;
    fetch_mark <= read_mark;
    fetch_lane <= read_pair[2:0];
    select_mark <= fetch_mark;
    select_lane <= fetch_lane;
  end

  // read data registers
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_word | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_x <= bank_rdata_x[fetch_bank];
    word_y <= bank_rdata_y[fetch_bank];
  end

  // pair outputs
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (select_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge pair_clk) begin
      pair_x_i[lane] <= word_x[32 * select_lane + 16 * lane +: 8];
      pair_x_q[lane] <= word_x[32 * select_lane + 16 * lane + 8 +: 8];
      pair_y_i[lane] <= word_y[32 * select_lane + 16 * lane +: 8];
      pair_y_q[lane] <= word_y[32 * select_lane + 16 * lane + 8 +: 8];
    end
  end

  // grid
  assign grid_active = presenting | fft_busy;
  assign grid_phase = grid_active ? phase : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 7'd0;
    end else if (grid_active) begin
      phase <= phase + 7'd1;
    end else begin
      phase <= 7'd0;
    end
  end

endmodule
