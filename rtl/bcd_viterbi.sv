module bcd_viterbi #(
  parameter int ACS_UNITS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  input  logic         scan_en,
  input  logic         freeze,
  input  logic         job_start,
  input  logic [1:0]   job_type,
  input  logic [2:0]   job_slot,
  input  logic [6:0]   job_k,
  input  logic [23:0]  job_syndrome,
  input  logic [9:0]   slot_lap_length,
  input  logic [9:0]   slot_fill_end,
  input  logic         job_clear,
  output logic         eng_done,
  output logic [1:0]   eng_verdict,
  output logic [1:0]   eng_path,
  output logic [11:0]  eng_metric,
  output logic [127:0] eng_payload,
  output logic         eng_rd,
  output logic         eng_wr,
  output logic [8:0]   eng_addr,
  output logic [63:0]  eng_wdata,
  output logic [63:0]  eng_bm,
  input  logic [63:0]  eng_rdata,
  output logic         survivor_men,
  output logic         survivor_wen,
  output logic         survivor_ren,
  output logic [7:0]   survivor_addr,
  output logic [63:0]  survivor_din,
  output logic [63:0]  survivor_bm,
  input  logic [63:0]  survivor_dout
);

  // one trellis step takes PHASES cycles, units serve states u + ACS_UNITS * phase
  localparam int PHASES = 64 / ACS_UNITS;

  typedef enum logic [2:0] {
    IDLE,
    REORDER,
    TRELLIS,
    FLUSH,
    TRACE,
    DRAIN
  } state_t;

  // interleaver column pattern, a bit reversal with the last bit inverted
  function automatic logic [4:0] column_pattern(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], ~column[4]};
  endfunction

  function automatic logic [2:0] output_triple(input int state, input int predecessor);
    logic [6:0] taps;
    taps = 7'((state / 32) * 64 + predecessor);
    return {^(taps & 7'o165), ^(taps & 7'o171), ^(taps & 7'o133)};
  endfunction

  function automatic logic [5:0] clipped_magnitude(input logic [7:0] value);
    if (value[7]) begin
      return (value <= 8'hc1) ? 6'd63 : 6'(-value);
    end
    return (value >= 8'd63) ? 6'd63 : value[5:0];
  endfunction

  state_t state;

  logic start;

  assign start = (state == IDLE) && job_start;

  // job constants
  logic [7:0] three_k;
  logic       two_rows;
  logic [5:0] dummy_count;
  logic [4:0] last_word;
  logic [7:0] last_step;
  logic [7:0] first_kept_step;
  logic [7:0] end_kept_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_k <= '0;
      two_rows <= 1'b0;
      dummy_count <= '0;
    end else if (start && !freeze) begin
      three_k <= 8'(job_k) + {job_k, 1'b0};
      two_rows <= job_k > 7'd32;
      dummy_count <= (job_k > 7'd32) ? 6'(7'd64 - job_k) : 6'(7'd32 - job_k);
    end
  end

  assign last_word = 5'((three_k - 8'd1) >> 3);
  assign last_step = three_k + 8'd5;
  assign first_kept_step = 8'(job_k);
  assign end_kept_step = {job_k, 1'b0};

  // reorder sequence
  // a buffer word takes nine slots, lanes 0 to 4, the read of the next word, lanes 5 to 7,
  // so the next word is captured at the edge of the last write that still needs the current one
  logic [3:0] slot_count;
  logic [4:0] word_count;
  logic       prologue;
  logic [1:0] stream;
  logic [4:0] column;
  logic       row;
  logic [63:0] payload;
  logic [2:0] lane;
  logic [7:0] position;
  logic       reorder_read;
  logic       reorder_write;
  logic       buffer_load;
  logic [5:0] step_index;
  logic [7:0] llr_byte;
  logic [4:0] next_column;
  logic [1:0] next_stream;
  logic       next_is_dummy;

  assign lane = (slot_count < 4'd5) ? slot_count[2:0] : 3'(slot_count - 4'd1);
  assign position = {word_count, lane};
  assign reorder_read = (state == REORDER) && !prologue && (slot_count == 4'd5) && (word_count != last_word);
  assign reorder_write = (state == REORDER) && !prologue && (slot_count != 4'd5) && (position < three_k);
  assign buffer_load = (state == REORDER) && (slot_count == 4'd8) && (prologue || (word_count != last_word));
  assign step_index = {row, 5'd0} + {1'b0, column_pattern(column)} - dummy_count;
  assign llr_byte = (10'(position) < slot_fill_end) ? payload[8 * lane +: 8] : 8'd0;

  // the next column can only be a dummy at row 0, and with one row the column after it never is
  assign next_column = column + 5'd1;
  assign next_stream = stream + 2'(column == 5'd31);
  assign next_is_dummy = {1'b0, column_pattern(next_column)} < dummy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      word_count <= '0;
      prologue <= 1'b0;
      stream <= '0;
      column <= '0;
      row <= 1'b0;
    end else if (!freeze) begin
      if (start) begin
        slot_count <= 4'd6;
        word_count <= '0;
        prologue <= 1'b1;
      end else if (state == REORDER) begin
        // the first position skips a leading dummy, column 0 being pattern value 1
        if (prologue) begin
          stream <= '0;
          column <= (!two_rows && dummy_count > 6'd1) ? 5'd1 : 5'd0;
          row <= two_rows && dummy_count > 6'd1;
        end
        if (slot_count == 4'd8) begin
          slot_count <= '0;
          prologue <= 1'b0;
          if (!prologue) begin
            word_count <= word_count + 5'd1;
          end
        end else begin
          slot_count <= slot_count + 4'd1;
        end
        if (reorder_write) begin
          if (two_rows && !row) begin
            row <= 1'b1;
          end else begin
            stream <= next_stream;
            column <= (next_is_dummy && !two_rows) ? next_column + 5'd1 : next_column;
            row <= next_is_dummy && two_rows;
          end
        end
      end
    end
  end

  // trellis issue
  // six extra steps with zero branch metrics fold the metrics pairwise into state 0, ties to the lower state,
  // so the traceback starts from state 0 and passes the best final state at step 3K - 1
  logic [7:0] issue_step;
  logic       issue_phase;
  logic [5:0] step_mod;
  logic       zero_step;
  logic       trellis_read;
  logic       last_slot;

  assign zero_step = issue_step >= three_k;
  assign trellis_read = (state == TRELLIS) && !issue_phase && !zero_step;
  assign last_slot = (issue_step == last_step) && (issue_phase || PHASES == 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= '0;
      issue_phase <= 1'b0;
      step_mod <= '0;
    end else if (!freeze) begin
      if (start) begin
        issue_step <= '0;
        issue_phase <= 1'b0;
        step_mod <= '0;
      end else if (state == TRELLIS) begin
        if (PHASES == 2) begin
          issue_phase <= !issue_phase;
        end
        if (issue_phase || PHASES == 1) begin
          issue_step <= issue_step + 8'd1;
          step_mod <= (7'(step_mod) == job_k - 7'd1) ? 6'd0 : step_mod + 6'd1;
        end
      end
    end
  end

  // slot pipeline: request, bank, capture, llr, branch metrics, acs
  logic [4:0] stage_valid;
  logic [4:0] stage_phase;
  logic [2:0] stage_zero;
  logic [2:0] stage_odd;
  logic       commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_phase <= '0;
      stage_zero <= '0;
      stage_odd <= '0;
    end else if (!freeze) begin
      stage_valid <= {stage_valid[3:0], state == TRELLIS};
      stage_phase <= {stage_phase[3:0], issue_phase};
      stage_zero <= {stage_zero[1:0], zero_step};
      stage_odd <= {stage_odd[1:0], step_mod[0]};
    end
  end

  assign commit = stage_valid[4] && (stage_phase[4] || PHASES == 1);

  // llr capture
  logic       llr_clk;
  logic [5:0] llr_magnitude [3];
  logic [2:0] llr_hard;
  logic [7:0] received [3];

  for (genvar i = 0; i < 3; i++) begin : g_received
    assign received[i] = stage_zero[2] ? 8'd0 : (stage_odd[2] ? eng_rdata[8 * (4 + i) +: 8] : eng_rdata[8 * i +: 8]);
  end

  bcd_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (stage_valid[2] && !stage_phase[2] && !freeze),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_magnitude <= '{default: '0};
      llr_hard <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        llr_magnitude[i] <= clipped_magnitude(received[i]);
        llr_hard[i] <= received[i][7];
      end
    end
  end

  // branch metrics, hard decisions inverted in the second phase for states 32 to 63
  logic       branch_clk;
  logic [7:0] branch_metric [8];
  logic [7:0] branch_next [8];
  logic [2:0] reference;

  assign reference = llr_hard ^ {3{stage_phase[3]}};

  for (genvar x = 0; x < 8; x++) begin : g_branch
    assign branch_next[x] = (x[0] != reference[0] ? 8'(llr_magnitude[0]) : 8'd0)
                          + (x[1] != reference[1] ? 8'(llr_magnitude[1]) : 8'd0)
                          + (x[2] != reference[2] ? 8'(llr_magnitude[2]) : 8'd0);
  end

  bcd_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (stage_valid[3] && !freeze),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_metric <= '{default: '0};
    end else begin
      branch_metric <= branch_next;
    end
  end

  // acs array
  logic [11:0]          state_metric [64];
  logic [11:0]          unit_metric [ACS_UNITS];
  logic [ACS_UNITS-1:0] unit_decision;

  for (genvar u = 0; u < ACS_UNITS; u++) begin : g_unit
    localparam int UPPER = 2 * (u % 32);
    localparam logic [2:0] TRIPLE_UPPER = output_triple(u, UPPER);
    localparam logic [2:0] TRIPLE_LOWER = output_triple(u, UPPER + 1);

    bcd_acs u_acs (
      .metric_upper (state_metric[UPPER]),
      .metric_lower (state_metric[UPPER + 1]),
      .branch_upper (branch_metric[TRIPLE_UPPER]),
      .branch_lower (branch_metric[TRIPLE_LOWER]),
      .metric       (unit_metric[u]),
      .decision     (unit_decision[u])
    );
  end

  // state metrics
  logic        metric_clk;
  logic [11:0] metric_next [64];

  if (PHASES == 1) begin : g_direct
    assign metric_next = unit_metric;
  end else begin : g_halves
    logic        partial_clk;
    logic [11:0] partial_metric [32];

    // the first half waits here because the second half still needs the old predecessors
    bcd_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (stage_valid[4] && !stage_phase[4] && !freeze),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_metric <= '{default: '0};
      end else begin
        partial_metric <= unit_metric;
      end
    end

    for (genvar s = 0; s < 32; s++) begin : g_join
      assign metric_next[s] = partial_metric[s];
      assign metric_next[s + 32] = unit_metric[s];
    end
  end

  bcd_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      ((start || commit) && !freeze),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_metric <= '{default: '0};
    end else begin
      for (int s = 0; s < 64; s++) begin
        state_metric[s] <= start ? 12'd0 : metric_next[s];
      end
    end
  end

  // decisions
  logic                 decision_clk;
  logic [ACS_UNITS-1:0] decision;

  bcd_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (stage_valid[4] && !freeze),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
    end else begin
      decision <= unit_decision;
    end
  end

  // traceback issue
  logic [7:0] trace_step;
  logic [7:0] write_step;
  logic [2:0] trace_valid;
  logic [2:0] trace_keep;
  logic [2:0] trace_last;
  logic       trace_start;

  // the pipeline has drained when the last slot commits with nothing behind it
  assign trace_start = (state == FLUSH) && stage_valid[4] && !stage_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_step <= '0;
      write_step <= '0;
      trace_valid <= '0;
      trace_keep <= '0;
      trace_last <= '0;
    end else if (!freeze) begin
      if (start) begin
        write_step <= '0;
      end else if (commit) begin
        write_step <= write_step + 8'd1;
      end
      if (trace_start) begin
        trace_step <= last_step;
      end else if (state == TRACE) begin
        trace_step <= trace_step - 8'd1;
      end
      trace_valid <= {trace_valid[1:0], state == TRACE};
      trace_keep <= {trace_keep[1:0], trace_step < end_kept_step};
      trace_last <= {trace_last[1:0], trace_step == first_kept_step};
    end
  end

  // survivor memory
  logic       survivor_write;
  logic       survivor_read;
  logic [7:0] survivor_address;
  logic       survivor_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_write <= 1'b0;
      survivor_read <= 1'b0;
      survivor_address <= '0;
      survivor_half <= 1'b0;
    end else if (!freeze) begin
      survivor_write <= stage_valid[4];
      survivor_read <= state == TRACE;
      survivor_address <= stage_valid[4] ? write_step : trace_step;
      survivor_half <= stage_phase[4];
    end
  end

  assign survivor_men = (survivor_write || survivor_read) && !freeze;
  assign survivor_wen = survivor_write && !freeze;
  assign survivor_ren = survivor_read && !freeze;
  assign survivor_addr = survivor_address;
  assign survivor_din = {PHASES{decision}};
  assign survivor_bm = (PHASES == 1) ? '1 : {{32{survivor_half}}, {32{!survivor_half}}};

  // survivor capture
  logic        capture_clk;
  logic [63:0] survivor_word;

  bcd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (trace_valid[1] && !freeze),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_word <= '0;
    end else begin
      survivor_word <= survivor_dout;
    end
  end

  // traceback and crc, taken in reverse bit order with a running power of x
  logic [5:0]  traced_state;
  logic        traced_bit;
  logic [15:0] crc_sum;
  logic [15:0] crc_weight;
  logic [15:0] crc_sum_next;

  assign traced_bit = traced_state[5];
  assign crc_sum_next = crc_sum ^ (traced_bit ? crc_weight : 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traced_state <= '0;
      crc_sum <= '0;
      crc_weight <= '0;
    end else if (!freeze) begin
      if (trace_start) begin
        traced_state <= '0;
        crc_sum <= '0;
        crc_weight <= 16'd1;
      end else if (trace_valid[2]) begin
        traced_state <= {traced_state[4:0], survivor_word[traced_state]};
        if (trace_keep[2]) begin
          crc_sum <= crc_sum_next;
          crc_weight <= {crc_weight[14:0], 1'b0} ^ (crc_weight[15] ? 16'h1021 : 16'd0);
        end
      end
    end
  end

  // word buffer of the reorder, then the decided bits
  logic payload_clk;
  logic payload_shift;
  logic payload_clear;

  assign payload_shift = trace_valid[2] && trace_keep[2];
  assign payload_clear = trace_start || job_clear;

  bcd_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      ((buffer_load || payload_shift || payload_clear) && !freeze),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (payload_clear) begin
      payload <= '0;
    end else if (buffer_load) begin
      payload <= eng_rdata;
    end else begin
      payload <= {payload[62:0], traced_bit};
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      eng_done <= 1'b0;
      eng_verdict <= '0;
    end else if (!freeze) begin
      case (state)
        IDLE: begin
          if (job_start) begin
            state <= REORDER;
          end
        end
        REORDER: begin
          if (slot_count == 4'd8 && !prologue && word_count == last_word) begin
            state <= TRELLIS;
          end
        end
        TRELLIS: begin
          if (last_slot) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (trace_start) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (trace_step == first_kept_step) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (job_clear) begin
            state <= IDLE;
          end
        end
      endcase
      if (job_clear) begin
        eng_done <= 1'b0;
        eng_verdict <= '0;
      end else if (trace_valid[2] && trace_last[2]) begin
        eng_done <= 1'b1;
        eng_verdict <= {1'b0, crc_sum_next != job_syndrome[15:0]};
      end
    end
  end

  // bank requests
  logic       read_next;
  logic       write_next;
  logic [8:0] address_next;
  logic [7:0] byte_next;
  logic [7:0] enable_next;
  logic [7:0] write_byte;
  logic [7:0] byte_enable;

  always_comb begin
    read_next = 1'b0;
    write_next = 1'b0;
    address_next = '0;
    byte_next = '0;
    enable_next = '0;
    if (start) begin
      read_next = 1'b1;
      address_next = {1'b0, job_slot[1:0], 6'd0};
    end else if (reorder_read) begin
      read_next = 1'b1;
      address_next = {1'b0, job_slot[1:0], 1'b0, word_count + 5'd1};
    end else if (reorder_write) begin
      write_next = 1'b1;
      address_next = {1'b0, job_slot[1:0], 1'b1, step_index[5:1]};
      byte_next = llr_byte;
      enable_next = 8'd1 << {step_index[0], stream};
    end else if (trellis_read) begin
      read_next = 1'b1;
      address_next = {1'b0, job_slot[1:0], 1'b1, step_mod[5:1]};
    end
  end

  // the bank request, on the bank drivers' reset
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      eng_rd <= 1'b0;
      eng_wr <= 1'b0;
      eng_addr <= '0;
      write_byte <= '0;
      byte_enable <= '0;
    end else if (!freeze) begin
      eng_rd <= read_next;
      eng_wr <= write_next;
      eng_addr <= address_next;
      write_byte <= byte_next;
      byte_enable <= enable_next;
    end
  end

  assign eng_wdata = {8{write_byte}};

  for (genvar b = 0; b < 8; b++) begin : g_byte_mask
    assign eng_bm[8 * b +: 8] = {8{byte_enable[b]}};
  end

  assign eng_path = '0;
  assign eng_metric = '0;
  assign eng_payload = {64'd0, payload};

endmodule
