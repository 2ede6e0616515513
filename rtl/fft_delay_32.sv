module fft_delay_32 (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
