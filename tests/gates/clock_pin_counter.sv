module clock_pin_counter (
  input  logic clk,
  input  logic counting,
  input  logic pin,
  input  logic enable,
  input  logic write,
  output int   pulses,
  output int   writes,
  output int   stray,
  output int   missed
);

  int   cycle_pulses = 0;
  logic enable_at_edge = 1'b0;
  logic write_at_edge = 1'b0;

  initial begin
    pulses = 0;
    writes = 0;
    stray = 0;
    missed = 0;
  end

  // the enable is sampled before the edge's own updates land
  always @(posedge clk) begin
    enable_at_edge = enable;
    write_at_edge = write;
  end

  // a pin edge away from the clock's rising edge, such as from an inverted gated clock, is stray
  always @(posedge pin) begin
    if (counting && clk === 1'b1) begin
      cycle_pulses++;
    end else if (counting) begin
      stray++;
    end
  end

  // each cycle is judged at the falling edge, after its pulse has come or not
  always @(negedge clk) begin
    if (counting) begin
      pulses += cycle_pulses;
      if (cycle_pulses != 0 && write_at_edge === 1'b1) begin
        writes += cycle_pulses;
      end
      if (cycle_pulses != 0 && enable_at_edge !== 1'b1) begin
        stray += cycle_pulses;
      end else if (cycle_pulses > 1) begin
        stray += cycle_pulses - 1;
      end
      if (cycle_pulses == 0 && enable_at_edge === 1'b1) begin
        missed++;
      end
    end
    cycle_pulses = 0;
  end

endmodule
