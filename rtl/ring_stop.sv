module ring_stop (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,
  input  logic        ring_reset_in_core,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [7:0]  ring_node_id,

  output logic        cfg_received,
  output logic [4:0]  cfg_k,
  output logic [7:0]  cfg_lo,
  output logic [7:0]  cfg_hi,

  input  logic        status_valid,
  input  logic [31:0] status_period_count,
  input  logic [31:0] status_overrun_count,
  input  logic        status_overrun,
  input  logic [39:0] status_sig_sum,
  input  logic [39:0] status_noise_sum,
  input  logic [31:0] status_ratio,
  input  logic        status_zero_noise,
  input  logic        status_no_power,
  input  logic [4:0]  status_k,
  input  logic [7:0]  status_lo,
  input  logic [7:0]  status_hi
);

  // ring side
  logic        write_enable;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [15:0] read_address;
  logic [31:0] read_data;

  ring_node u_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  logic         config_written;
  logic [4:0]   config_k;
  logic [7:0]   config_lo;
  logic [7:0]   config_hi;
  logic         status_update;
  logic [199:0] status_hold;

  ring_regs u_regs (
    .clk                  (ring_clk),
    .reset                (ring_reset),
    .scan_en              (scan_en),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .read_address         (read_address),
    .read_data            (read_data),
    .config_written       (config_written),
    .config_k             (config_k),
    .config_lo            (config_lo),
    .config_hi            (config_hi),
    .status_update        (status_update),
    .status_period_count  (status_hold[31:0]),
    .status_overrun_count (status_hold[63:32]),
    .status_overrun       (status_hold[64]),
    .status_sig_sum       (status_hold[104:65]),
    .status_noise_sum     (status_hold[144:105]),
    .status_ratio         (status_hold[176:145]),
    .status_zero_noise    (status_hold[177]),
    .status_no_power      (status_hold[178]),
    .status_k             (status_hold[183:179]),
    .status_lo            (status_hold[191:184]),
    .status_hi            (status_hold[199:192])
  );

  // configuration crossing
  logic       cfg_req;
  logic       cfg_ack;
  logic [4:0] cfg_hold_k;
  logic [7:0] cfg_hold_lo;
  logic [7:0] cfg_hold_hi;

  cfg_sender u_cfg_sender (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .config_written     (config_written),
    .config_k           (config_k),
    .config_lo          (config_lo),
    .config_hi          (config_hi),
    .cfg_ack            (cfg_ack),
    .cfg_req            (cfg_req),
    .cfg_hold_k         (cfg_hold_k),
    .cfg_hold_lo        (cfg_hold_lo),
    .cfg_hold_hi        (cfg_hold_hi)
  );

  cfg_receiver u_cfg_receiver (
    .clk                (core_clk),
    .reset              (core_reset),
    .ring_reset_in_core (ring_reset_in_core),
    .cfg_req            (cfg_req),
    .cfg_hold_k         (cfg_hold_k),
    .cfg_hold_lo        (cfg_hold_lo),
    .cfg_hold_hi        (cfg_hold_hi),
    .cfg_ack            (cfg_ack),
    .cfg_received       (cfg_received),
    .cfg_k              (cfg_k),
    .cfg_lo             (cfg_lo),
    .cfg_hi             (cfg_hi)
  );

  // status crossing
  logic status_req;
  logic status_ack;

  status_sender #(
    .WIDTH (200)
  ) u_status_sender (
    .clk                (core_clk),
    .reset              (core_reset),
    .ring_reset_in_core (ring_reset_in_core),
    .status_valid       (status_valid),
    .status_word        ({status_hi, status_lo, status_k, status_no_power, status_zero_noise,
                          status_ratio, status_noise_sum, status_sig_sum, status_overrun,
                          status_overrun_count, status_period_count}),
    .status_ack         (status_ack),
    .status_req         (status_req),
    .status_hold        (status_hold)
  );

  status_receiver u_status_receiver (
    .clk                (ring_clk),
    .reset              (ring_reset),
    .core_reset_in_ring (core_reset_in_ring),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .status_update      (status_update)
  );

endmodule
