module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset,
  output logic reset_early
);

  logic rst_n_sync;

  sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n_sync)
  );

  // one cycle ahead of reset, for port handshakes that must close by the
  // first edge at which the logic behind them is in reset
  assign reset_early = ~rst_n_sync;

  // registered so that the reset tree starts from one flop
  always_ff @(posedge clk) begin
    reset <= ~rst_n_sync;
  end

endmodule
