module result_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,
  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         busy
);

  logic       active;
  logic [6:0] beat;
  logic       odd_phase;
  logic       staged;
  logic       staged_last;
  logic [63:0] lower;

  // a beat is staged as the low word and the macro's held read data
  logic move;
  logic issue_even;

  assign move = staged & (~res_valid | res_ready);
  assign issue_even = active & ~odd_phase & (~staged | ~res_valid);

  // ram held idle from the odd read until its beat moves out
  assign read_enable = issue_even | odd_phase;
  assign read_address = {beat, odd_phase};

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat <= '0;
      odd_phase <= 1'b0;
      staged <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        beat <= '0;
      end

      if (issue_even) begin
        odd_phase <= 1'b1;
      end

      if (odd_phase) begin
        odd_phase <= 1'b0;
        beat <= beat + 7'd1;
        if (beat == 7'd127) begin
          active <= 1'b0;
        end
      end

      staged <= odd_phase | (staged & ~move);
      res_valid <= move | (res_valid & ~res_ready);
      if (move) begin
        res_last <= staged_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (odd_phase) begin
      lower <= read_data;
      staged_last <= beat == 7'd127;
    end

    if (move) begin
      res_data <= {read_data, lower};
    end
  end

  assign busy = active | odd_phase | staged | res_valid;

endmodule
