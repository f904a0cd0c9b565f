`timescale 1ns / 1ps

module top_tb;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [47:0] llr_data = '0;
  logic [2:0]  llr_slot = '0;
  logic        llr_start = 1'b0;
  logic        llr_end = 1'b0;
  logic        res_valid;
  logic        res_first;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #4.069 clk = ~clk;
  always #10.0 cfg_clk = ~cfg_clk;

  lahti_bcd dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // deterministic data
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  function automatic logic [47:0] random_lanes();
    logic [63:0] value;
    value = {next_random(), next_random()};
    return value[47:0];
  endfunction

  // register port, four-phase on cfg_clk, shared by the stimulus threads
  semaphore cfg_lock = new(1);

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    cfg_lock.get(1);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 200)
        $fatal(1, "no acknowledge for address %h", addr);
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
    cfg_lock.put(1);
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
    check(unused == 32'h0, "read data after a write");
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic bank_wr(input bit bank, input logic [8:0] word, input logic [63:0] value);
    cfg_wr({1'b1, bank, word, 1'b0}, value[31:0]);
    cfg_wr({1'b1, bank, word, 1'b1}, value[63:32]);
  endtask

  task automatic bank_rd(input bit bank, input logic [8:0] word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    cfg_rd({1'b1, bank, word, 1'b0}, low);
    cfg_rd({1'b1, bank, word, 1'b1}, high);
    value = {high, low};
  endtask

  // beats, one every four cycles at most
  task automatic beat(input logic [2:0] slot, input bit start, input bit stop, input logic [47:0] data,
                      input int gap = 4);
    @(posedge clk);
    llr_valid <= 1'b1;
    llr_slot <= slot;
    llr_start <= start;
    llr_end <= stop;
    llr_data <= data;
    @(posedge clk);
    llr_valid <= 1'b0;
    llr_start <= 1'b0;
    llr_end <= 1'b0;
    repeat (gap - 2) @(posedge clk);
  endtask

  function automatic logic [47:0] lanes(input int l0, input int l1, input int l2);
    return {30'h0, 6'(l2), 6'(l1), 6'(l0)};
  endfunction

  // result link with some back-pressure
  logic [63:0] words[$];
  int          lengths[$];
  logic        in_packet = 1'b0;

  always @(posedge clk) begin
    res_ready <= (next_random() % 4) != 0;
    if (res_valid && res_ready) begin
      check(res_first == !in_packet, "res_first on the first word only");
      words.push_back(res_data);
      in_packet <= !res_last;
      if (res_last)
        lengths.push_back(words.size() - lengths.sum());
    end
  end

  task automatic wait_packet(output logic [63:0] packet[$]);
    int waited = 0;
    while (lengths.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000)
        $fatal(1, "no packet");
    end
    packet = {};
    repeat (lengths.pop_front())
      packet.push_back(words.pop_front());
  endtask

  // fill a slot with the given beats and end the transmission
  task automatic fill(input logic [2:0] slot, input logic [47:0] data[$]);
    foreach (data[b])
      beat(slot, b == 0, b == data.size() - 1, data[b]);
  endtask

  // one job, optionally with traffic into its bank
  bit          disturb = 1'b0;
  bit          disturbing = 1'b0;
  logic [2:0]  disturb_slot;

  task automatic run_job(input logic [7:0] tag, input logic [2:0] slot, input logic [1:0] job_type,
                         input logic [6:0] k, input logic [8:0] table_base, input logic [23:0] syndrome,
                         output logic [63:0] packet[$]);
    cfg_wr(12'h004, {3'b000, table_base, k, job_type, slot, tag});
    cfg_wr(12'h005, {8'h00, syndrome});
    disturbing = disturb;
    wait_packet(packet);
    disturbing = 1'b0;
    check(packet.size() == (k > 64 ? 3 : 2), "packet length");
    check(packet[0][7:0] == tag && packet[0][10:8] == slot && packet[0][12:11] == job_type,
          "header tag, slot and type");
    check(packet[0][14:13] <= 2'd1, "verdict pass or fail");
    check(packet[0][31:29] == 3'b000, "header bits 31:29");
    check(packet[0][47:32] > packet[0][63:48], "cycles above stolen");
    $display("job %h: verdict %0d path %0d metric %0d cycles %0d stolen %0d",
             tag, packet[0][14:13], packet[0][16:15], packet[0][28:17], packet[0][47:32], packet[0][63:48]);
  endtask

  // beats and register accesses that steal edges from the job
  initial begin
    forever begin
      @(posedge clk);
      if (disturbing) begin
        beat(disturb_slot, next_random() % 8 == 0, 1'b0, 48'(next_random()), 4 + next_random() % 3);
      end
    end
  end

  initial begin
    forever begin
      logic [63:0] value;
      @(posedge cfg_clk);
      if (disturbing) begin
        bank_rd(disturb_slot[2], 9'(300 + next_random() % 16), value);
        bank_wr(disturb_slot[2], {1'b0, disturb_slot[1:0], 6'd60}, 64'(next_random()));
      end
    end
  end

  // compare two runs of one job on identical data
  task automatic compare(input logic [63:0] quiet[$], input logic [63:0] busy[$]);
    check(quiet[0][28:13] == busy[0][28:13], "verdict, path and metric with steals");
    check(quiet[0][47:32] - quiet[0][63:48] == busy[0][47:32] - busy[0][63:48], "unstalled cycles with steals");
    check(quiet[0][63:48] == 16'd0, "no steals in the quiet run");
    check(busy[0][63:48] != 16'd0, "steals in the busy run");
    for (int i = 1; i < quiet.size(); i++)
      check(quiet[i] == busy[i], $sformatf("payload word %0d with steals", i));
  endtask

  localparam logic [4:0] PATTERN [32] = '{0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                                          12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31};

  initial begin
    logic [31:0] value;
    logic [63:0] word;
    logic [47:0] nr_beats[$];
    logic [47:0] lte_beats[$];
    logic [63:0] quiet[$];
    logic [63:0] busy[$];
    logic [63:0] header[$];

    repeat (3) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // registers
    cfg_rd(12'h000, value);
    check(value == 32'h4243_4433, "ID");
    cfg_rd(12'h001, value);
    check(value == 32'h0, "STATUS after reset");
    cfg_wr(12'h00f, 32'hdead_beef);
    cfg_rd(12'h00f, value);
    check(value == 32'hdead_beef, "SLOT_CFG[7] read back");
    cfg_rd(12'h7ff, value);
    check(value == 32'h0, "unlisted address");

    // nr table in bank 0: K = 32 at kernel positions 480 to 511
    for (int m = 0; m < 8; m++)
      bank_wr(1'b0, 9'(256 + m), m == 7 ? 64'hffff_ffff_0000_0000 : 64'h0);
    for (int i = 0; i < 32; i += 2)
      bank_wr(1'b0, 9'(264 + i / 2), {next_random() & 32'hffff_ff00 | 32'(i + 1),
                                       next_random() & 32'hffff_ff00 | 32'(i)});
    bank_rd(1'b0, 9'd263, word);
    check(word == 64'hffff_ffff_0000_0000, "table word read back");

    // one nr transmission into slot 1
    cfg_wr(12'h009, 32'h2008_0000);
    for (int b = 0; b < 64; b++)
      nr_beats.push_back(random_lanes());
    fill(3'd1, nr_beats);
    repeat (4) @(posedge clk);
    cfg_rd(12'h001, value);
    check(value[23:8] == 16'h0202, "slot 1 ready and locked");

    // sub-block deinterleaving and sign extension
    for (int b = 0; b < 64; b += 13) begin
      logic [63:0] expected;
      for (int j = 0; j < 8; j++)
        expected[8*j +: 8] = 8'(signed'(nr_beats[b][6*j +: 6]));
      bank_rd(1'b0, 9'(64 + 2 * PATTERN[b / 2] + b % 2), word);
      check(word == expected, $sformatf("slot 1 word of beat %0d", b));
    end

    // a beat for a locked slot is counted
    beat(3'd1, 1'b0, 1'b0, 48'hfff);
    cfg_rd(12'h003, value);
    check(value == 32'd1, "DISCARDS after a locked beat");
    cfg_wr(12'h003, 32'h0);
    cfg_rd(12'h003, value);
    check(value == 32'd0, "DISCARDS cleared");

    // saturating sums over laps of 16 positions, then a kept transmission
    cfg_wr(12'h00b, 32'h0000_4010);
    for (int lap = 0; lap < 5; lap++) begin
      beat(3'd3, lap == 0, 1'b0, lanes(31, -32, 1));
      beat(3'd3, 1'b0, 1'b0, lanes(-5, 0, 0));
    end
    bank_rd(1'b0, 9'd194, word);
    check(word == 64'h0000_0000_0005_817f, "saturated lap sums");
    bank_rd(1'b0, 9'd195, word);
    check(word == 64'h0000_0000_0000_00e7, "lap sums");
    cfg_wr(12'h00b, 32'h8000_4010);
    beat(3'd3, 1'b1, 1'b0, lanes(0, 0, 1));
    bank_rd(1'b0, 9'd194, word);
    check(word == 64'h0000_0000_0006_817f, "kept transmission adds");

    // nr job alone, then on the same data again under steals
    cfg_wr(12'h008, 32'h2008_0000);
    fill(3'd0, nr_beats);
    run_job(8'h11, 3'd0, 2'd0, 7'd32, 9'd256, 24'h00_1234, quiet);
    fill(3'd0, nr_beats);
    disturb = 1'b1;
    disturb_slot = 3'd2;
    run_job(8'h12, 3'd0, 2'd0, 7'd32, 9'd256, 24'h00_1234, busy);
    disturb = 1'b0;
    compare(quiet, busy);
    cfg_rd(12'h001, value);
    check(value[23:8] == 16'h0202, "slot 0 unlocked after completion");

    // lte job alone, then again under steals in bank 1
    cfg_wr(12'h00d, 32'h4781_e000);
    for (int b = 0; b < 15; b++)
      lte_beats.push_back(random_lanes());
    fill(3'd5, lte_beats);
    run_job(8'h21, 3'd5, 2'd2, 7'd40, 9'd0, 24'h00_5a5a, quiet);
    fill(3'd5, lte_beats);
    disturb = 1'b1;
    disturb_slot = 3'd6;
    run_job(8'h22, 3'd5, 2'd2, 7'd40, 9'd0, 24'h00_5a5a, busy);
    disturb = 1'b0;
    compare(quiet, busy);

    // a full queue drops the ninth descriptor, aborts empty it
    for (int i = 0; i < 9; i++) begin
      cfg_wr(12'h004, {3'b000, 9'd0, 7'd40, 2'd3, 3'd7, 8'(i)});
      cfg_wr(12'h005, 32'h0);
    end
    cfg_rd(12'h001, value);
    check(value[6:0] == 7'h68, "STATUS with a full queue and an overflow");
    cfg_wr(12'h002, {8'h00, 8'h55, 16'h0001});
    cfg_rd(12'h001, value);
    check(value[6:0] == 7'h68, "an abort naming no queued tag has no effect");
    for (int i = 0; i < 8; i++) begin
      cfg_wr(12'h002, {8'h00, 8'(i), 16'h0001});
      wait_packet(header);
      check(header.size() == 1 && header[0] == {49'h0, 2'd2, 2'd3, 3'd7, 8'(i)}, "aborted header");
    end
    cfg_wr(12'h002, 32'h2);
    cfg_rd(12'h001, value);
    check(value[6:0] == 7'h00, "queue empty after aborts");

    // a core reset while a request is pending keeps the request
    fork
      cfg_rd(12'h000, value);
      begin
        @(posedge cfg_req);
        #3.0 rst_n = 1'b0;
        #40.0 rst_n = 1'b1;
      end
    join
    check(value == 32'h4243_4433, "read across a core reset");
    cfg_rd(12'h00f, value);
    check(value == 32'h0, "SLOT_CFG cleared by the core reset");

    // a configuration reset alone leaves the core as it was
    cfg_wr(12'h00e, 32'h1234_5678);
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    cfg_rd(12'h00e, value);
    check(value == 32'h1234_5678, "SLOT_CFG kept over a configuration reset");

    $display("unit-top: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top smoke failed");
    $finish;
  end

endmodule
