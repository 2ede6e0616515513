module status_receiver (
  input  logic clk,
  input  logic reset,
  input  logic core_reset_in_ring,
  input  logic status_req,
  output logic status_ack,
  output logic status_update
);

  logic req_seen;

  sync_bit u_req_sync (
    .clk      (clk),
    .async_in (status_req),
    .sync_out (req_seen)
  );

  assign status_update = req_seen & ~status_ack & ~reset & ~core_reset_in_ring;

  always_ff @(posedge clk) begin
    if (reset || core_reset_in_ring) begin
      status_ack <= 1'b0;
    end else if (status_update) begin
      status_ack <= 1'b1;
    end else if (!req_seen) begin
      status_ack <= 1'b0;
    end
  end

endmodule
