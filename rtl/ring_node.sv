module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [7:0]  ring_node_id,

  output logic        write_enable,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic [15:0] read_address,
  input  logic [31:0] read_data
);

  localparam logic [1:0] ReadRequest = 2'd0;
  localparam logic [1:0] WriteRequest = 2'd1;
  localparam logic [1:0] ReadResponse = 2'd2;
  localparam logic [1:0] WriteResponse = 2'd3;

  // input stage
  logic        word_valid;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= ring_in_data;
  end

  // decode
  logic       for_this_node;
  logic [1:0] command;
  logic       read_request;
  logic       write_request;

  assign for_this_node = word[63:56] == ring_node_id;
  assign command = word[55:54];
  assign read_request = word_valid & for_this_node & command == ReadRequest;
  assign write_request = word_valid & for_this_node & command == WriteRequest;

  assign write_enable = write_request & ~reset;
  assign write_address = word[47:32];
  assign write_data = word[31:0];
  assign read_address = word[47:32];

  // output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      ring_out_data <= {word[63:56], ReadResponse, word[53:32], read_data};
    end else if (write_request) begin
      ring_out_data <= {word[63:56], WriteResponse, word[53:0]};
    end else begin
      ring_out_data <= word;
    end
  end

endmodule
