module cfg_sender (
  input  logic       clk,
  input  logic       reset,
  input  logic       core_reset_in_ring,
  input  logic       config_written,
  input  logic [4:0] config_k,
  input  logic [7:0] config_lo,
  input  logic [7:0] config_hi,
  input  logic       cfg_ack,
  output logic       cfg_req,
  output logic [4:0] cfg_hold_k,
  output logic [7:0] cfg_hold_lo,
  output logic [7:0] cfg_hold_hi
);

  logic ack_seen;

  sync_bit u_ack_sync (
    .clk      (clk),
    .async_in (cfg_ack),
    .sync_out (ack_seen)
  );

  // send after either reset and after every write
  logic pending;
  logic send;

  assign send = pending & ~cfg_req & ~ack_seen & ~core_reset_in_ring;

  always_ff @(posedge clk) begin
    if (reset || core_reset_in_ring) begin
      pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      pending <= config_written | (pending & ~send);
      if (send) begin
        cfg_req <= 1'b1;
      end else if (ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // held data, no reset, loads only while idle
  always_ff @(posedge clk) begin
    if (send && !reset) begin
      cfg_hold_k <= config_k;
      cfg_hold_lo <= config_lo;
      cfg_hold_hi <= config_hi;
    end
  end

endmodule
