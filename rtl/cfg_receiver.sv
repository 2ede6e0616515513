module cfg_receiver (
  input  logic       clk,
  input  logic       reset,
  input  logic       ring_reset_in_core,
  input  logic       cfg_req,
  input  logic [4:0] cfg_hold_k,
  input  logic [7:0] cfg_hold_lo,
  input  logic [7:0] cfg_hold_hi,
  output logic       cfg_ack,
  output logic       cfg_received,
  output logic [4:0] cfg_k,
  output logic [7:0] cfg_lo,
  output logic [7:0] cfg_hi
);

  logic req_seen;

  sync_bit u_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (req_seen)
  );

  logic capture;

  assign capture = req_seen & ~cfg_ack & ~reset & ~ring_reset_in_core;

  always_ff @(posedge clk) begin
    if (reset || ring_reset_in_core) begin
      cfg_ack <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
    end else if (!req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_received <= 1'b0;
    end else if (capture) begin
      cfg_received <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_k <= cfg_hold_k;
      cfg_lo <= cfg_hold_lo;
      cfg_hi <= cfg_hold_hi;
    end
  end

endmodule
