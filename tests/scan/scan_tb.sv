module scan_tb;
  `include "scan_chains.svh"

  localparam int HALF_PERIOD = 5000;
  localparam int MARGIN = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kinkajou dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b0),
    .ring_rst_n(1'b0),
    .snap_data('0),
    .snap_clip('0),
    .snap_last(1'b0),
    .snap_valid(1'b0),
    .snap_ready(),
    .res_data(),
    .res_last(),
    .res_valid(),
    .res_ready(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .ring_node_id('0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit sent [CHAINS][CYCLES + 1];
  logic [31:0] pattern [CHAINS];
  int checked [CHAINS];
  int failed [CHAINS];
  int failures = 0;

  // both clocks shift together, each chain at the same time
  initial begin
    foreach (pattern[chain]) pattern[chain] = 32'h9e3779b9 * (chain + 1);

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      foreach (pattern[chain]) begin
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end

      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;

      // the last flop holds the bit that the first one took LENGTH - 1 edges earlier
      foreach (LENGTH[chain]) begin
        if (cycle >= LENGTH[chain]) begin
          automatic logic expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failed[chain] == 0)
              $display("chain %0d: scan_out is %b at shift %0d, expected %b", chain, scan_out[chain], cycle, expected);
            failed[chain]++;
          end
        end
      end
    end

    foreach (LENGTH[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain], failed[chain]);
      if (failed[chain] != 0 || checked[chain] < MARGIN) failures++;
    end
    if (failures != 0)
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end
endmodule
