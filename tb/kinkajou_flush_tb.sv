`timescale 1ns/1ps

// The top-level testbench with a watch on the FFT's flush. Snapshots start only while the grid is
// idle or on its slots, and the grid stays active while fft_busy is high, so a busy flag that
// outlasts the FFT's last marked bin pair delays the next snapshot without any change of data.
// The ports show only the sum of the pipeline latencies, which is free, so the flag is compared
// with the marked pairs inside the FFT.
module kinkajou_flush_tb;
  kinkajou_tb tb ();

  int pending;

  always @(posedge tb.core_clk) begin
    if (tb.dut.core_reset !== 1'b0) begin
      pending = 0;
    end else begin
      if (tb.dut.fft_busy !== (pending > 0))
        tb.fail($sformatf("fft_busy %b with %0d marked pairs inside the FFT", tb.dut.fft_busy, pending));
      if (tb.dut.bin_mark)
        pending--;
      if (tb.dut.pair_mark && tb.dut.grid_active)
        pending++;
    end
  end
endmodule
