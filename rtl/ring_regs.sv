module ring_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,

  output logic        config_written,
  output logic [4:0]  config_k,
  output logic [7:0]  config_lo,
  output logic [7:0]  config_hi,

  input  logic        status_update,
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

  localparam logic [15:0] IdAddress = 16'd0;
  localparam logic [15:0] ConfigAddress = 16'd1;
  localparam logic [15:0] StatusAddress = 16'd2;
  localparam logic [15:0] PeriodCountAddress = 16'd3;
  localparam logic [15:0] OverrunCountAddress = 16'd4;
  localparam logic [15:0] SignalSumLoAddress = 16'd5;
  localparam logic [15:0] SignalSumHiAddress = 16'd6;
  localparam logic [15:0] NoiseSumLoAddress = 16'd7;
  localparam logic [15:0] NoiseSumHiAddress = 16'd8;
  localparam logic [15:0] RatioAddress = 16'd9;
  localparam logic [15:0] FrameConfigAddress = 16'd10;

  localparam logic [31:0] IdValue = 32'h4B4A_0001;

  logic regs_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | write_enable | status_update),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // configuration
  logic config_write;
  logic [4:0] k_written;

  assign config_write = write_enable && write_address == ConfigAddress;
  assign config_written = config_write;

  // k outside 4 to 16 stores the nearest limit
  always_comb begin
    if (write_data[4:0] < 5'd4) begin
      k_written = 5'd4;
    end else if (write_data[4:0] > 5'd16) begin
      k_written = 5'd16;
    end else begin
      k_written = write_data[4:0];
    end
  end

  always_ff @(posedge regs_clk) begin
    if (reset) begin
      config_k <= 5'd4;
      config_lo <= 8'h80;
      config_hi <= 8'h7F;
    end else if (config_write) begin
      config_k <= k_written;
      config_lo <= write_data[15:8];
      config_hi <= write_data[23:16];
    end
  end

  // status, sticky overrun wins over its clear
  logic overrun_clear;
  logic overrun_sticky;
  logic zero_noise;
  logic no_power;

  assign overrun_clear = write_enable && write_address == StatusAddress && write_data[0];

  always_ff @(posedge regs_clk) begin
    if (reset) begin
      overrun_sticky <= 1'b0;
    end else if (status_update && status_overrun) begin
      overrun_sticky <= 1'b1;
    end else if (overrun_clear) begin
      overrun_sticky <= 1'b0;
    end
  end

  // last period
  logic [31:0] period_count;
  logic [31:0] overrun_count;
  logic [39:0] sig_sum;
  logic [39:0] noise_sum;
  logic [31:0] ratio;
  logic [4:0]  frame_k;
  logic [7:0]  frame_lo;
  logic [7:0]  frame_hi;

  always_ff @(posedge regs_clk) begin
    if (reset) begin
      zero_noise <= 1'b0;
      no_power <= 1'b0;
      period_count <= '0;
      overrun_count <= '0;
      sig_sum <= '0;
      noise_sum <= '0;
      ratio <= '0;
      frame_k <= '0;
      frame_lo <= '0;
      frame_hi <= '0;
    end else if (status_update) begin
      zero_noise <= status_zero_noise;
      no_power <= status_no_power;
      period_count <= status_period_count;
      overrun_count <= status_overrun_count;
      sig_sum <= status_sig_sum;
      noise_sum <= status_noise_sum;
      ratio <= status_ratio;
      frame_k <= status_k;
      frame_lo <= status_lo;
      frame_hi <= status_hi;
    end
  end

  // read mux
  always_comb begin
    case (read_address)
      IdAddress:           read_data = IdValue;
      ConfigAddress:       read_data = {8'b0, config_hi, config_lo, 3'b0, config_k};
      StatusAddress:       read_data = {29'b0, no_power, zero_noise, overrun_sticky};
      PeriodCountAddress:  read_data = period_count;
      OverrunCountAddress: read_data = overrun_count;
      SignalSumLoAddress:  read_data = sig_sum[31:0];
      SignalSumHiAddress:  read_data = {24'b0, sig_sum[39:32]};
      NoiseSumLoAddress:   read_data = noise_sum[31:0];
      NoiseSumHiAddress:   read_data = {24'b0, noise_sum[39:32]};
      RatioAddress:        read_data = ratio;
      FrameConfigAddress:  read_data = {8'b0, frame_hi, frame_lo, 3'b0, frame_k};
      default:             read_data = '0;
    endcase
  end

endmodule
