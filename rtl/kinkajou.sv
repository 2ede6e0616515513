module kinkajou #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [511:0] snap_data,
  input  logic [1:0]   snap_clip,
  input  logic         snap_last,
  input  logic         snap_valid,
  output logic         snap_ready,
  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [7:0]   ring_node_id,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // only the two-lane data path exists
  if (LANES != 2) begin : g_lanes_unsupported
    kinkajou_lanes_must_be_2 u_unsupported ();
  end

  logic core_reset;
  logic core_reset_early;
  logic ring_reset;
  logic core_reset_in_ring;
  logic ring_reset_in_core;

  logic            cfg_received;
  logic [4:0]      cfg_k;
  logic [7:0]      cfg_lo;
  logic [7:0]      cfg_hi;

  logic            fft_busy;
  logic            grid_active;
  logic [6:0]      grid_phase;
  logic            pair_mark;
  logic [1:0][7:0] pair_x_i;
  logic [1:0][7:0] pair_x_q;
  logic [1:0][7:0] pair_y_i;
  logic [1:0][7:0] pair_y_q;

  logic             bin_mark;
  logic [6:0]       bin_phase;
  logic [1:0][11:0] bin_x_re;
  logic [1:0][11:0] bin_x_im;
  logic [1:0][11:0] bin_y_re;
  logic [1:0][11:0] bin_y_im;

  logic                    prod_mark;
  logic [6:0]              prod_phase;
  logic [1:0][23:0]        prod_sxx;
  logic [1:0][23:0]        prod_syy;
  logic signed [1:0][24:0] prod_sxy_re;
  logic signed [1:0][24:0] prod_sxy_im;

  logic         frame_start;
  logic [4:0]   frame_k;
  logic [7:0]   frame_lo;
  logic [7:0]   frame_hi;
  logic         eig_rd;
  logic [7:0]   eig_bin;
  logic         eig_data_valid;
  logic [191:0] eig_data;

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

  // resets
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .reset       (core_reset),
    .reset_early (core_reset_early)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .reset       (ring_reset),
    .reset_early ()
  );

  reset_sync u_core_reset_in_ring (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .reset       (core_reset_in_ring),
    .reset_early ()
  );

  reset_sync u_ring_reset_in_core (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .reset       (ring_reset_in_core),
    .reset_early ()
  );

  // data path
  capture u_capture (
    .clk          (core_clk),
    .reset        (core_reset),
    .reset_early  (core_reset_early),
    .scan_en      (scan_en),
    .snap_data    (snap_data),
    .snap_clip    (snap_clip),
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

  window_fft u_window_fft (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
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

  spectral u_spectral (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .bin_mark    (bin_mark),
    .bin_phase   (bin_phase),
    .bin_x_re    (bin_x_re),
    .bin_x_im    (bin_x_im),
    .bin_y_re    (bin_y_re),
    .bin_y_im    (bin_y_im),
    .prod_mark   (prod_mark),
    .prod_phase  (prod_phase),
    .prod_sxx    (prod_sxx),
    .prod_syy    (prod_syy),
    .prod_sxy_re (prod_sxy_re),
    .prod_sxy_im (prod_sxy_im)
  );

  accumulator u_accumulator (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .prod_mark      (prod_mark),
    .prod_phase     (prod_phase),
    .prod_sxx       (prod_sxx),
    .prod_syy       (prod_syy),
    .prod_sxy_re    (prod_sxy_re),
    .prod_sxy_im    (prod_sxy_im),
    .cfg_k          (cfg_k),
    .cfg_lo         (cfg_lo),
    .cfg_hi         (cfg_hi),
    .frame_start    (frame_start),
    .frame_k        (frame_k),
    .frame_lo       (frame_lo),
    .frame_hi       (frame_hi),
    .eig_rd         (eig_rd),
    .eig_bin        (eig_bin),
    .eig_data_valid (eig_data_valid),
    .eig_data       (eig_data)
  );

  eigen_osnr u_eigen_osnr (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_k              (frame_k),
    .frame_lo             (frame_lo),
    .frame_hi             (frame_hi),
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

  // register ring
  ring_stop u_ring_stop (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_reset           (core_reset),
    .ring_reset           (ring_reset),
    .core_reset_in_ring   (core_reset_in_ring),
    .ring_reset_in_core   (ring_reset_in_core),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_node_id         (ring_node_id),
    .cfg_received         (cfg_received),
    .cfg_k                (cfg_k),
    .cfg_lo               (cfg_lo),
    .cfg_hi               (cfg_hi),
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

  // scan chains are stitched in the layout
  assign scan_out = 17'd0;

endmodule
