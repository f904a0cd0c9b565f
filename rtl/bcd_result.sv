module bcd_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  logic packet_clk;

  bcd_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
      words  <= '0;
    end else if (packet_load) begin
      packet <= {packet_payload, packet_header};
      words  <= packet_words;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index        <= '0;
      packet_empty <= 1'b1;
    end else if (packet_load) begin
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

  logic buffer_clk;

  bcd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (move | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n)
      buffer <= '0;
    else if (move)
      buffer[write_ptr] <= {index == 2'd0, move_last, word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (move)
        write_ptr <= write_ptr + 2'd1;
      if (take)
        read_ptr <= read_ptr + 2'd1;
      fill <= fill + {2'b00, move} - {2'b00, take};
    end
  end

  assign res_valid = fill != 3'd0;
  assign {res_first, res_last, res_data} = buffer[read_ptr];

endmodule
