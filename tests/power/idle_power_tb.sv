`timescale 1ns / 1ps

module idle_power_tb;

  localparam real CLK_HALF = 4.069;
  localparam real CFG_HALF = 10.0;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_DESC_LO = 12'h004;
  localparam logic [11:0] ADDR_DESC_HI = 12'h005;
  localparam logic [11:0] ADDR_SLOT_CFG0 = 12'h008;
  localparam logic [11:0] ADDR_BANK_WINDOW = 12'h800;
  localparam logic [31:0] ID_MASKED = 32'h4243_4431;
  localparam int TABLE_WORD = 256;
  localparam logic [2:0] SLOT = 3'd1;
  localparam logic [7:0] TAG = 8'h5a;
  localparam int MIN_WINDOW_CYCLES = 2000;
  localparam int JOB_TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic llr_valid = 1'b0;
  logic [47:0] llr_data = '0;
  logic [2:0] llr_slot = '0;
  logic llr_start = 1'b0;
  logic llr_end = 1'b0;
  logic res_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  wire res_valid;
  wire res_first;
  wire res_last;
  wire [63:0] res_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  lahti_bcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_slot(llr_slot),
    .llr_start(llr_start),
    .llr_end(llr_end),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // cfg_clk starts off the clk grid, the clocks being unrelated
  always #CLK_HALF clk = ~clk;

  initial begin
    #3.1;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    $error("IDLE FAIL at %0t ps: %s", $realtime, message);
    errors++;
  endfunction

  // case file
  int job_type = -1;
  int job_k = -1;
  logic [23:0] syndrome;
  logic [63:0] table_words [$];
  logic [31:0] slot_config;
  int transmissions = 0;
  logic [49:0] beats [$];
  int expected_verdict = -1;
  int expected_path;
  int expected_metric;
  logic [63:0] expected_payload [$];
  int unstalled = -1;

  task automatic read_case(input string path);
    int file;
    string line;
    string word;
    int section;
    int left;
    int first;
    int last;
    int value;
    logic [63:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "IDLE FAIL: cannot open case %s", path);
    end

    // lines that follow a counted header: 1 table, 2 beats, 3 payload, 4 slot words
    section = 0;
    left = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if (left > 0) begin
        case (section)
          1: begin
            void'($sscanf(line, "%h", data));
            table_words.push_back(data);
          end
          2: begin
            if ($sscanf(line, "%d %d %h", first, last, data) != 3) $fatal(1, "IDLE FAIL: beat line '%s'", line);
            beats.push_back({first[0], last[0], data[47:0]});
          end
          3: begin
            void'($sscanf(line, "%h", data));
            expected_payload.push_back(data);
          end
          default: ;
        endcase
        left--;
        continue;
      end
      void'($sscanf(line, "%s", word));
      case (word)
        "type": void'($sscanf(line, "%s %d", word, job_type));
        "k": void'($sscanf(line, "%s %d", word, job_k));
        "syndrome": void'($sscanf(line, "%s %h", word, syndrome));
        "table": begin
          void'($sscanf(line, "%s %d", word, left));
          section = 1;
        end
        "tx": begin
          void'($sscanf(line, "%s %h %d", word, slot_config, left));
          section = 2;
          transmissions++;
        end
        "result": begin
          void'($sscanf(line, "%s %d %d %d %d", word, expected_verdict, expected_path, expected_metric, left));
          section = 3;
        end
        "unstalled": void'($sscanf(line, "%s %d", word, unstalled));
        "slot": begin
          void'($sscanf(line, "%s %d", word, left));
          section = 4;
        end
        default: ;
      endcase
    end
    $fclose(file);

    if (job_type < 0 || job_k < 0 || expected_verdict < 0 || unstalled < 0 || beats.size() == 0) begin
      $fatal(1, "IDLE FAIL: case %s is incomplete", path);
    end
    // a second transmission would need the slot unlocked between the two, which this bench does not do
    if (transmissions != 1) begin
      $fatal(1, "IDLE FAIL: case %s has %0d transmissions, only one is supported", path, transmissions);
    end
    if (expected_payload.size() != (job_k + 63) / 64) begin
      $fatal(1, "IDLE FAIL: case %s gives %0d payload words for K = %0d", path, expected_payload.size(), job_k);
    end
  endtask

  // four-phase access, inputs changed on the falling edge
  realtime last_access_end = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int edges;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 100);
    if (cfg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < 100);
    if (cfg_ack !== 1'b0) fail($sformatf("acknowledge stuck for address %h", address));
    last_access_end = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // one beat every four cycles, the fastest the port allows
  task automatic send_beat(input logic [49:0] beat);
    @(negedge clk);
    llr_valid = 1'b1;
    llr_slot = SLOT;
    llr_start = beat[49];
    llr_end = beat[48];
    llr_data = beat[47:0];
    @(negedge clk);
    llr_valid = 1'b0;
    llr_start = 1'b0;
    llr_end = 1'b0;
    llr_data = '0;
    repeat (2) @(negedge clk);
  endtask

  // result link, always ready
  logic [65:0] words [$];
  realtime last_word_taken = 0;
  bit quiet = 1'b0;
  int window_edges = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid === 1'b1 && res_ready) begin
      words.push_back({res_first, res_last, res_data});
      last_word_taken = $realtime;
    end
    if (quiet) begin
      window_edges++;
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b in the idle window", res_valid));
    end
  end

  always @(posedge cfg_clk) begin
    if (quiet && cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b in the idle window", cfg_ack));
  end

  function automatic void check_packet();
    logic [63:0] header;
    int cycles;
    int stolen;

    if (words.size() != 1 + expected_payload.size()) begin
      fail($sformatf("%0d result words instead of %0d", words.size(), 1 + expected_payload.size()));
      return;
    end
    header = words[0][63:0];
    cycles = header[47:32];
    stolen = header[63:48];
    $display("header %h: verdict %0d, path %0d, metric %0d, cycles %0d, stolen %0d", header, header[14:13],
             header[16:15], header[28:17], cycles, stolen);
    if (words[0][65] !== 1'b1) fail("header without res_first");
    if (header[7:0] !== TAG || header[10:8] !== SLOT || header[12:11] !== job_type[1:0]) begin
      fail($sformatf("header %h names another job", header));
    end
    if (header[14:13] !== expected_verdict[1:0] || header[16:15] !== expected_path[1:0]
        || header[28:17] !== expected_metric[11:0] || header[31:29] !== 3'd0) begin
      fail($sformatf("header %h, expected verdict %0d, path %0d, metric %0d", header, expected_verdict,
                     expected_path, expected_metric));
    end
    if (cycles - stolen != unstalled) fail($sformatf("%0d unstalled cycles instead of %0d", cycles - stolen, unstalled));
    foreach (expected_payload[index]) begin
      if (words[index + 1][63:0] !== expected_payload[index]) begin
        fail($sformatf("payload word %0d is %h instead of %h", index, words[index + 1][63:0],
                       expected_payload[index]));
      end
      if (words[index + 1][65] !== 1'b0) fail($sformatf("payload word %0d with res_first", index));
      if (words[index + 1][64] !== (index == expected_payload.size() - 1)) begin
        fail($sformatf("payload word %0d with res_last %b", index, words[index + 1][64]));
      end
    end
  endfunction

  initial begin
    string case_path;
    string vcd_path;
    int window_cycles;
    int settle_cycles;
    int waited;
    logic [31:0] read_data;
    logic [31:0] descriptor;
    realtime window_start;
    realtime window_end;

    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "IDLE FAIL: no +case=FILE");
    if (!$value$plusargs("vcd=%s", vcd_path)) $fatal(1, "IDLE FAIL: no +vcd=FILE");
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 2500;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 400;
    if (window_cycles < MIN_WINDOW_CYCLES) $fatal(1, "IDLE FAIL: window of %0d cycles is too short", window_cycles);
    read_case(case_path);
    $display("case %s: type %0d, K %0d, %0d beats, %0d table words", case_path, job_type, job_k, beats.size(),
             table_words.size());

    // both resets over several edges of each clock, released away from the edges
    repeat (8) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    access(1'b0, ADDR_ID, '0, read_data);
    $display("ID %h", read_data);
    if ((read_data & ~32'h0000_000e) !== ID_MASKED) fail($sformatf("ID reads %h", read_data));

    // slot, table and descriptor, then the transmission
    write_register(ADDR_SLOT_CFG0 + SLOT, slot_config);
    foreach (table_words[index]) begin
      write_register(ADDR_BANK_WINDOW | {SLOT[2], 9'(TABLE_WORD + index), 1'b0}, table_words[index][31:0]);
      write_register(ADDR_BANK_WINDOW | {SLOT[2], 9'(TABLE_WORD + index), 1'b1}, table_words[index][63:32]);
    end
    descriptor = {3'd0, (table_words.size() != 0) ? 9'(TABLE_WORD) : 9'd0, 7'(job_k), 2'(job_type), SLOT, TAG};
    write_register(ADDR_DESC_LO, descriptor);
    write_register(ADDR_DESC_HI, {8'd0, syndrome});
    foreach (beats[index]) send_beat(beats[index]);

    // the packet
    waited = 0;
    while (words.size() < 1 + expected_payload.size() && waited < JOB_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    check_packet();

    access(1'b0, ADDR_STATUS, '0, read_data);
    $display("STATUS after the job %h", read_data);
    if (read_data !== 32'h0) fail($sformatf("STATUS reads %h after the job", read_data));
    $display("last result word taken at %0t ps, last register access ended at %0t ps", last_word_taken,
             last_access_end);

    // the idle window, dumped alone
    repeat (settle_cycles) @(posedge clk);
    window_start = $realtime;
    // the power engine takes activity from cell pins alone, so the dump goes one level into the cells
    $dumpfile(vcd_path);
    $dumpvars(2, dut);
    quiet = 1'b1;
    repeat (window_cycles) @(posedge clk);
    quiet = 1'b0;
    window_end = $realtime;
    $dumpflush;
    $display("window from %0t ps to %0t ps, %0d clk cycles, starting %0d clk cycles after the last result word and \
the last register access", window_start, window_end, window_edges, settle_cycles);

    if (window_start - last_word_taken < 200 * 2 * CLK_HALF || window_start - last_access_end < 200 * 2 * CLK_HALF) begin
      fail("window starts too soon after the job");
    end
    if (window_edges < MIN_WINDOW_CYCLES) fail($sformatf("window of %0d clk cycles", window_edges));
    if (errors == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
