module bcd_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  input  logic         scan_en,

  input  logic         llr_valid,
  input  logic [47:0]  llr_data,
  input  logic [2:0]   llr_slot,
  input  logic         llr_start,
  input  logic         llr_end,

  input  logic [255:0] slot_cfg,
  input  logic [7:0]   slot_lock,
  input  logic         own_next,
  input  logic         bank_next,
  input  logic         creq_window,
  input  logic         creq_bank,
  input  logic [63:0]  bank_capture0,
  input  logic [63:0]  bank_capture1,

  output logic [1:0]   beat_read,
  output logic [1:0]   beat_mid,
  output logic [1:0]   beat_write,
  output logic [7:0]   beat_addr,
  output logic [63:0]  beat_sum,
  output logic [1:0]   cfg_go,
  output logic         slot_set,
  output logic [2:0]   slot_set_index,
  output logic         discard,
  output logic         freeze,
  output logic         lap_overrun
);

  // nr sub-block interleaver pattern, entry i in bits 5i+4:5i
  localparam logic [159:0] PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd15, 5'd22, 5'd14, 5'd21, 5'd13, 5'd20, 5'd12,
    5'd19, 5'd11, 5'd18, 5'd10, 5'd17, 5'd9,  5'd16, 5'd8,
    5'd7,  5'd6,  5'd5,  5'd3,  5'd4,  5'd2,  5'd1,  5'd0
  };

  // slot configuration fields
  logic [7:0][9:0] lap_start;
  logic [7:0][9:0] lap_length;
  logic [7:0]      lte;
  logic [7:0]      keep;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      lap_start[s]  = slot_cfg[32*s +: 10];
      lap_length[s] = slot_cfg[32*s+10 +: 10];
      lte[s]        = slot_cfg[32*s+30];
      keep[s]       = slot_cfg[32*s+31];
    end
  end

  // slot state, positions in units of eight
  logic [7:0][5:0] pos;
  logic [7:0]      first_lap;

  // slot words of every slot, mapped ahead of the pins
  logic [7:0][5:0] start_word;
  logic [7:0][5:0] next_word;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (lte[s]) begin
        start_word[s] = lap_start[s][8:3];
        next_word[s]  = pos[s];
      end else begin
        start_word[s] = {PATTERN[5*lap_start[s][8:4] +: 5], lap_start[s][3]};
        next_word[s]  = {PATTERN[5*pos[s][5:1] +: 5], pos[s][0]};
      end
    end
  end

  // beat at the pins, a transmission is taken only from an accepted start
  logic [7:0] accepting;
  logic       accept;
  logic [1:0] beat_now;
  logic [5:0] position;
  logic       first;
  logic [5:0] word;

  assign accept = llr_valid & ~slot_lock[llr_slot] & (llr_start | accepting[llr_slot]);
  assign beat_now[0] = accept & ~llr_slot[2];
  assign beat_now[1] = accept & llr_slot[2];
  assign position = llr_start ? lap_start[llr_slot][8:3] : pos[llr_slot];
  assign first = llr_start | first_lap[llr_slot];
  assign word = llr_start ? start_word[llr_slot] : next_word[llr_slot];

  // input register, one beat in flight at a time
  // every beat loads it, discarded ones too, to keep the lock lookup out of
  // its enable, which is safe because beats come at least four cycles apart
  logic [47:0] beat_data;
  logic [2:0]  beat_slot;
  logic [5:0]  beat_pos;
  logic        beat_first;
  logic        beat_overwrite;
  logic        beat_end;

  logic beat_clk;

  bcd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (llr_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_slot  <= '0;
      beat_pos   <= '0;
      beat_first <= 1'b0;
      beat_end   <= 1'b0;
    end else if (llr_valid) begin
      beat_slot  <= llr_slot;
      beat_pos   <= position;
      beat_first <= first;
      beat_end   <= llr_end;
    end
  end

  // the bank's address and sum, on the bank drivers' reset
  always_ff @(posedge beat_clk) begin
    if (!bank_rst_n) begin
      beat_data      <= '0;
      beat_overwrite <= 1'b0;
      beat_addr      <= '0;
    end else if (llr_valid) begin
      beat_data      <= llr_data;
      beat_overwrite <= first & ~keep[llr_slot];
      beat_addr      <= {llr_slot[1:0], word};
    end
  end

  // read, capture and write stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_mid <= '0;
      discard  <= 1'b0;
    end else begin
      beat_mid <= beat_read;
      discard  <= llr_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      beat_read  <= '0;
      beat_write <= '0;
    end else begin
      beat_read  <= beat_now;
      beat_write <= beat_mid;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n)
      accepting <= '0;
    else if (llr_valid)
      accepting[llr_slot] <= ~llr_end & (accept | (accepting[llr_slot] & ~llr_start));
  end

  // advance the slot position at the read edge
  logic [6:0]  pos_next;
  logic [10:0] lap_end;
  logic        wrap;

  assign pos_next = {1'b0, beat_pos} + 7'd1;
  assign lap_end = {1'b0, lap_start[beat_slot]} + {1'b0, lap_length[beat_slot]};
  assign wrap = {1'b0, pos_next, 3'b000} >= lap_end;

  logic position_clk;

  bcd_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (|beat_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos       <= '0;
      first_lap <= '1;
    end else if (|beat_read) begin
      pos[beat_slot]       <= wrap ? lap_start[beat_slot][8:3] : pos_next[5:0];
      first_lap[beat_slot] <= beat_first & ~wrap;
    end
  end

  // release 2.1: a beat at position 504 whose lap does not wrap there takes the position past 511 (to 0, as
  // positions are taken modulo 512), which a lap_start + lap_length above 512 does
  assign lap_overrun = |beat_read & (&beat_pos) & ~wrap;

  // combiner
  logic [63:0] stored;

  assign stored = beat_write[1] ? bank_capture1 : bank_capture0;

  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic signed [7:0] lane;
    logic signed [8:0] sum;
    logic [7:0]        result;

    assign lane = 8'(signed'(beat_data[6*j +: 6]));
    assign sum = 9'(signed'(stored[8*j +: 8])) + 9'(lane);

    always_comb begin
      if (beat_overwrite)
        result = lane;
      else if (sum > 9'sd127)
        result = 8'sd127;
      else if (sum < -9'sd127)
        result = -8'sd127;
      else
        result = sum[7:0];
    end

    assign beat_sum[8*j +: 8] = result;
  end

  assign slot_set = |beat_write & beat_end;
  assign slot_set_index = beat_slot;

  // register-port bank access, planned one edge ahead at an edge no beat uses
  logic       window_issued;
  logic [1:0] plan;

  assign plan[0] = creq_window & ~window_issued & ~creq_bank & ~beat_now[0] & ~beat_read[0] & ~beat_mid[0];
  assign plan[1] = creq_window & ~window_issued & creq_bank & ~beat_now[1] & ~beat_read[1] & ~beat_mid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_issued <= 1'b0;
    else
      window_issued <= window_issued ? creq_window : |plan;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n)
      cfg_go <= '0;
    else
      cfg_go <= plan;
  end

  // freeze, kept next to the pins because llr_valid is in its cone
  always_ff @(posedge clk) begin
    if (!bank_rst_n)
      freeze <= 1'b0;
    else
      freeze <= own_next & (beat_now[bank_next] | beat_mid[bank_next] | plan[bank_next]);
  end

endmodule
