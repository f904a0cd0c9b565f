module bcd_result (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         packet_load,
  input  logic [63:0]  packet_header,
  input  logic [127:0] packet_payload,
  input  logic [1:0]   packet_words,
  output logic         packet_empty,

  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  // packet register
  logic [2:0][63:0] packet;
  logic [1:0]       words;
  logic [1:0]       index;
  logic             move;
  logic             move_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet       <= '0;
      words        <= '0;
      index        <= '0;
      packet_empty <= 1'b1;
    end else if (packet_load) begin
      packet       <= {packet_payload, packet_header};
      words        <= packet_words;
      index        <= '0;
      packet_empty <= 1'b0;
    end else if (move) begin
      index        <= index + 2'd1;
      packet_empty <= move_last;
    end
  end

  // output buffer
  logic [3:0][65:0] buffer;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fill;
  logic             take;

  logic [63:0] word;

  assign move = ~packet_empty & (fill != 3'd4);
  assign move_last = index == words - 2'd1;
  assign word = index[1] ? packet[2] : packet[index[0]];
  assign take = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer    <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (move) begin
        buffer[write_ptr] <= {index == 2'd0, move_last, word};
        write_ptr <= write_ptr + 2'd1;
      end
      if (take)
        read_ptr <= read_ptr + 2'd1;
      fill <= fill + {2'b00, move} - {2'b00, take};
    end
  end

  assign res_valid = fill != 3'd0;
  assign {res_first, res_last, res_data} = buffer[read_ptr];

endmodule
