module status_sender #(
  parameter int WIDTH = 200
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ring_reset_in_core,
  input  logic             status_valid,
  input  logic [WIDTH-1:0] status_word,
  input  logic             status_ack,
  output logic             status_req,
  output logic [WIDTH-1:0] status_hold
);

  logic ack_seen;

  sync_bit u_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (ack_seen)
  );

  // a status that finds the handshake busy waits, and the newest one goes
  logic pending;
  logic send;

  assign send = (pending | status_valid) & ~status_req & ~ack_seen & ~ring_reset_in_core;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending | status_valid) & ~send;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ring_reset_in_core) begin
      status_req <= 1'b0;
    end else if (send) begin
      status_req <= 1'b1;
    end else if (ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // held data, no reset, loads only while idle
  always_ff @(posedge clk) begin
    if (send && !reset) begin
      status_hold <= status_word;
    end
  end

endmodule
