module bcd_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  input  logic         scan_en,

  input  logic         creq_valid,
  input  logic         creq_write,
  input  logic [11:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,

  output logic [255:0] slot_cfg,
  output logic [7:0]   slot_lock,
  input  logic [1:0]   beat_read,
  input  logic [1:0]   beat_mid,
  input  logic         slot_set,
  input  logic [2:0]   slot_set_index,
  input  logic         discard,
  input  logic         freeze,
  input  logic         lap_overrun,
  output logic         own_next,
  output logic         bank_next,

  output logic         job_start,
  output logic [1:0]   job_type,
  output logic [2:0]   job_slot,
  output logic [6:0]   job_k,
  output logic [8:0]   job_table,
  output logic [23:0]  job_syndrome,
  output logic [9:0]   slot_lap_start,
  output logic [9:0]   slot_lap_length,
  output logic [9:0]   slot_fill_end,
  output logic         job_clear,
  output logic         job_running,
  input  logic         eng_done,
  input  logic [1:0]   eng_verdict,
  input  logic [1:0]   eng_path,
  input  logic [11:0]  eng_metric,

  input  logic         packet_empty,
  output logic         packet_load,
  output logic [63:0]  packet_header,
  output logic [1:0]   packet_words
);

  localparam logic [1:0]  VERDICT_ABORTED = 2'd2;

  // ID[3:1] is the metal revision, wired from tie cells that a metal-only change can swap
  logic [2:0]  metal_revision;
  logic [31:0] id;

  bcd_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  assign id = {28'h4243443, metal_revision, 1'b1};

  // register access
  logic reg_write;
  logic write_control;
  logic write_discards;
  logic write_desc_lo;
  logic write_desc_hi;
  logic write_slot;

  assign reg_done = creq_valid & ~creq_addr[11];
  assign reg_write = reg_done & creq_write;
  assign write_control = reg_write & (creq_addr == 12'h002);
  assign write_discards = reg_write & (creq_addr == 12'h003);
  assign write_desc_lo = reg_write & (creq_addr == 12'h004);
  assign write_desc_hi = reg_write & (creq_addr == 12'h005);
  assign write_slot = reg_write & (creq_addr[11:3] == 9'h001);

  // queue, the head entry holds the running job
  typedef struct packed {
    logic [23:0] syndrome;
    logic [8:0]  table_base;
    logic [6:0]  k;
    logic [1:0]  job_type;
    logic [2:0]  slot;
    logic [7:0]  tag;
  } job_t;

  job_t [7:1]  queue;
  job_t        head;
  logic [3:0]  count;
  logic [28:0] desc_lo;
  logic [23:0] desc_hi;
  job_t        pushed;
  logic        push;
  logic        pop;
  logic        overflow;
  logic        rejected;
  logic [3:0]  count_after_pop;

  // descriptor ranges, checked as DESC_LO is written
  logic [6:0] staged_k;
  logic [8:0] staged_table;
  logic [9:0] staged_table_end;
  logic       staged_lte;
  logic       staged_in_range;
  logic       desc_in_range;

  assign staged_k = creq_wdata[19:13];
  assign staged_table = creq_wdata[28:20];
  assign staged_lte = creq_wdata[12];
  assign staged_table_end = {1'b0, staged_table} + 10'd7 + {4'b0000, staged_k[6:1]} + {9'b0, staged_k[0]};

  always_comb begin
    if (staged_lte)
      staged_in_range = staged_k >= 7'd24 && staged_k <= 7'd64;
    else
      staged_in_range = staged_k >= 7'd32 && staged_k <= 7'd96 && staged_table[8] && staged_table_end <= 10'd511;
  end

  assign pushed = {creq_wdata[23:0], desc_lo};
  assign push = write_desc_hi & (count != 4'd8) & desc_in_range;
  assign count_after_pop = count - {3'b000, pop};

  logic queue_clk;

  bcd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n)
      queue <= '0;
    else
      for (int i = 1; i < 8; i++) begin
        if (push && count_after_pop == 4'(i))
          queue[i] <= pushed;
        else if (pop && i < 7)
          queue[i] <= queue[i+1];
      end
  end

  // the head's slot picks the bank that the engine reads, so the head is on the bank drivers' reset
  always_ff @(posedge queue_clk) begin
    if (!bank_rst_n)
      head <= '0;
    else if (push && count_after_pop == 4'd0)
      head <= pushed;
    else if (pop)
      head <= queue[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count_after_pop + {3'b000, push};
  end

  // slot configuration, descriptor staging and status bits
  logic [7:0][31:0] slot_word;
  logic [15:0]      discards;
  logic [7:0]       slot_ready;
  logic             lap_overrun_seen;

  logic slot_clk;
  logic desc_clk;
  logic discards_clk;

  bcd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (write_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  bcd_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (write_desc_lo | write_desc_hi | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  bcd_clock_gate u_discards_gate (
    .clk         (clk),
    .enable      (write_discards | discard | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (discards_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      slot_word <= '0;
    else if (write_slot)
      slot_word[creq_addr[2:0]] <= creq_wdata;
  end

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_lo       <= '0;
      desc_hi       <= '0;
      desc_in_range <= 1'b0;
    end else begin
      if (write_desc_lo) begin
        desc_lo <= creq_wdata[28:0];
        desc_in_range <= staged_in_range;
      end
      if (write_desc_hi)
        desc_hi <= creq_wdata[23:0];
    end
  end

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n)
      discards <= '0;
    else if (write_discards)
      discards <= '0;
    else if (discard && discards != 16'hffff)
      discards <= discards + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow  <= 1'b0;
      rejected  <= 1'b0;
      lap_overrun_seen <= 1'b0;
    end else begin
      if (write_desc_hi && count == 4'd8)
        overflow <= 1'b1;
      else if (write_control && creq_wdata[1])
        overflow <= 1'b0;
      if (write_desc_hi && !desc_in_range)
        rejected <= 1'b1;
      else if (write_control && creq_wdata[2])
        rejected <= 1'b0;
      if (lap_overrun)
        lap_overrun_seen <= 1'b1;
      else if (write_control && creq_wdata[3])
        lap_overrun_seen <= 1'b0;
    end
  end

  assign slot_cfg = slot_word;

  // start and completion
  logic head_valid;
  logic running;
  logic start_now;
  logic complete_now;

  assign head_valid = count != 4'd0;
  assign start_now = head_valid & ~running & slot_ready[head.slot]
                   & ~beat_read[head.slot[2]] & ~beat_mid[head.slot[2]];
  assign complete_now = running & eng_done & ~freeze & packet_empty;
  assign own_next = start_now | (running & ~complete_now);
  assign bank_next = head.slot[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= own_next;
  end

  assign job_start = start_now;
  assign job_clear = complete_now;
  assign job_running = running;
  assign job_type = head.job_type;
  assign job_slot = head.slot;
  assign job_k = head.k;
  assign job_table = head.table_base;
  assign job_syndrome = head.syndrome;

  // abort of the head job named by its tag, held while the packet register is busy
  logic       abort_pending;
  logic [7:0] abort_tag;
  logic       abort_write;
  logic [7:0] abort_name;
  logic       abort_wanted;
  logic       abort_now;

  assign abort_write = write_control & creq_wdata[0];
  assign abort_name = abort_write ? creq_wdata[23:16] : abort_tag;
  assign abort_wanted = (abort_pending | abort_write) & head_valid & ~running & ~start_now
                      & (head.tag == abort_name);
  assign abort_now = abort_wanted & packet_empty;
  assign pop = complete_now | abort_now;

  logic abort_clk;

  bcd_clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (abort_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      abort_pending <= 1'b0;
    else
      abort_pending <= abort_wanted & ~packet_empty;
  end

  always_ff @(posedge abort_clk or negedge rst_n) begin
    if (!rst_n)
      abort_tag <= '0;
    else if (abort_write)
      abort_tag <= creq_wdata[23:16];
  end

  // ready and lock flags
  logic [7:0] flag_set;
  logic [7:0] flag_clear;

  always_comb begin
    flag_set = '0;
    flag_set[slot_set_index] = slot_set;
    flag_clear = write_control ? creq_wdata[15:8] : 8'h00;
    flag_clear[head.slot] = flag_clear[head.slot] | pop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= '0;
      slot_lock  <= '0;
    end else begin
      slot_ready <= (slot_ready & ~flag_clear) | flag_set;
      slot_lock  <= (slot_lock & ~flag_clear) | flag_set;
    end
  end

  // slot fields of the head job, frozen while it runs
  logic [2:0]  next_head_slot;
  logic [29:0] next_slot_word;

  always_comb begin
    if (count_after_pop == 4'd0)
      next_head_slot = pushed.slot;
    else if (pop)
      next_head_slot = queue[1].slot;
    else
      next_head_slot = head.slot;
    if (write_slot && creq_addr[2:0] == next_head_slot)
      next_slot_word = creq_wdata[29:0];
    else
      next_slot_word = slot_word[next_head_slot][29:0];
  end

  logic head_clk;

  bcd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~own_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_lap_start  <= '0;
      slot_lap_length <= '0;
      slot_fill_end   <= '0;
    end else if (!own_next) begin
      slot_lap_start  <= next_slot_word[9:0];
      slot_lap_length <= next_slot_word[19:10];
      slot_fill_end   <= next_slot_word[29:20];
    end
  end

  // cycle and steal counters, cycles already counts the edge it is read at
  logic [15:0] cycles;
  logic [15:0] stolen;

  logic counter_clk;

  bcd_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start_now | running | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
      stolen <= '0;
    end else if (start_now) begin
      cycles <= 16'd1;
      stolen <= '0;
    end else if (running) begin
      if (cycles != 16'hffff)
        cycles <= cycles + 16'd1;
      if (freeze && stolen != 16'hffff)
        stolen <= stolen + 16'd1;
    end
  end

  // packet handed to the result unit
  assign packet_load = pop;

  always_comb begin
    packet_header = '0;
    packet_header[7:0] = head.tag;
    packet_header[10:8] = head.slot;
    packet_header[12:11] = head.job_type;
    if (running) begin
      packet_header[14:13] = eng_verdict;
      packet_header[16:15] = eng_path;
      packet_header[28:17] = eng_metric;
      packet_header[47:32] = cycles;
      packet_header[63:48] = stolen;
      packet_words = head.k > 7'd64 ? 2'd3 : 2'd2;
    end else begin
      packet_header[14:13] = VERDICT_ABORTED;
      packet_words = 2'd1;
    end
  end

  // register reads
  logic [31:0] status;

  assign status = {7'h00, lap_overrun_seen, slot_lock, slot_ready, rejected, overflow, count == 4'd8, running, count};

  always_comb begin
    reg_rdata = '0;
    if (reg_done) begin
      case (creq_addr)
        12'h000: reg_rdata = id;
        12'h001: reg_rdata = status;
        12'h003: reg_rdata = {16'h0000, discards};
        12'h004: reg_rdata = {3'b000, desc_lo};
        12'h005: reg_rdata = {8'h00, desc_hi};
        default: begin
          if (creq_addr[11:3] == 9'h001)
            reg_rdata = slot_word[creq_addr[2:0]];
        end
      endcase
    end
  end

endmodule
