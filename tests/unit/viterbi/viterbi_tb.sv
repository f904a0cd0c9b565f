`timescale 1ns / 1ps

module viterbi_tb;

  parameter int ACS_UNITS = 64;

  localparam int LINES_PER_CASE = 104;
  localparam int TIMEOUT = 20000;
  localparam int MAX_CASES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic freeze = 1'b0;
  logic job_start = 1'b0;
  logic job_clear = 1'b0;
  logic [1:0] job_type = '0;
  logic [2:0] job_slot = '0;
  logic [6:0] job_k = '0;
  logic [23:0] job_syndrome = '0;
  logic [9:0] slot_lap_length = '0;
  logic [9:0] slot_fill_end = '0;

  logic         eng_done;
  logic [1:0]   eng_verdict;
  logic [1:0]   eng_path;
  logic [11:0]  eng_metric;
  logic [127:0] eng_payload;
  logic         eng_rd;
  logic         eng_wr;
  logic [8:0]   eng_addr;
  logic [63:0]  eng_wdata;
  logic [63:0]  eng_bm;
  logic [63:0]  eng_rdata;
  logic         survivor_men;
  logic         survivor_wen;
  logic         survivor_ren;
  logic [7:0]   survivor_addr;
  logic [63:0]  survivor_din;
  logic [63:0]  survivor_bm;
  logic [63:0]  survivor_dout;

  always #4.069 clk = !clk;

  bcd_viterbi #(.ACS_UNITS(ACS_UNITS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_rst_n      (rst_n),
    .scan_en         (1'b0),
    .freeze          (freeze),
    .job_start       (job_start),
    .job_type        (job_type),
    .job_slot        (job_slot),
    .job_k           (job_k),
    .job_syndrome    (job_syndrome),
    .slot_lap_length (slot_lap_length),
    .slot_fill_end   (slot_fill_end),
    .job_clear       (job_clear),
    .eng_done        (eng_done),
    .eng_verdict     (eng_verdict),
    .eng_path        (eng_path),
    .eng_metric      (eng_metric),
    .eng_payload     (eng_payload),
    .eng_rd          (eng_rd),
    .eng_wr          (eng_wr),
    .eng_addr        (eng_addr),
    .eng_wdata       (eng_wdata),
    .eng_bm          (eng_bm),
    .eng_rdata       (eng_rdata),
    .survivor_men    (survivor_men),
    .survivor_wen    (survivor_wen),
    .survivor_ren    (survivor_ren),
    .survivor_addr   (survivor_addr),
    .survivor_din    (survivor_din),
    .survivor_bm     (survivor_bm),
    .survivor_dout   (survivor_dout)
  );

  bcd_sram_256x64 u_survivor (
    .clk  (clk),
    .men  (survivor_men),
    .wen  (survivor_wen),
    .ren  (survivor_ren),
    .addr (survivor_addr),
    .din  (survivor_din),
    .bm   (survivor_bm),
    .dout (survivor_dout)
  );

  // bank with the port's capture and hold registers; a frozen edge belongs to a steal
  logic [63:0] bank [512];
  logic [63:0] bank_out;
  logic [63:0] bank_capture;
  logic [63:0] bank_hold;
  logic        engine_read_done = 1'b0;
  logic        previous_frozen = 1'b0;

  always @(posedge clk) begin
    if (freeze) begin
      bank_out <= {$urandom, $urandom};
      if ($urandom_range(1, 0) == 1) begin
        bank[{1'b1, 8'($urandom)}] <= {$urandom, $urandom};
      end
    end else begin
      if (eng_rd) begin
        bank_out <= bank[eng_addr];
      end
      if (eng_wr) begin
        bank[eng_addr] <= (bank[eng_addr] & ~eng_bm) | (eng_wdata & eng_bm);
      end
    end
    if (engine_read_done) begin
      bank_capture <= bank_out;
    end
    if (freeze && !previous_frozen) begin
      bank_hold <= bank_capture;
    end
    engine_read_done <= eng_rd && !freeze;
    previous_frozen <= freeze;
  end

  assign eng_rdata = previous_frozen ? bank_hold : bank_capture;

  // unfrozen edges from the start edge to the edge after which eng_done rises
  logic        counting = 1'b0;
  int unsigned edges = 0;
  int unsigned measured = 0;

  always @(posedge clk) begin
    if (job_start) begin
      counting <= 1'b1;
      edges <= 0;
    end else if (counting) begin
      if (eng_done) begin
        counting <= 1'b0;
        measured <= edges;
      end else if (!freeze) begin
        edges <= edges + 1;
      end
    end
  end

  // request rules
  int request_errors = 0;

  always @(posedge clk) begin
    if (freeze && (survivor_men || survivor_wen || survivor_ren)) begin
      request_errors <= request_errors + 1;
    end
    if (rst_n && !freeze && (eng_rd || eng_wr)) begin
      if (eng_rd && eng_wr) begin
        request_errors <= request_errors + 1;
      end
      if (eng_addr[8:6] != {1'b0, job_slot[1:0]}) begin
        request_errors <= request_errors + 1;
      end
      if (eng_wr && (!eng_addr[5] || !(eng_bm inside {64'hff, 64'hff00, 64'hff0000, 64'hff00000000, 64'hff0000000000, 64'hff000000000000}))) begin
        request_errors <= request_errors + 1;
      end
      if (eng_rd && !eng_addr[5] && eng_addr[4:0] > 5'd23) begin
        request_errors <= request_errors + 1;
      end
    end
  end

  function automatic int unsigned expected_length(int unsigned k);
    return 9 * ((3 * k + 7) / 8) + (3 * k + 6) * (64 / ACS_UNITS) + 2 * k + 17;
  endfunction

  logic [63:0] cases [1 + MAX_CASES * LINES_PER_CASE];
  int          freeze_percent = 0;
  int          freeze_percent_list [3] = '{0, 30, 70};

  // stimulus changes 1 ns after the edge because the simulator clocks the flops behind the kit clock gate
  // after assignments made by this process at the same edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic tick();
    step();
    freeze = ($urandom_range(99, 0) < freeze_percent);
  endtask

  function automatic logic idle_outputs();
    return !eng_done && eng_verdict == '0 && eng_payload == '0 && !eng_rd && !eng_wr
        && eng_addr == '0 && eng_wdata == '0 && eng_bm == '0
        && !survivor_men && !survivor_wen && !survivor_ren;
  endfunction

  task automatic run_case(input int index, output logic passed);
    int base;
    int timeout;
    int slot_base;
    logic [63:0] header [8];
    logic [63:0] word;
    logic [127:0] payload_seen;
    logic [1:0] verdict_seen;
    int errors_before;

    base = 1 + index * LINES_PER_CASE;
    for (int i = 0; i < 8; i++) begin
      header[i] = cases[base + i];
    end
    passed = 1'b1;
    errors_before = request_errors;

    slot_base = 64 * (int'(header[1]) % 4);
    for (int w = 0; w < 512; w++) begin
      bank[w] <= (w / 64 == slot_base / 64) ? cases[base + 8 + w % 64] : {$urandom, $urandom};
    end

    job_k = 7'(header[0]);
    job_slot = 3'(header[1]);
    job_syndrome = 24'(header[2]);
    slot_lap_length = 10'(header[3]);
    slot_fill_end = 10'(header[4]);
    job_type = 2'(header[5]);
    repeat ($urandom_range(4, 1)) tick();
    if (!idle_outputs()) begin
      $display("case %0d: outputs not idle before the start", index);
      passed = 1'b0;
    end

    step();
    job_start = 1'b1;
    freeze = 1'b0;
    tick();
    job_start = 1'b0;

    timeout = 0;
    while (!eng_done && timeout < TIMEOUT) begin
      tick();
      timeout++;
    end
    if (!eng_done) begin
      $display("case %0d: no eng_done after %0d cycles", index, TIMEOUT);
      passed = 1'b0;
      return;
    end

    // the result must hold until job_clear, whatever the freeze
    payload_seen = eng_payload;
    verdict_seen = eng_verdict;
    repeat ($urandom_range(6, 0)) begin
      tick();
      if (eng_payload != payload_seen || eng_verdict != verdict_seen || !eng_done) begin
        $display("case %0d: result changed before job_clear", index);
        passed = 1'b0;
      end
    end
    step();
    job_clear = 1'b1;
    freeze = 1'b0;
    step();
    job_clear = 1'b0;
    step();
    if (!idle_outputs()) begin
      $display("case %0d: outputs not idle after job_clear (done %b verdict %0d payload %h rd %b wr %b addr %h wdata %h bm %h survivor %b%b%b)", index,
               eng_done, eng_verdict, eng_payload, eng_rd, eng_wr, eng_addr, eng_wdata, eng_bm, survivor_men, survivor_wen, survivor_ren);
      passed = 1'b0;
    end

    if (verdict_seen != 2'(header[6]) || eng_path != '0 || eng_metric != '0) begin
      $display("case %0d: verdict %0d, expected %0d", index, verdict_seen, header[6][1:0]);
      passed = 1'b0;
    end
    if (payload_seen != {64'd0, header[7]}) begin
      $display("case %0d: payload %h, expected %h", index, payload_seen, header[7]);
      passed = 1'b0;
    end
    if (measured != expected_length(int'(header[0]))) begin
      $display("case %0d: %0d unfrozen edges, expected %0d", index, measured, expected_length(int'(header[0])));
      passed = 1'b0;
    end
    for (int w = 0; w < 32; w++) begin
      word = bank[slot_base + 32 + w];
      if (word != cases[base + 72 + w]) begin
        $display("case %0d: trellis word %0d is %h, expected %h", index, w, word, cases[base + 72 + w]);
        passed = 1'b0;
      end
    end
    if (request_errors != errors_before) begin
      $display("case %0d: bank request outside the rules", index);
      passed = 1'b0;
    end
  endtask

  initial begin
    string hex_file;
    int count;
    int passes;
    int failures;
    logic passed;

    if (!$value$plusargs("hex=%s", hex_file)) begin
      $fatal(1, "no +hex= given");
    end
    $readmemh(hex_file, cases);
    count = int'(cases[0]);
    if (count == 0 || count > MAX_CASES) begin
      $fatal(1, "%s holds %0d cases", hex_file, count);
    end

    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    passes = 0;
    failures = 0;
    foreach (freeze_percent_list[mode]) begin
      freeze_percent = freeze_percent_list[mode];
      for (int index = 0; index < count; index++) begin
        run_case(index, passed);
        if (passed) begin
          passes++;
        end else begin
          $display("case %0d failed with %0d%% frozen edges", index, freeze_percent);
          failures++;
        end
      end
    end
    $display("acs units %0d: %0d cases, frozen edges at 0, 30 and 70 percent", ACS_UNITS, count);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "viterbi unit test failed");
    end
    $finish;
  end

endmodule
