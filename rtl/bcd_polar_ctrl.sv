module bcd_polar_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bank_rst_n,
  input  logic            scan_en,
  input  logic            freeze,
  input  logic            job_start,
  input  logic [2:0]      job_slot,
  input  logic [6:0]      job_k,
  input  logic [8:0]      job_table,
  input  logic [9:0]      slot_lap_start,
  input  logic [9:0]      slot_fill_end,
  input  logic            job_clear,
  output logic            done,
  output logic            bank_rd,
  output logic [8:0]      bank_addr,
  input  logic [63:0]     bank_rdata,
  output logic            mem_rd,
  output logic            mem_wr,
  output logic [5:0]      mem_addr,
  output logic [1:0]      mem_half,
  output logic [127:0]    bank_pair,
  output logic [9:2]      level,
  output logic            pe_g,
  output logic [5:0]      pe_index,
  output logic            leaf,
  output logic            leaf_info,
  output logic            sort,
  output logic            choose,
  output logic            clear,
  output logic [7:0]      llr_en,
  output logic [1:0]      din_en,
  output logic            cap_en,
  output logic [8:0]      ps_en,
  output logic [8:0]      ps_clear,
  output logic [255:0]    ps_mask,
  output logic [3:0]      dec_en,
  output logic            syn_en,
  output logic [95:0]     q_hot,
  output logic [23:0]     column,
  output logic [3:0]      own,
  output logic [3:0]      read_level
);

  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_PE     = 3'd1;
  localparam logic [2:0] KIND_LEAF   = 3'd2;
  localparam logic [2:0] KIND_SORT   = 3'd3;
  localparam logic [2:0] KIND_CHOOSE = 3'd4;

  localparam logic [1:0] SEQ_OP     = 2'd0;
  localparam logic [1:0] SEQ_SORT   = 2'd1;
  localparam logic [1:0] SEQ_CHOOSE = 2'd2;
  localparam logic [1:0] SEQ_STOP   = 2'd3;

  localparam logic [1:0] TAG_LOW   = 2'd0;
  localparam logic [1:0] TAG_HIGH  = 2'd1;
  localparam logic [1:0] TAG_MASK  = 2'd2;
  localparam logic [1:0] TAG_ENTRY = 2'd3;

  logic advance;

  assign advance = !freeze;

  // node base words in the path memories
  function automatic logic [5:0] node_base(input logic [3:0] lvl);
    case (lvl)
      4'd8:    node_base = 6'd0;
      4'd7:    node_base = 6'd32;
      4'd6:    node_base = 6'd48;
      default: node_base = 6'd56;
    endcase
  endfunction

  function automatic logic [3:0] first_level(input logic [8:0] u);
    first_level = 4'd9;
    for (int b = 8; b >= 0; b--)
      if (u[b])
        first_level = 4'(b + 1);
  endfunction

  // sequencer
  logic       running;
  logic [1:0] seq;
  logic [8:0] u;
  logic [3:0] lvl;
  logic       g;
  logic [6:0] step;
  logic [1:0] sub;
  logic       pend;
  logic [5:0] pend_addr;

  logic [63:0] mask_cur;
  logic [63:0] mask_next;
  logic        mask_valid;

  logic [2:0] e_kind;
  logic [5:0] e_index;
  logic       e_half;
  logic       e_info;
  logic       e_rd;
  logic       e_wr;
  logic [5:0] e_addr;
  logic       e_llr;
  logic       e_llr_high;
  logic [5:0] e_llr_word;
  logic       e_mask_load;

  logic       n_running;
  logic [1:0] n_seq;
  logic [8:0] n_u;
  logic [3:0] n_lvl;
  logic       n_g;
  logic [6:0] n_step;
  logic [1:0] n_sub;
  logic       n_pend;
  logic [5:0] n_pend_addr;

  logic [3:0] period_last;
  logic [4:0] half_words;
  logic       writes_back;
  logic       info_bit;

  assign half_words = 5'd1 << (lvl - 4'd4);
  assign period_last = 4'(half_words - 5'd1);
  assign writes_back = lvl >= 4'd6;
  assign info_bit = (u[5:0] == 6'd0) ? mask_next[0] : mask_cur[u[5:0]];

  always_comb begin
    e_kind = KIND_NONE;
    e_index = '0;
    e_half = 1'b0;
    e_info = 1'b0;
    e_rd = 1'b0;
    e_wr = 1'b0;
    e_addr = '0;
    e_llr = 1'b0;
    e_llr_high = 1'b0;
    e_llr_word = '0;
    e_mask_load = 1'b0;
    n_running = running;
    n_seq = seq;
    n_u = u;
    n_lvl = lvl;
    n_g = g;
    n_step = step;
    n_sub = sub;
    n_pend = pend;
    n_pend_addr = pend_addr;

    if (running) begin
      logic next_leaf;
      logic next_op;
      next_leaf = 1'b0;
      next_op = 1'b0;

      case (seq)
        SEQ_OP: begin
          if (lvl == 4'd9) begin
            // channel llrs: word w then w+32, the pes follow two steps behind
            if (step < 7'd64) begin
              e_llr = 1'b1;
              e_llr_high = step[0];
              e_llr_word = {step[0], step[5:1]};
            end
            if (step >= 7'd2 && step <= 7'd65) begin
              e_kind = KIND_PE;
              e_index = 6'(step - 7'd2);
            end
            n_step = step + 7'd1;
            if (step == 7'd68) begin
              n_lvl = 4'd8;
              n_g = 1'b0;
              n_step = '0;
              n_sub = '0;
              n_pend = 1'b0;
            end
          end else if (lvl >= 4'd5) begin
            // two reads and, one period late, the write of the word they give
            case (sub)
              2'd0: begin
                e_rd = 1'b1;
                e_addr = node_base(lvl) + 6'(step[3:0]);
                e_kind = KIND_PE;
                e_index = 6'(step[3:0]);
                n_sub = 2'd1;
              end
              2'd1: begin
                e_rd = 1'b1;
                e_addr = node_base(lvl) + 6'(step[3:0]) + 6'(half_words);
                e_kind = KIND_PE;
                e_index = 6'(step[3:0]) + 6'(half_words);
                e_half = 1'b1;
                if (pend)
                  n_sub = 2'd2;
                else
                  next_op = 1'b1;
              end
              default: begin
                e_wr = 1'b1;
                e_addr = pend_addr;
                next_op = 1'b1;
              end
            endcase
            if (next_op) begin
              n_pend = writes_back;
              n_pend_addr = node_base(lvl - 4'd1) + 6'(step[3:0]);
              n_sub = '0;
              n_step = step + 7'd1;
              if (step[3:0] == period_last) begin
                n_lvl = lvl - 4'd1;
                n_g = 1'b0;
                n_step = '0;
              end
            end
          end else if (lvl >= 4'd2) begin
            e_kind = KIND_PE;
            e_index = 6'(step[0]);
            if (lvl == 4'd4 && !step[0])
              n_step = 7'd1;
            else begin
              n_lvl = lvl - 4'd1;
              n_g = 1'b0;
              n_step = '0;
            end
          end else begin
            e_kind = KIND_LEAF;
            e_info = info_bit;
            e_mask_load = u[5:0] == 6'd0;
            if (info_bit)
              n_seq = SEQ_SORT;
            else
              next_leaf = 1'b1;
          end
        end
        SEQ_SORT: begin
          e_kind = KIND_SORT;
          n_seq = SEQ_OP;
          next_leaf = 1'b1;
        end
        SEQ_CHOOSE: begin
          e_kind = KIND_CHOOSE;
          n_seq = SEQ_STOP;
        end
        default: ;
      endcase

      if (next_leaf) begin
        if (u == 9'd511)
          n_seq = SEQ_CHOOSE;
        else begin
          n_u = u + 9'd1;
          n_lvl = first_level(u + 9'd1);
          n_g = 1'b1;
          n_step = '0;
          n_sub = '0;
        end
      end
    end

    if (job_clear)
      n_running = 1'b0;
    if (job_start) begin
      n_running = 1'b1;
      n_seq = SEQ_OP;
      n_u = '0;
      n_lvl = 4'd9;
      n_g = 1'b0;
      n_step = '0;
      n_sub = '0;
      n_pend = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      seq <= SEQ_OP;
      u <= '0;
      lvl <= '0;
      g <= 1'b0;
      step <= '0;
      sub <= '0;
      pend <= 1'b0;
      pend_addr <= '0;
    end else if (advance) begin
      running <= n_running;
      seq <= n_seq;
      u <= n_u;
      lvl <= n_lvl;
      g <= n_g;
      step <= n_step;
      sub <= n_sub;
      pend <= n_pend;
      pend_addr <= n_pend_addr;
    end
  end

  // step pipeline: issue, capture, execute
  logic [2:0] kind1, kind2;
  logic [3:0] lvl1, lvl2;
  logic       g1, g2;
  logic [5:0] index1, index2;
  logic       half1, half2;
  logic       info1, info2;
  logic [2:0] kind0;
  logic [3:0] lvl0;
  logic       g0;
  logic [5:0] index0;
  logic       half0;
  logic       info0;
  logic       rd1;

  logic       x_pe;
  logic       x_high;

  assign x_pe = kind2 == KIND_PE;
  assign x_high = (lvl2 == 4'd9) ? index2[5] : half2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind0 <= KIND_NONE;
      lvl0 <= '0;
      g0 <= 1'b0;
      index0 <= '0;
      half0 <= 1'b0;
      info0 <= 1'b0;
      kind1 <= KIND_NONE;
      lvl1 <= '0;
      g1 <= 1'b0;
      index1 <= '0;
      half1 <= 1'b0;
      info1 <= 1'b0;
      kind2 <= KIND_NONE;
      lvl2 <= '0;
      g2 <= 1'b0;
      index2 <= '0;
      half2 <= 1'b0;
      info2 <= 1'b0;
      mem_rd <= 1'b0;
      mem_wr <= 1'b0;
      mem_addr <= '0;
      mem_half <= '0;
      rd1 <= 1'b0;
    end else if (advance) begin
      kind0 <= e_kind;
      lvl0 <= lvl;
      g0 <= g;
      index0 <= e_index;
      half0 <= e_half;
      info0 <= e_info;
      kind1 <= kind0;
      lvl1 <= lvl0;
      g1 <= g0;
      index1 <= index0;
      half1 <= half0;
      info1 <= info0;
      kind2 <= kind1;
      lvl2 <= lvl1;
      g2 <= g1;
      index2 <= index1;
      half2 <= half1;
      info2 <= info1;
      rd1 <= mem_rd;
      // node 256 words go out as half words straight from the pes
      if (x_pe && lvl2 == 4'd9) begin
        mem_rd <= 1'b0;
        mem_wr <= 1'b1;
        mem_addr <= {1'b0, index2[4:0]};
        mem_half <= index2[5] ? 2'b10 : 2'b01;
      end else begin
        mem_rd <= e_rd;
        mem_wr <= e_wr;
        mem_addr <= e_addr;
        mem_half <= 2'b11;
      end
    end
  end

  // channel llr loader and table prefetch share the bank request
  logic       tag0_valid, tag1_valid, tag2_valid;
  logic [1:0] tag0_kind, tag1_kind, tag2_kind;
  logic [5:0] tag0_word, tag1_word, tag2_word;

  logic [3:0] mask_index;
  logic       mask_busy;
  logic [5:0] entry_index;
  logic [1:0] entry_count;
  logic [1:0] entry_busy;
  logic [5:0] entry_words;
  logic       fetch_mask;
  logic       fetch_entry;

  assign entry_words = 6'((job_k + 7'd1) >> 1);
  assign fetch_mask = running && !e_llr && !mask_valid && !mask_busy && !mask_index[3];
  assign fetch_entry = running && !e_llr && !fetch_mask && entry_index != entry_words
                     && (3'(entry_count) + 3'(entry_busy)) < 3'd2;

  // the bank request, on the bank drivers' reset
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bank_rd <= 1'b0;
      bank_addr <= '0;
    end else if (advance) begin
      bank_rd <= e_llr || fetch_mask || fetch_entry;
      if (e_llr)
        bank_addr <= {1'b0, job_slot[1:0], e_llr_word};
      else if (fetch_mask)
        bank_addr <= job_table + 9'(mask_index);
      else if (fetch_entry)
        bank_addr <= job_table + 9'd8 + 9'(entry_index);
      else
        bank_addr <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_valid <= 1'b0;
      tag0_kind <= '0;
      tag0_word <= '0;
      tag1_valid <= 1'b0;
      tag1_kind <= '0;
      tag1_word <= '0;
      tag2_valid <= 1'b0;
      tag2_kind <= '0;
      tag2_word <= '0;
    end else if (advance) begin
      tag0_valid <= e_llr || fetch_mask || fetch_entry;
      tag0_kind <= e_llr ? (e_llr_high ? TAG_HIGH : TAG_LOW) : fetch_mask ? TAG_MASK : TAG_ENTRY;
      tag0_word <= e_llr_word;
      tag1_valid <= tag0_valid;
      tag1_kind <= tag0_kind;
      tag1_word <= tag0_word;
      tag2_valid <= tag1_valid;
      tag2_kind <= tag1_kind;
      tag2_word <= tag1_word;
    end
  end

  // punctured and shortened lanes of the arriving word
  function automatic logic [4:0] position_group(input logic [4:0] word_pair);
    logic [4:0] table_value [32];
    table_value = '{5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
                    5'd8, 5'd10, 5'd12, 5'd14, 5'd16, 5'd18, 5'd20, 5'd22,
                    5'd9, 5'd11, 5'd13, 5'd15, 5'd17, 5'd19, 5'd21, 5'd23,
                    5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31};
    position_group = table_value[word_pair];
  endfunction

  function automatic logic [7:0] lanes_below(input logic [6:0] octet, input logic [9:0] limit);
    for (int j = 0; j < 8; j++)
      lanes_below[j] = (octet < limit[9:3]) || (octet == limit[9:3] && 3'(j) < limit[2:0]);
  endfunction

  logic [6:0]  octet;
  logic [7:0]  punctured;
  logic [7:0]  received;
  logic [63:0] llr_word;

  assign octet = {1'b0, position_group(tag2_word[5:1]), tag2_word[0]};
  assign punctured = lanes_below(octet, slot_lap_start);
  assign received = lanes_below(octet, slot_fill_end);

  always_comb begin
    for (int j = 0; j < 8; j++)
      if (punctured[j])
        llr_word[8*j +: 8] = 8'd0;
      else if (!received[j])
        llr_word[8*j +: 8] = 8'd127;
      else
        llr_word[8*j +: 8] = bank_rdata[8*j +: 8];
  end

  logic sample;
  logic low_gclk;
  logic pair_gclk;
  logic [63:0] low_word;

  assign sample = advance && tag2_valid;

  bcd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (sample && tag2_kind == TAG_LOW),
    .test_enable (scan_en),
    .gated_clk   (low_gclk)
  );

  bcd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (sample && tag2_kind == TAG_HIGH),
    .test_enable (scan_en),
    .gated_clk   (pair_gclk)
  );

  always_ff @(posedge low_gclk or negedge rst_n) begin
    if (!rst_n)
      low_word <= '0;
    else
      low_word <= llr_word;
  end

  always_ff @(posedge pair_gclk or negedge rst_n) begin
    if (!rst_n)
      bank_pair <= '0;
    else
      bank_pair <= {llr_word, low_word};
  end

  // mask words, the current one indexed by the low bits of the leaf
  logic mask_gclk;
  logic cur_gclk;
  logic mask_arrive;
  logic mask_take;

  assign mask_arrive = sample && tag2_kind == TAG_MASK;
  assign mask_take = advance && e_mask_load;

  bcd_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_arrive),
    .test_enable (scan_en),
    .gated_clk   (mask_gclk)
  );

  bcd_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (mask_take),
    .test_enable (scan_en),
    .gated_clk   (cur_gclk)
  );

  always_ff @(posedge mask_gclk or negedge rst_n) begin
    if (!rst_n)
      mask_next <= '0;
    else
      mask_next <= bank_rdata;
  end

  always_ff @(posedge cur_gclk or negedge rst_n) begin
    if (!rst_n)
      mask_cur <= '0;
    else
      mask_cur <= mask_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_busy <= 1'b0;
      mask_index <= '0;
    end else if (advance) begin
      if (job_start) begin
        mask_valid <= 1'b0;
        mask_busy <= 1'b0;
        mask_index <= '0;
      end else begin
        if (fetch_mask) begin
          mask_busy <= 1'b1;
          mask_index <= mask_index + 4'd1;
        end
        if (mask_arrive) begin
          mask_busy <= 1'b0;
          mask_valid <= 1'b1;
        end
        if (e_mask_load)
          mask_valid <= 1'b0;
      end
    end
  end

  // entries, two words deep
  logic [1:0][63:0] entry_word;
  logic             entry_read;
  logic             entry_write;
  logic             entry_half;
  logic             entry_arrive;
  logic             entry_take;
  logic [31:0]      entry;

  assign entry_arrive = sample && tag2_kind == TAG_ENTRY;
  assign entry_take = advance && kind2 == KIND_SORT;

  for (genvar w = 0; w < 2; w++) begin : g_entry
    logic gclk;

    bcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_arrive && entry_write == w[0]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    logic [63:0] word_q;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        word_q <= '0;
      else
        word_q <= bank_rdata;
    end

    assign entry_word[w] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_read <= 1'b0;
      entry_write <= 1'b0;
      entry_half <= 1'b0;
      entry_count <= '0;
      entry_busy <= '0;
      entry_index <= '0;
    end else if (advance) begin
      if (job_start) begin
        entry_read <= 1'b0;
        entry_write <= 1'b0;
        entry_half <= 1'b0;
        entry_count <= '0;
        entry_busy <= '0;
        entry_index <= '0;
      end else begin
        if (fetch_entry)
          entry_index <= entry_index + 6'd1;
        if (entry_arrive)
          entry_write <= !entry_write;
        if (entry_take) begin
          entry_half <= !entry_half;
          if (entry_half)
            entry_read <= !entry_read;
        end
        entry_busy <= entry_busy + 2'(fetch_entry) - 2'(entry_arrive);
        entry_count <= entry_count + 2'(entry_arrive) - 2'(entry_take && entry_half);
      end
    end
  end

  assign entry = entry_word[entry_read][32*entry_half +: 32];
  assign column = entry[31:8];

  always_comb begin
    for (int q = 0; q < 96; q++)
      q_hot[q] = entry[7:0] == 8'(q);
  end

  // leaf counter of the execute stage and the partial sum controls it gives
  logic [8:0] ux;
  logic       decide_frozen;
  logic       decide;

  assign leaf = kind2 == KIND_LEAF;
  assign leaf_info = info2;
  assign sort = kind2 == KIND_SORT;
  assign choose = kind2 == KIND_CHOOSE;
  assign clear = job_clear;
  assign decide_frozen = leaf && !info2;
  assign decide = decide_frozen || sort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ux <= '0;
    else if (advance) begin
      if (job_start)
        ux <= '0;
      else if (decide)
        ux <= ux + 9'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      logic first;
      first = 1'b1;
      for (int b = 0; b < s; b++)
        first = first & !ux[b];
      ps_clear[s] = !ux[s] && first;
      ps_en[s] = advance && ((sort && !ux[s]) || (decide_frozen && ps_clear[s]));
    end
    for (int j = 0; j < 256; j++) begin
      ps_mask[j] = 1'b1;
      for (int b = 0; b < 8; b++)
        if (j[b])
          ps_mask[j] = ps_mask[j] & ux[b];
    end
  end

  // the pe level goes out one-hot from a register, off the operand select path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      level <= '0;
    else if (advance)
      for (int l = 2; l <= 9; l++)
        level[l] <= kind1 == KIND_PE && lvl1 == 4'(l);
  end

  // execute stage strobes
  always_comb begin
    for (int q = 0; q < 4; q++)
      llr_en[q] = advance && (sort || (level[5] && index2[1:0] == 2'(q)));
    llr_en[4] = advance && (sort || (level[4] && !index2[0]));
    llr_en[5] = advance && (sort || (level[4] && index2[0]));
    llr_en[6] = advance && (sort || level[3]);
    llr_en[7] = advance && (sort || level[2]);
    din_en[0] = advance && x_pe && lvl2 >= 4'd6 && !x_high;
    din_en[1] = advance && x_pe && lvl2 >= 4'd6 && x_high;
    dec_en = {4{advance && (sort || job_clear)}} | {3'd0, advance && choose};
    syn_en = advance && (sort || job_clear);
    for (int s = 0; s < 4; s++) begin
      own[s] = x_pe && lvl2 == 4'(s + 6);
      read_level[s] = lvl2 == 4'(s + 5);
    end
  end

  assign pe_g = g2;
  assign pe_index = index2;
  assign cap_en = advance && rd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (advance) begin
      if (job_clear)
        done <= 1'b0;
      else if (choose)
        done <= 1'b1;
    end
  end

endmodule
