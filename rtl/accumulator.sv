module accumulator (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    prod_mark,
  input  logic [6:0]              prod_phase,
  input  logic [1:0][23:0]        prod_sxx,
  input  logic [1:0][23:0]        prod_syy,
  input  logic signed [1:0][24:0] prod_sxy_re,
  input  logic signed [1:0][24:0] prod_sxy_im,
  input  logic [4:0]              cfg_k,
  input  logic [7:0]              cfg_lo,
  input  logic [7:0]              cfg_hi,
  output logic                    frame_start,
  output logic [4:0]              frame_k,
  output logic [7:0]              frame_lo,
  output logic [7:0]              frame_hi,
  input  logic                    eig_rd,
  input  logic [7:0]              eig_bin,
  output logic                    eig_data_valid,
  output logic [191:0]            eig_data
);

  logic [15:0] snapshot_count;
  logic        snapshot_first;
  logic        snapshot_last;
  logic        active_set;
  logic        finished_set;
  logic [4:0]  period_k;
  logic [7:0]  period_lo;
  logic [7:0]  period_hi;
  logic [4:0]  closing_k;
  logic [7:0]  closing_lo;
  logic [7:0]  closing_hi;

  logic        snapshot_begin;
  logic        begin_first;
  logic        begin_last;
  logic [4:0]  limit_k;
  logic [15:0] count_limit;
  logic        bin_first;
  logic        bin_last;
  logic        bin_set;
  logic        accumulate_read;
  logic        period_end;

  logic        data_clk;
  logic        read_mark;
  logic        read_first;
  logic        read_last;
  logic        read_set;
  logic [6:0]  read_phase;
  logic        add_mark;
  logic        add_first;
  logic        add_last;
  logic        add_set;
  logic [6:0]  add_phase;
  logic        write_mark;
  logic        write_last;
  logic        write_set;
  logic [6:0]  write_phase;

  logic [6:0]  eig_address;
  logic        eig_valid;
  logic        eig_lane;
  logic        eig_set;
  logic        eig_data_lane;
  logic        eig_data_set;

  logic [1:0][1:0]         bank_ren;
  logic [1:0][1:0]         bank_ren_q;
  logic [1:0][6:0]         bank_raddr;
  logic [1:0][1:0]         bank_wen;
  logic [1:0][1:0][191:0]  bank_rdata;
  logic [1:0][1:0][191:0]  read_word;
  logic [1:0][191:0]       sum_word;

  // period control at the first bin pair of a snapshot
  assign snapshot_begin = prod_mark & (prod_phase == 7'd0);
  assign begin_first = (snapshot_count == 16'd0);
  assign limit_k = begin_first ? cfg_k : period_k;

  for (genvar i = 0; i < 16; i++) begin : g_limit
    assign count_limit[i] = (limit_k > 5'(i));
  end

  assign begin_last = (snapshot_count == count_limit);
  assign bin_first = snapshot_begin ? begin_first : snapshot_first;
  assign bin_last = snapshot_begin ? begin_last : snapshot_last;
  assign bin_set = (snapshot_begin & begin_first) ? ~active_set : active_set;
  assign accumulate_read = prod_mark & ~bin_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_count <= 16'd0;
      snapshot_first <= 1'b0;
      snapshot_last <= 1'b0;
      active_set <= 1'b0;
      period_k <= 5'd0;
      period_lo <= 8'd0;
      period_hi <= 8'd0;
      closing_k <= 5'd0;
      closing_lo <= 8'd0;
      closing_hi <= 8'd0;
    end else if (snapshot_begin) begin
      snapshot_first <= begin_first;
      snapshot_last <= begin_last;
      if (begin_last) begin
        snapshot_count <= 16'd0;
      end else begin
        snapshot_count <= snapshot_count + 16'd1;
      end

      if (begin_first) begin
        active_set <= ~active_set;
        period_k <= cfg_k;
        period_lo <= cfg_lo;
        period_hi <= cfg_hi;
      end

      // the next period may load its own settings before this one's last write
      if (begin_last && begin_first) begin
        closing_k <= cfg_k;
        closing_lo <= cfg_lo;
        closing_hi <= cfg_hi;
      end else if (begin_last) begin
        closing_k <= period_k;
        closing_lo <= period_lo;
        closing_hi <= period_hi;
      end
    end
  end

  // bin pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      read_mark <= 1'b0;
      add_mark <= 1'b0;
      write_mark <= 1'b0;
    end else begin
      read_mark <= prod_mark;
      add_mark <= read_mark;
      write_mark <= add_mark;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= bin_first;
    read_last <= bin_last;
    read_set <= bin_set;
    read_phase <= prod_phase;
    add_first <= read_first;
    add_last <= read_last;
    add_set <= read_set;
    add_phase <= read_phase;
    write_last <= add_last;
    write_set <= add_set;
    write_phase <= add_phase;
  end

  // set swap and hand-over
  assign period_end = write_mark & write_last & (write_phase == 7'd127);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_start <= 1'b0;
      finished_set <= 1'b0;
      frame_k <= 5'd0;
      frame_lo <= 8'd0;
      frame_hi <= 8'd0;
    end else begin
      frame_start <= period_end;
      if (period_end) begin
        finished_set <= write_set;
        frame_k <= closing_k;
        frame_lo <= closing_lo;
        frame_hi <= closing_hi;
      end
    end
  end

  // eigen read address
  for (genvar i = 0; i < 7; i++) begin : g_bitrev
    assign eig_address[i] = eig_bin[6 - i];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eig_valid <= 1'b0;
      eig_data_valid <= 1'b0;
    end else begin
      eig_valid <= eig_rd;
      eig_data_valid <= eig_valid;
    end
  end

  always_ff @(posedge clk) begin
    eig_lane <= eig_bin[7];
    eig_set <= finished_set;
    eig_data_lane <= eig_lane;
    eig_data_set <= eig_set;
  end

  assign eig_data = read_word[eig_data_set][eig_data_lane];

  // data pipeline clock
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (prod_mark | read_mark | add_mark | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The finished set serves the eigen unit and the other set the current
  // period. A bin is read again 128 cycles after its write, so the
  // read-modify-write needs no bypass.
  for (genvar set = 0; set < 2; set++) begin : g_set
    assign bank_raddr[set] = (finished_set == set[0]) ? eig_address : prod_phase;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic read_clk;

      assign bank_ren[set][lane] = (finished_set == set[0]) ? (eig_rd & (eig_bin[7] == lane[0])) : accumulate_read;
      assign bank_wen[set][lane] = write_mark & (write_set == set[0]);

      always_ff @(posedge clk) begin
        if (reset) begin
          bank_ren_q[set][lane] <= 1'b0;
        end else begin
          bank_ren_q[set][lane] <= bank_ren[set][lane];
        end
      end

      for (genvar part = 0; part < 3; part++) begin : g_part
        acc_bank u_bank (
          .clk         (clk),
          .test_enable (scan_en),
          .wen         (bank_wen[set][lane]),
          .waddr       (write_phase),
          .wdata       (sum_word[lane][64 * part +: 64]),
          .ren         (bank_ren[set][lane]),
          .raddr       (bank_raddr[set]),
          .rdata       (bank_rdata[set][lane][64 * part +: 64])
        );
      end

      // read data beside the macros
      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (bank_ren_q[set][lane] | reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      logic [191:0] read_data;

      always_ff @(posedge read_clk) begin
        read_data <= bank_rdata[set][lane];
      end

      assign read_word[set][lane] = read_data;
    end
  end

  // products, delay and add per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [23:0]        read_sxx;
    logic [23:0]        read_syy;
    logic signed [24:0] read_sxy_re;
    logic signed [24:0] read_sxy_im;
    logic [23:0]        add_sxx;
    logic [23:0]        add_syy;
    logic signed [24:0] add_sxy_re;
    logic signed [24:0] add_sxy_im;
    logic [191:0]       previous;
    logic [47:0]        sum_sxx;
    logic [47:0]        sum_syy;
    logic [47:0]        sum_sxy_re;
    logic [47:0]        sum_sxy_im;

    always_ff @(posedge data_clk) begin
      read_sxx <= prod_sxx[lane];
      read_syy <= prod_syy[lane];
      read_sxy_re <= prod_sxy_re[lane];
      read_sxy_im <= prod_sxy_im[lane];
      add_sxx <= read_sxx;
      add_syy <= read_syy;
      add_sxy_re <= read_sxy_re;
      add_sxy_im <= read_sxy_im;
    end

    // first snapshot of a period writes its products alone
    assign previous = add_first ? 192'd0 : read_word[add_set][lane];

    assign sum_sxx = previous[47:0] + {24'd0, add_sxx};
    assign sum_syy = previous[95:48] + {24'd0, add_syy};
    assign sum_sxy_re = previous[143:96] + {{23{add_sxy_re[24]}}, add_sxy_re};
    assign sum_sxy_im = previous[191:144] + {{23{add_sxy_im[24]}}, add_sxy_im};

    always_ff @(posedge data_clk) begin
      sum_word[lane] <= {sum_sxy_im, sum_sxy_re, sum_syy, sum_sxx};
    end
  end

endmodule
