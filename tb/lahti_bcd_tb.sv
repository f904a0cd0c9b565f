module lahti_bcd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_DISCARDS = 12'h003;
  localparam logic [11:0] ADDR_DESC_LO = 12'h004;
  localparam logic [11:0] ADDR_DESC_HI = 12'h005;
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h42434433;
  localparam logic [31:0] LAP_OVERRUN = 32'h0100_0000;
  localparam logic [31:0] CLEAR_LAP_OVERRUN = 32'h8;
  localparam real CFG_HALF_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam longint CFG_PERIOD_PS = 20000;
  localparam longint CFG_RISE_PS = 13300;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic llr_valid = 1'b0;
  logic [47:0] llr_data = '0;
  logic [2:0] llr_slot = '0;
  logic llr_start = 1'b0;
  logic llr_end = 1'b0;
  logic res_valid;
  logic res_first;
  logic res_last;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 8.138;
  int unsigned seed = 1;
  int timeout_us = 300;
  int workload_jobs = 24;
  bit verbose = 1'b0;

  // failure reporting
  longint cycle = 0;
  // the time of the present clock step in ps, kept by the clock generator, since the sign-off's
  // simulator gives $realtime only to the whole ns in an expression
  longint clock_ps = 0;
  longint cfg_cycle = 0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $finish;
  endfunction

  // port values just before the latest rising edge of each clock
  typedef struct {
    logic rst_n;
    logic res_valid;
    logic res_first;
    logic res_last;
    logic [63:0] res_data;
    logic res_ready;
    logic [7:0] scan_out;
  } clk_sample_t;

  typedef struct {
    logic rst_n;
    logic cfg_rst_n;
    logic cfg_req;
    logic cfg_ack;
    logic [31:0] cfg_rdata;
  } cfg_sample_t;

  clk_sample_t at_clk;
  cfg_sample_t at_cfg_clk;

  // input values decided at a rising edge and driven at the falling edge after it
  typedef struct {
    logic llr_valid;
    logic [47:0] llr_data;
    logic [2:0] llr_slot;
    logic llr_start;
    logic llr_end;
    logic res_ready;
  } clk_drive_t;

  typedef struct {
    logic cfg_req;
    logic cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
  } cfg_drive_t;

  clk_drive_t clk_drive = '{1'b0, '0, '0, 1'b0, 1'b0, 1'b0};
  cfg_drive_t cfg_drive = '{1'b0, 1'b0, '0, '0};

  // clocks stop at the end so that the verdict stays the last line, which $finish would not allow
  bit clocks_on = 1'b1;

  // Both clocks come from this one process. It takes the samples and counts the cycle before it
  // raises a clock, and it changes the inputs when it lowers one. Every process woken by an edge
  // then sees the same values in whatever order the simulator runs them, and the block sees no
  // input change at a rising edge even where its clock arrives a few delta cycles late.
  initial begin
    longint clk_half_ps;
    longint clk_next_ps;
    longint cfg_half_ps = longint'(CFG_HALF_NS * 1000.0);
    longint cfg_next_ps = longint'((CFG_PHASE_NS + CFG_HALF_NS) * 1000.0);
    longint now_ps = 0;
    longint next_ps;
    bit clk_edge;
    bit cfg_edge;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    clk_half_ps = longint'(period_ns * 500.0);
    clk_next_ps = clk_half_ps;
    while (clocks_on) begin
      next_ps = clk_next_ps < cfg_next_ps ? clk_next_ps : cfg_next_ps;
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      clock_ps = now_ps;
      clk_edge = clk_next_ps == now_ps;
      cfg_edge = cfg_next_ps == now_ps;

      if (clk_edge && !clk) begin
        cycle++;
        at_clk = '{rst_n, res_valid, res_first, res_last, res_data, res_ready, scan_out};
      end
      if (cfg_edge && !cfg_clk) begin
        cfg_cycle++;
        at_cfg_clk = '{rst_n, cfg_rst_n, cfg_req, cfg_ack, cfg_rdata};
      end
      if (clk_edge && clk) begin
        llr_valid = clk_drive.llr_valid;
        llr_data = clk_drive.llr_data;
        llr_slot = clk_drive.llr_slot;
        llr_start = clk_drive.llr_start;
        llr_end = clk_drive.llr_end;
        res_ready = clk_drive.res_ready;
      end
      if (cfg_edge && cfg_clk) begin
        cfg_req = cfg_drive.cfg_req;
        cfg_write = cfg_drive.cfg_write;
        cfg_addr = cfg_drive.cfg_addr;
        cfg_wdata = cfg_drive.cfg_wdata;
      end

      if (clk_edge) begin
        clk = ~clk;
        clk_next_ps += clk_half_ps;
      end
      if (cfg_edge) begin
        cfg_clk = ~cfg_clk;
        cfg_next_ps += cfg_half_ps;
      end
    end
  end

  // bench random numbers, reproducible from +seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // test cases
  class bench_case;
    string name;
    int kind;
    int k;
    logic [23:0] syndrome;
    logic [63:0] table_words[$];
    logic [31:0] tx_cfg[$];
    int tx_beats[$];
    bit beat_start[$];
    bit beat_end[$];
    logic [47:0] beat_data[$];
    int verdict;
    int path;
    int metric;
    logic [63:0] payload[$];
    int unstalled;
    int slot_index[$];
    logic [63:0] slot_words[$];

    function int block_first(int block);
      int first = 0;
      for (int b = 0; b < block; b++)
        first += tx_beats[b];
      return first;
    endfunction
  endclass

  bench_case cases[$];

  function automatic bench_case load_case(string name);
    bench_case c = new;
    string path = {case_dir, "/", name, ".case"};
    string line;
    string word;
    int fd;
    int count;
    int a;
    int b;
    int p;
    int m;
    logic [63:0] value;
    int state = 0;
    int left = 0;
    bit done = 1'b0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return null;
    end
    c.name = name;
    c.k = -1;
    c.unstalled = -1;
    while (!done && $fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (left > 0) begin
        if (state == 1) begin
          count = $sscanf(line, "%h", value);
          c.table_words.push_back(value);
        end else if (state == 2) begin
          count = $sscanf(line, "%d %d %h", a, b, value);
          if (count != 3)
            fail({"bad beat line in ", path});
          c.beat_start.push_back(a[0]);
          c.beat_end.push_back(b[0]);
          c.beat_data.push_back(value[47:0]);
        end else if (state == 3) begin
          count = $sscanf(line, "%h", value);
          c.payload.push_back(value);
        end else begin
          count = $sscanf(line, "%d %h", a, value);
          if (count != 2 || a < 0 || a > 63)
            fail({"bad slot word line in ", path});
          c.slot_index.push_back(a);
          c.slot_words.push_back(value);
        end
        left--;
        continue;
      end
      count = $sscanf(line, "%s", word);
      if (word == "type") begin
        count = $sscanf(line, "%s %d", word, c.kind);
      end else if (word == "k") begin
        count = $sscanf(line, "%s %d", word, c.k);
      end else if (word == "syndrome") begin
        count = $sscanf(line, "%s %h", word, value);
        c.syndrome = value[23:0];
      end else if (word == "table") begin
        count = $sscanf(line, "%s %d", word, left);
        state = 1;
      end else if (word == "tx") begin
        count = $sscanf(line, "%s %h %d", word, value, left);
        c.tx_cfg.push_back(value[31:0]);
        c.tx_beats.push_back(left);
        state = 2;
      end else if (word == "result") begin
        count = $sscanf(line, "%s %d %d %d %d", word, c.verdict, c.path, c.metric, left);
        state = 3;
      end else if (word == "unstalled") begin
        count = $sscanf(line, "%s %d", word, c.unstalled);
      end else if (word == "slot") begin
        count = $sscanf(line, "%s %d", word, left);
        state = 4;
      end else if (word == "end") begin
        done = 1'b1;
      end
    end
    $fclose(fd);
    if (!done || c.k < 0 || c.unstalled < 0 || c.tx_cfg.size() == 0
        || c.payload.size() != (c.k + 63) / 64 || (c.kind >= 2) != (c.slot_index.size() > 0))
      fail({"incomplete case file ", path});
    return c;
  endfunction

  task automatic load_cases();
    string names[$];
    string line;
    string name;
    int fd;
    int count;

    fd = $fopen({case_dir, "/index.txt"}, "r");
    if (fd != 0) begin
      while ($fgets(line, fd) > 0) begin
        count = $sscanf(line, "%s", name);
        if (count == 1 && name.len() > 0 && name[0] != "#")
          names.push_back(name);
      end
      $fclose(fd);
    end else begin
      // no index yet, so use the cases known to exist
      names = '{"nr_pbch_k56_e864_clean", "nr_pbch_k56_e864_m11db",
                "nr_pbch_k56_e864_m13db_path1", "nr_pbch_k56_e864_m13db_fail",
                "nr_pdcch_k64_al4_e432", "nr_pdcch_k64_al8_e864", "nr_pdcch_k64_al16_e1728",
                "nr_pdcch_k61_al8_e864", "nr_pdcch_k67_al4_e432", "nr_pdcch_k96_e864",
                "nr_pdcch_k64_al4_e432_2tx", "nr_hwpath_shorten_k96_e200",
                "nr_hwpath_noise_k64_e1728_2tx", "lte_pbch_k40_e480", "lte_pbch_k40_e480_fail",
                "lte_pdcch_k43_e72", "lte_pdcch_k43_e144", "lte_pdcch_k43_e576",
                "lte_pdcch_k64_e288"};
    end
    foreach (names[i])
      cases.push_back(load_case(names[i]));
    if (cases.size() == 0)
      fail("no test cases");
  endtask

  // case selection
  function automatic bench_case largest_case(bit lte);
    bench_case best = null;
    foreach (cases[i])
      if ((cases[i].kind >= 2) == lte && cases[i].tx_cfg.size() == 1
          && (best == null || cases[i].k > best.k))
        best = cases[i];
    if (best == null)
      fail(lte ? "no LTE case" : "no NR case");
    return best;
  endfunction

  function automatic bench_case find_case(int kind, int blocks, int lap_start_min, int beats_min);
    foreach (cases[i])
      if (cases[i].kind == kind && cases[i].tx_cfg.size() >= blocks
          && int'(cases[i].tx_cfg[0][9:0]) >= lap_start_min && cases[i].tx_beats[0] >= beats_min)
        return cases[i];
    fail($sformatf("no case of type %0d with %0d blocks, lap start %0d, %0d beats",
                   kind, blocks, lap_start_min, beats_min));
    return null;
  endfunction

  function automatic bench_case other_table(bench_case c);
    foreach (cases[i])
      if (cases[i].kind == c.kind && cases[i].table_words.size() > 0 && !same_table(cases[i], c))
        return cases[i];
    fail($sformatf("no case of type %0d with a second table", c.kind));
    return null;
  endfunction

  function automatic bit same_table(bench_case a, bench_case b);
    if (a.table_words.size() != b.table_words.size())
      return 1'b0;
    foreach (a.table_words[i])
      if (a.table_words[i] !== b.table_words[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // scoreboard entries, one per pushed descriptor
  class job_entry;
    bench_case c;
    int tag;
    int slot;
    int bank;
    int table_base;
    bit aborted;
    bit exact;
    bit finished;
    bit dropped;
    bit saturated;
    longint push_req = -1;
    longint push_ack = -1;
    longint abort_req = -1;
    longint abort_ack = -1;
    longint ready_edge = -1;
    longint start_edge = -1;
    longint header_seen = -1;
    int cycles;
    int stolen;
  endclass

  job_entry expected[$];
  job_entry current_packet = null;
  int words_left = 0;
  int word_index = 0;
  int next_tag = 1;
  int figure_cycles = -1;
  int header_latency = -1;
  longint busy_cycles = 0;
  int packets_done = 0;

  // end edges of the job before the next one to start, in queue order
  bit chain_valid = 1'b0;
  longint chain_low = 0;
  longint chain_high = 0;

  // slots
  bit slot_busy[8];
  bit slot_locked[8];
  bit slot_accepting[8];
  job_entry slot_job[8];
  logic [31:0] slot_cfg_value[8];
  longint end_capture[8];
  bench_case table_owner[8];
  bit background_on[8];
  int discards_expected = 0;
  int dropped_in_reset = 0;

  // beats
  typedef struct {
    int slot;
    bit start;
    bit last;
    logic [47:0] data;
    int gap;
    int seq;
  } beat_t;

  beat_t beat_queue[$];
  beat_t flight;
  bit beat_driven = 1'b0;
  bit beat_hold = 1'b0;
  bit armed_valid = 1'b0;
  beat_t armed_beat;
  int armed_edge = 3;
  int beat_gap = 4;
  int beat_seq = 0;
  int beat_done_seq = -1;
  longint last_capture = -100;
  byte bank0_beats[longint];
  byte bank1_beats[longint];
  longint capture_at[int];

  // register-port accesses to the bank window, for the steal count
  typedef struct {
    int bank;
    longint req;
    longint ack;
  } access_t;

  access_t bank_accesses[$];

  // result link
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int stall_after_header_tag = -1;
  bit stalled_after_header = 1'b0;
  longint last_ready_low = -1000000;

  // register port state
  int cfg_since = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit previous_req = 1'b0;
  bit previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  bit acked_this_request = 1'b0;
  bit access_is_write = 1'b0;
  int accesses_since_reset = 0;
  bit port_busy = 1'b0;
  bit hold_lines = 1'b0;
  int push_turn = 0;
  int next_ticket = 0;

  // first edge at which a domain acts after its reset pin rises, 1 in test mode
  int reset_edges = 3;

  // cfg_clk edge numbers of the latest access, from the first sample of the request to the acknowledge
  longint last_req_edge = 0;
  longint last_ack_edge = 0;
  longint core_release_edge = 0;

  // core domain reset tracking
  int core_since = 0;
  bit core_sample_reset = 1'b1;
  bit core_accepts = 1'b0;
  bit core_reset_seen = 1'b0;

  function automatic int beat_kind_at(int bank, longint edge_index);
    if (bank == 0)
      return bank0_beats.exists(edge_index) ? int'(bank0_beats[edge_index]) : 0;
    return bank1_beats.exists(edge_index) ? int'(bank1_beats[edge_index]) : 0;
  endfunction

  function automatic int queue_beat(int slot, bit start, bit last, logic [47:0] data, int gap);
    beat_t b;
    b.slot = slot;
    b.start = start;
    b.last = last;
    b.data = data;
    b.gap = gap < 4 ? 4 : gap;
    b.seq = beat_seq;
    beat_seq++;
    beat_queue.push_back(b);
    return b.seq;
  endfunction

  function automatic logic [47:0] random_beat();
    return {random_next(), random_next()};
  endfunction

  // beat capture bookkeeping
  function automatic void capture_beat(beat_t b);
    int bank = b.slot / 4;
    byte kind;
    bit taken;

    last_capture = cycle;
    beat_done_seq = b.seq;
    capture_at[b.seq] = cycle;
    if (!core_accepts) begin
      dropped_in_reset++;
      return;
    end

    // a transmission is taken whole or not at all
    taken = !slot_locked[b.slot] && (b.start || slot_accepting[b.slot]);
    if (b.start)
      slot_accepting[b.slot] = taken;
    if (b.last)
      slot_accepting[b.slot] = 1'b0;
    if (!taken) begin
      discards_expected++;
      kind = 2;
    end else begin
      kind = 1;
      if (b.last) begin
        slot_locked[b.slot] = 1'b1;
        end_capture[b.slot] = cycle;
        if (slot_job[b.slot] != null && slot_job[b.slot].ready_edge < 0)
          slot_job[b.slot].ready_edge = cycle + 3;
      end
    end
    if (bank == 0)
      bank0_beats[cycle] = kind;
    else
      bank1_beats[cycle] = kind;
  endfunction

  // start, end and steal count of a finished job
  function automatic bit start_blocked(int bank, longint edge_index);
    return beat_kind_at(bank, edge_index - 1) == 1 || beat_kind_at(bank, edge_index - 2) == 1;
  endfunction

  function automatic void frozen_range(int bank, longint start_edge, longint end_edge,
                                       output int low, output int high);
    int read_kind;
    int write_kind;
    longint ack;

    low = 0;
    high = 0;
    for (longint e = start_edge + 1; e <= end_edge; e++) begin
      read_kind = beat_kind_at(bank, e - 1);
      write_kind = beat_kind_at(bank, e - 3);
      if (read_kind == 1 || write_kind == 1) begin
        low++;
        high++;
      end
    end
    foreach (bank_accesses[i]) begin
      if (bank_accesses[i].bank != bank)
        continue;
      ack = bank_accesses[i].ack < 0 ? cycle : bank_accesses[i].ack;
      if (bank_accesses[i].req >= start_edge && ack <= end_edge + 1) begin
        low++;
        high++;
      end else if (bank_accesses[i].req + 1 <= end_edge && ack - 1 >= start_edge + 1) begin
        high++;
      end
    end
  endfunction

  function automatic void check_timing(job_entry j, int cycles, int stolen);
    longint low_bound;
    longint high_bound;
    longint start_edge;
    longint end_edge;
    longint starts[$];
    longint end_low = 0;
    longint end_high = 0;
    longint found_start = -1;
    int low;
    int high;
    int fits = 0;
    bit strict;
    bit exact_window = 1'b1;
    string detail = "";

    low_bound = j.ready_edge + 1;
    high_bound = j.ready_edge + 1;
    if (j.push_req + 1 > low_bound)
      low_bound = j.push_req + 1;
    if ((j.push_ack < 0 ? cycle : j.push_ack) > high_bound)
      high_bound = j.push_ack < 0 ? cycle : j.push_ack;
    if (chain_valid) begin
      if (chain_low + 1 > low_bound)
        low_bound = chain_low + 1;
      if (chain_high + 1 > high_bound)
        high_bound = chain_high + 1;
    end
    if (high_bound < low_bound)
      high_bound = low_bound;

    // unstalled count, exact while the result link took every word
    strict = last_ready_low < low_bound - 16;
    if (strict ? (cycles - stolen != j.c.unstalled) : (cycles - stolen < j.c.unstalled))
      fail($sformatf("job tag %0d (%s): cycles %0d - stolen %0d = %0d, expected %s%0d",
                     j.tag, j.c.name, cycles, stolen, cycles - stolen, strict ? "" : "at least ",
                     j.c.unstalled));

    if (high_bound - low_bound > 2000) begin
      chain_valid = 1'b0;
      if (j.exact)
        fail($sformatf("job tag %0d: start edge not known to the bench", j.tag));
      return;
    end

    for (longint x = low_bound; x <= high_bound; x++) begin
      start_edge = x;
      while (start_blocked(j.bank, start_edge))
        start_edge++;
      if (starts.size() > 0 && starts[$] >= start_edge)
        continue;
      starts.push_back(start_edge);
      end_edge = start_edge + cycles;
      frozen_range(j.bank, start_edge, end_edge, low, high);
      if (low != high)
        exact_window = 1'b0;
      if (stolen >= low && stolen <= high) begin
        if (fits == 0 || end_edge < end_low)
          end_low = end_edge;
        if (fits == 0 || end_edge > end_high)
          end_high = end_edge;
        fits++;
        found_start = start_edge;
      end else if (detail.len() < 200) begin
        detail = {detail, $sformatf(" start %0d end %0d expects %0d..%0d;", start_edge, end_edge,
                                    low, high)};
      end
    end
    if (fits == 0)
      fail($sformatf("job tag %0d (%s) bank %0d: stolen %0d (cycles %0d) fits no start edge:%s",
                     j.tag, j.c.name, j.bank, stolen, cycles, detail));
    if (j.exact && (starts.size() != 1 || !exact_window))
      fail($sformatf("job tag %0d: steal window not exact (%0d start edges)", j.tag, starts.size()));
    chain_valid = 1'b1;
    chain_low = end_low;
    chain_high = end_high;
    if (starts.size() == 1)
      j.start_edge = found_start;
  endfunction

  // result words
  function automatic void finish_packet(job_entry j);
    j.finished = 1'b1;
    packets_done++;
    slot_busy[j.slot] = 1'b0;
    slot_locked[j.slot] = 1'b0;
    if (slot_job[j.slot] == j)
      slot_job[j.slot] = null;
  endfunction

  function automatic void take_word();
    job_entry j;
    logic [63:0] word = at_clk.res_data;
    int figure;

    if (words_left == 0) begin
      j = expected.pop_front();
      if (word[7:0] != j.tag[7:0] || word[10:8] != j.slot[2:0] || word[12:11] != j.c.kind[1:0])
        fail($sformatf("header %016h: tag, slot or type differ from tag %0d slot %0d type %0d",
                       word, j.tag, j.slot, j.c.kind));
      if (word[31:29] != 0)
        fail($sformatf("header %016h: bits 31:29 not 0", word));
      j.cycles = word[47:32];
      j.stolen = word[63:48];
      if (verbose)
        $display("header %016h tag %0d %s slot %0d: ready edge %0d, pushed %0d..%0d, seen %0d",
                 word, j.tag, j.c.name, j.slot, j.ready_edge, j.push_req, j.push_ack,
                 j.header_seen);
      if (j.aborted) begin
        if (word[14:13] != 2 || word[28:15] != 0 || word[63:32] != 0)
          fail($sformatf("aborted job tag %0d: header %016h", j.tag, word));
        if (!at_clk.res_last)
          fail("aborted job header without res_last");
        if (j.abort_req >= 0) begin
          chain_valid = 1'b1;
          chain_low = j.abort_req + 1;
          chain_high = j.abort_ack < 0 ? cycle : j.abort_ack;
        end
        finish_packet(j);
        return;
      end
      if (word[14:13] != j.c.verdict[1:0] || word[16:15] != j.c.path[1:0]
          || word[28:17] != j.c.metric[11:0])
        fail($sformatf("job tag %0d (%s): verdict %0d path %0d metric %0d, expected %0d %0d %0d",
                       j.tag, j.c.name, word[14:13], word[16:15], word[28:17], j.c.verdict,
                       j.c.path, j.c.metric));
      if (at_clk.res_last)
        fail($sformatf("job tag %0d: header marked last", j.tag));
      if (j.saturated) begin
        if (j.cycles != 65535 || j.stolen != 65535)
          fail($sformatf("job tag %0d: cycles %0d and stolen %0d, expected both saturated at 65535",
                         j.tag, j.cycles, j.stolen));
        chain_valid = 1'b0;
      end else begin
        check_timing(j, j.cycles, j.stolen);
      end
      busy_cycles += j.cycles;
      if (j.start_edge >= 0 && j.header_seen <= j.start_edge + j.cycles)
        fail($sformatf("job tag %0d: header offered at %0d, before its completion edge %0d", j.tag,
                       j.header_seen, j.start_edge + j.cycles));

      // with the link always ready every job should show its header equally late
      if (j.start_edge >= 0 && last_ready_low < j.start_edge - 16) begin
        if (header_latency < 0)
          header_latency = int'(j.header_seen - j.start_edge - j.cycles);
        else if (j.header_seen - j.start_edge - j.cycles != header_latency)
          fail($sformatf("job tag %0d: header %0d edges after the completion edge, %0d before",
                         j.tag, j.header_seen - j.start_edge - j.cycles, header_latency));
      end
      if (j.c.kind < 2 && j.stolen == 0 && j.start_edge >= 0) begin
        figure = int'(j.header_seen - j.start_edge);
        if (figure > figure_cycles)
          figure_cycles = figure;
      end
      current_packet = j;
      words_left = j.c.payload.size();
      word_index = 0;
      if (stall_after_header_tag == j.tag)
        stalled_after_header = 1'b1;
    end else begin
      j = current_packet;
      if (at_clk.res_first)
        fail($sformatf("job tag %0d: payload word %0d marked first", j.tag, word_index));
      if (word !== j.c.payload[word_index])
        fail($sformatf("job tag %0d (%s): payload word %0d is %016h, expected %016h", j.tag,
                       j.c.name, word_index, word, j.c.payload[word_index]));
      words_left--;
      word_index++;
      if (at_clk.res_last != (words_left == 0))
        fail($sformatf("job tag %0d: res_last wrong on payload word %0d", j.tag, word_index - 1));
      if (words_left == 0) begin
        current_packet = null;
        finish_packet(j);
      end
    end
  endfunction

  // core clock: checks, beats and res_ready
  bit previous_hold = 1'b0;
  logic [63:0] previous_data;
  logic previous_first;
  logic previous_last;

  always @(posedge clk) begin
    job_entry head;

    if (!at_clk.rst_n)
      core_since = 0;
    else if (core_since < 1000)
      core_since++;
    core_sample_reset = !at_clk.rst_n || core_since <= reset_edges;
    core_accepts = at_clk.rst_n && core_since >= reset_edges;

    // after scan insertion each bit shows its chain's last flop, so only an unknown value is wrong
    if ($isunknown(at_clk.scan_out))
      fail($sformatf("scan_out is %02h", at_clk.scan_out));

    // result link
    if (core_sample_reset) begin
      if (at_clk.res_valid !== 1'b0)
        fail("res_valid high while the core domain is in reset");
    end else begin
      if (previous_hold && !core_reset_seen
          && (at_clk.res_valid !== 1'b1 || at_clk.res_data !== previous_data
              || at_clk.res_first !== previous_first || at_clk.res_last !== previous_last))
        fail($sformatf("result word %016h withdrawn or changed before it was taken",
                       previous_data));
      if (at_clk.res_valid === 1'b1) begin
        if (words_left == 0) begin
          if (at_clk.res_first !== 1'b1)
            fail($sformatf("packet starts without res_first (word %016h)", at_clk.res_data));
          if (expected.size() == 0)
            fail($sformatf("res_valid with no packet due (word %016h)", at_clk.res_data));
          head = expected[0];
          if (head.header_seen < 0)
            head.header_seen = cycle;
          if (head.aborted && head.abort_req < 0)
            fail("aborted header before the abort");
          if (!head.aborted && (head.ready_edge < 0 || cycle <= head.ready_edge + head.c.unstalled))
            fail($sformatf("job tag %0d (%s): header %016h offered before it can have been decoded (ready edge %0d, unstalled %0d)",
                           head.tag, head.c.name, at_clk.res_data, head.ready_edge,
                           head.c.unstalled));
        end
        if (at_clk.res_ready)
          take_word();
      end else if (at_clk.res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end
    end
    if (!at_clk.res_ready)
      last_ready_low = cycle;
    previous_hold = at_clk.res_valid === 1'b1 && !at_clk.res_ready;
    previous_data = at_clk.res_data;
    previous_first = at_clk.res_first;
    previous_last = at_clk.res_last;
    core_reset_seen = 1'b0;

    // beats
    if (beat_driven) begin
      capture_beat(flight);
      beat_driven = 1'b0;
    end
    if (armed_valid && at_clk.rst_n == (armed_edge > 1) && core_since == armed_edge - 1) begin
      if (cycle + 1 - last_capture < 4)
        fail("bench: armed beat too close to the previous beat");
      flight = armed_beat;
      armed_valid = 1'b0;
      beat_driven = 1'b1;
    end else if (!beat_hold && !armed_valid && beat_queue.size() > 0
                 && cycle + 1 - last_capture >= beat_queue[0].gap) begin
      flight = beat_queue.pop_front();
      beat_driven = 1'b1;
    end
    if (beat_driven) begin
      clk_drive.llr_valid = 1'b1;
      clk_drive.llr_slot = flight.slot[2:0];
      clk_drive.llr_start = flight.start;
      clk_drive.llr_end = flight.last;
      clk_drive.llr_data = flight.data;
    end else begin
      clk_drive.llr_valid = 1'b0;
      clk_drive.llr_slot = random_next() % 8;
      clk_drive.llr_start = random_next() % 2;
      clk_drive.llr_end = random_next() % 2;
      clk_drive.llr_data = random_beat();
    end

    // res_ready
    if (stalled_after_header)
      clk_drive.res_ready = 1'b0;
    else if (ready_mode == READY_HIGH)
      clk_drive.res_ready = 1'b1;
    else if (ready_mode == READY_LOW)
      clk_drive.res_ready = 1'b0;
    else
      clk_drive.res_ready = random_range(0, 99) < ready_percent;
  end

  // asynchronous reset assertion
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    foreach (expected[i])
      expected[i].dropped = 1'b1;
    expected.delete();
    if (current_packet != null)
      current_packet.dropped = 1'b1;
    current_packet = null;
    words_left = 0;
    chain_valid = 1'b0;
    stalled_after_header = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slot_busy[s] = 1'b0;
      slot_locked[s] = 1'b0;
      slot_accepting[s] = 1'b0;
      slot_job[s] = null;
      slot_cfg_value[s] = 0;
    end
    discards_expected = 0;
    accesses_since_reset = 0;
  end

  always @(negedge rst_n) begin
    #1;
    if (res_valid !== 1'b0)
      fail("res_valid not low 1 ns after rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    accesses_since_reset = 0;
    #1;
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
      fail("cfg_ack or cfg_rdata not low 1 ns after cfg_rst_n fell");
  end

  // register port front end checks
  always @(posedge cfg_clk) begin
    cfg_sample_t sample;
    bit core_quiet;

    sample = at_cfg_clk;
    if (!sample.cfg_rst_n)
      cfg_since = 0;
    else if (cfg_since < 1000)
      cfg_since++;
    if (!sample.rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_quiet = sample.rst_n && core_high_edges > 4;

    if ((!sample.cfg_rst_n || cfg_since <= reset_edges)
        && (sample.cfg_ack !== 1'b0 || sample.cfg_rdata !== 32'h0))
      fail("cfg_ack or cfg_rdata not low while the configuration domain is in reset");
    if (sample.cfg_ack !== 1'b1 && sample.cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %08h while cfg_ack is low", sample.cfg_rdata));
    if (!sample.rst_n && core_low_edges >= 3 && sample.cfg_ack !== 1'b0)
      fail("cfg_ack high during a core reset");
    if (sample.cfg_ack === 1'b1 && !previous_ack) begin
      if (!previous_req)
        fail("cfg_ack rose without a request");
      if (acked_this_request)
        fail("cfg_ack rose twice for one request");
      if (!sample.rst_n)
        fail("cfg_ack rose while rst_n is low");
      acked_this_request = 1'b1;
    end
    if (previous_ack && !previous_req && sample.cfg_ack !== 1'b0)
      fail("cfg_ack still high after cfg_req was seen low");
    if (previous_ack && previous_req && sample.cfg_ack !== 1'b1 && core_quiet && sample.cfg_rst_n)
      fail("cfg_ack dropped while cfg_req is high");
    if (previous_ack && sample.cfg_ack === 1'b1 && sample.cfg_rdata !== previous_rdata)
      fail("cfg_rdata changed while cfg_ack is high");
    if (sample.cfg_ack === 1'b1 && access_is_write && sample.cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %08h after a write", sample.cfg_rdata));
    if (sample.cfg_req && !previous_req)
      acked_this_request = 1'b0;
    previous_req = sample.cfg_req;
    previous_ack = sample.cfg_ack === 1'b1;
    previous_rdata = sample.cfg_rdata;
  end

  // register port master
  function automatic longint clk_half_ps();
    return longint'(period_ns * 500.0);
  endfunction

  function automatic bit clear_of_edges(longint at_ps, longint first_ps, longint period_ps);
    longint offset = (at_ps - first_ps) % period_ps;
    if (offset < 0)
      offset += period_ps;
    return offset >= 1000 && offset <= period_ps - 1000;
  endfunction

  function automatic logic [11:0] bank_address(int bank, int word, int half);
    return 12'h800 | 12'(bank << 10) | 12'(word << 1) | 12'(half);
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output longint req_at,
                            output longint ack_at, input int reset_before = 0);
    int waited;
    int record = -1;
    access_t a;

    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;

    // optional configuration reset whose release edge also raises the request
    if (reset_before > 0) begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (reset_before - 1)
        @(negedge cfg_clk);
      while (!clear_of_edges(clock_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()))
        @(negedge cfg_clk);
    end
    @(posedge cfg_clk);
    cfg_drive = '{1'b1, write, address, data};
    access_is_write = write;
    req_at = cycle;
    last_req_edge = cfg_cycle + 1;
    if (reset_before > 0) begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    if (address[11]) begin
      a.bank = address[10];
      a.req = cycle;
      a.ack = -1;
      bank_accesses.push_back(a);
      record = bank_accesses.size() - 1;
    end

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("no cfg_ack for the access to %03h", address));
    end while (at_cfg_clk.cfg_ack !== 1'b1);
    read_data = at_cfg_clk.cfg_rdata;
    ack_at = cycle;
    last_ack_edge = cfg_cycle;
    if (record >= 0)
      bank_accesses[record].ack = cycle;
    accesses_since_reset++;

    // once the acknowledge is seen the other request lines are free to change
    cfg_drive.cfg_req = 1'b0;
    if (!hold_lines) begin
      cfg_drive.cfg_write = random_next() % 2;
      cfg_drive.cfg_addr = random_next() % 4096;
      cfg_drive.cfg_wdata = random_next();
    end

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 100)
        fail($sformatf("cfg_ack stuck high after the access to %03h", address));
    end while (at_cfg_clk.cfg_ack !== 1'b0);
    port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint req_at;
    longint ack_at;
    reg_access(1'b1, address, data, unused, req_at, ack_at);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    longint req_at;
    longint ack_at;
    reg_access(1'b0, address, 32'h0, data, req_at, ack_at);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address,
                     data, value, mask));
  endtask

  task automatic write_slot_cfg(int slot, logic [31:0] value);
    reg_write(ADDR_SLOT_CFG + 12'(slot), value);
    slot_cfg_value[slot] = value;
  endtask

  task automatic unlock_slot(int slot);
    reg_write(ADDR_CONTROL, 32'h1 << (8 + slot));
    slot_locked[slot] = 1'b0;
  endtask

  task automatic make_parity(int parity);
    if (accesses_since_reset % 2 != parity)
      reg_expect(ADDR_ID, ID_VALUE, '1, "parity read");
  endtask

  // jobs
  function automatic job_entry new_job(bench_case c, int slot);
    job_entry j = new;
    j.c = c;
    j.slot = slot;
    j.bank = slot / 4;
    j.table_base = c.kind < 2 ? 256 + 64 * (slot % 4) : 0;
    j.tag = next_tag % 256;
    next_tag++;
    return j;
  endfunction

  task automatic load_table(bench_case c, int slot);
    int bank = slot / 4;
    int base = 256 + 64 * (slot % 4);
    if (c.kind >= 2 || (table_owner[slot] != null && same_table(table_owner[slot], c)))
      return;
    table_owner[slot] = null;
    foreach (c.table_words[i]) begin
      reg_write(bank_address(bank, base + i, 0), c.table_words[i][31:0]);
      reg_write(bank_address(bank, base + i, 1), c.table_words[i][63:32]);
    end
    table_owner[slot] = c;
  endtask

  task automatic push_job(job_entry j, int ticket);
    logic [31:0] low;
    logic [31:0] unused;

    if (ticket >= 0)
      while (push_turn != ticket)
        @(posedge cfg_clk);
    while (expected.size() >= 8)
      @(posedge cfg_clk);
    low = {3'b000, 9'(j.table_base), 7'(j.c.k), 2'(j.c.kind), 3'(j.slot), 8'(j.tag)};
    reg_write(ADDR_DESC_LO, low);
    expected.push_back(j);
    reg_access(1'b1, ADDR_DESC_HI, {8'h00, j.c.syndrome}, unused, j.push_req, j.push_ack);
    if (ticket >= 0)
      push_turn++;
  endtask

  // descriptors outside the ranges of release 1.1
  bit rejected_sticky = 1'b0;

  function automatic bit out_of_range(int kind, int k, int table_word);
    if (kind >= 2)
      return k < 24 || k > 64;
    return k < 32 || k > 96 || table_word < 256 || table_word + 7 + (k + 1) / 2 > 511;
  endfunction

  function automatic logic [31:0] descriptor_low(int tag, int slot, int kind, int k, int table_word);
    return {3'b000, 9'(table_word), 7'(k), 2'(kind), 3'(slot), 8'(tag)};
  endfunction

  function automatic logic [31:0] queue_status(int jobs);
    return 32'(jobs) | (jobs == 8 ? 32'h20 : 32'h0) | (rejected_sticky ? 32'h80 : 32'h0);
  endfunction

  // the tag is a fresh one, so a descriptor that is wrongly queued shows as a stray packet
  task automatic push_rejected(int kind, int k, int table_word, int slot, logic [23:0] syndrome,
                               int ticket = -1);
    if (!out_of_range(kind, k, table_word))
      fail($sformatf("bench: type %0d K %0d table %0d is in range", kind, k, table_word));
    if (ticket >= 0)
      while (push_turn != ticket)
        @(posedge cfg_clk);
    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, slot, kind, k, table_word));
    next_tag++;
    reg_write(ADDR_DESC_HI, {8'h00, syndrome});
    rejected_sticky = 1'b1;
    if (ticket >= 0)
      push_turn++;
  endtask

  task automatic clear_rejected();
    reg_write(ADDR_CONTROL, 32'h4);
    rejected_sticky = 1'b0;
  endtask

  // a short tail of beats into other slots of the bank can follow the data without a gap
  int tail_count = 0;
  int tail_first_gap = 4;
  int tail_slots[2];

  task automatic run_job(bench_case c, int slot, int ticket, output job_entry j,
                         input int beats_limit = -1, input bit exact = 1'b0);
    int last_seq = -1;
    int first;
    int blocks = c.tx_cfg.size();
    int count;

    j = new_job(c, slot);
    j.exact = exact;
    slot_busy[slot] = 1'b1;
    load_table(c, slot);
    for (int b = 0; b < blocks; b++) begin
      write_slot_cfg(slot, c.tx_cfg[b]);
      if (b > 0) begin
        while (cycle < end_capture[slot] + 4)
          @(posedge clk);
        unlock_slot(slot);
      end
      if (b == blocks - 1) begin
        slot_job[slot] = j;
        push_job(j, ticket);
      end
      first = c.block_first(b);
      count = c.tx_beats[b];
      if (beats_limit >= 0 && b == blocks - 1)
        count = beats_limit;
      for (int i = 0; i < count; i++)
        last_seq = queue_beat(slot, c.beat_start[first + i], c.beat_end[first + i],
                              c.beat_data[first + i], beat_gap);
      if (b == blocks - 1) begin
        for (int i = 0; i < tail_count; i++)
          void'(queue_beat(tail_slots[i % 2], i < 2, 1'b0, random_beat(), i == 0 ? tail_first_gap : 4));
        tail_count = 0;
        tail_first_gap = 4;
      end
      while (beat_done_seq < last_seq)
        @(posedge clk);
    end
  endtask

  task automatic wait_job(job_entry j, int limit = 20000);
    int waited = 0;
    while (!j.finished && !j.dropped) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("job tag %0d (%s) gave no result", j.tag, j.c.name));
    end
  endtask

  // launched jobs still loading their table have no scoreboard entry yet, so they are waited for too
  task automatic wait_idle(int limit = 40000);
    int waited = 0;
    while (push_turn < next_ticket || expected.size() > 0 || current_packet != null) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d packets still due, %0d jobs not yet queued", expected.size(),
                       next_ticket - push_turn));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beats_done();
    while (beat_queue.size() > 0 || beat_driven)
      @(posedge clk);
    @(posedge clk);
  endtask

  // background beats into slots that carry no job
  task automatic background(int slot);
    bit first = 1'b1;
    while (background_on[slot]) begin
      if (beat_queue.size() < 2) begin
        void'(queue_beat(slot, first, 1'b0, random_beat(), beat_gap));
        first = 1'b0;
      end
      @(posedge clk);
    end
  endtask

  task automatic start_background(int slot, logic [31:0] value = {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
    write_slot_cfg(slot, value);
    if (!background_on[slot]) begin
      background_on[slot] = 1'b1;
      fork
        background(slot);
      join_none
    end
  endtask

  task automatic stop_background();
    for (int s = 0; s < 8; s++)
      background_on[s] = 1'b0;
    wait_beats_done();
  endtask

  // slot choice for a job, preferring a slot whose table area already holds the table
  task automatic allocate_slot(bench_case c, input int slots[$], output int slot);
    slot = -1;
    while (slot < 0) begin
      foreach (slots[i])
        if (!slot_busy[slots[i]] && table_owner[slots[i]] != null && c.kind < 2
            && same_table(table_owner[slots[i]], c))
          slot = slots[i];
      if (slot < 0)
        foreach (slots[i])
          if (!slot_busy[slots[i]] && slot < 0)
            slot = slots[i];
      if (slot < 0)
        @(posedge clk);
    end
    slot_busy[slot] = 1'b1;
  endtask

  task automatic launch_job(bench_case c, int slot, bit exact = 1'b0);
    int ticket = next_ticket;
    next_ticket++;
    fork
      begin
        job_entry j;
        run_job(c, slot, ticket, j, -1, exact);
      end
    join_none
  endtask

  // resets
  function automatic void arm_beat(int slot, logic [47:0] data, int edge_index, bit start = 1'b1);
    armed_beat.slot = slot;
    armed_beat.start = start;
    armed_beat.last = 1'b0;
    armed_beat.data = data;
    armed_beat.gap = 4;
    armed_beat.seq = beat_seq;
    beat_seq++;
    armed_edge = edge_index;
    armed_valid = 1'b1;
  endfunction

  task automatic pulse_core_reset(int low_cycles, bit arm, int arm_slot, logic [47:0] arm_data,
                                  bit at_once = 1'b0, bit arm_early = 1'b0, bit arm_start = 1'b1);
    if (!at_once)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles - 5)
      @(negedge clk);
    beat_hold = 1'b1;
    repeat (3)
      @(negedge clk);

    // with the synchronizers bypassed the release must also keep clear of cfg_clk edges
    while (reset_edges == 1 && !clear_of_edges(clock_ps + 4 * clk_half_ps(), CFG_RISE_PS,
                                               CFG_PERIOD_PS))
      @(negedge clk);

    // the armed beat is decided at the edge before its capture, which is the first edge that may
    // accept it, or with arm_early the one before, which must still drop it
    @(negedge clk);
    if (arm && reset_edges == 1)
      arm_beat(arm_slot, arm_data, reset_edges, arm_start);
    @(negedge clk);
    if (arm && reset_edges > 1)
      arm_beat(arm_slot, arm_data, arm_early ? reset_edges - 1 : reset_edges, arm_start);
    rst_n = 1'b1;
    core_release_edge = cfg_cycle + 1;
    repeat (4)
      @(posedge clk);
    if (armed_valid)
      fail("bench: armed beat not sent");
    beat_hold = 1'b0;
  endtask

  task automatic pulse_cfg_reset(int low_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (low_cycles)
      @(negedge cfg_clk);
    while (reset_edges == 1 && !clear_of_edges(clock_ps, clk_half_ps(), 2 * clk_half_ps()))
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic bench_init();
    // both resets fall after time zero, so that a four-state simulator sees the edge that clears the flops
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    ready_mode = READY_HIGH;
  endtask

  // parts of a run, each ending with the block idle
  string part_name;

  task automatic final_checks();
    stop_background();
    wait_idle();
    wait_cycles(40);
    reg_expect(ADDR_STATUS, 32'h0, 32'h01ff_ffff, {part_name, ": idle status"});
    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, {part_name, ": discard count"});
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    $display("%s: passed at cycle %0d", part_name, cycle);
  endtask

  // the next part starts with every job done, DISCARDS cleared and the bench's settings at their defaults
  task automatic next_part(string name);
    final_checks();
    reg_write(ADDR_DISCARDS, 32'h0);
    discards_expected = 0;
    reg_expect(ADDR_DISCARDS, 32'h0, '1, {name, ": discards cleared"});
    ready_mode = READY_HIGH;
    beat_gap = 4;
    tail_count = 0;
    tail_first_gap = 4;
    stall_after_header_tag = -1;
    hold_lines = 1'b0;
    part_name = name;
  endtask

  function automatic logic [63:0] sign_extend_beat(logic [47:0] data);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[8 * lane +: 8] = {{2{data[6 * lane + 5]}}, data[6 * lane +: 6]};
    return word;
  endfunction

  task automatic expect_bank_word(int bank, int word, logic [63:0] value, string what);
    reg_expect(bank_address(bank, word, 0), value[31:0], '1, what);
    reg_expect(bank_address(bank, word, 1), value[63:32], '1, what);
  endtask

  task automatic write_bank_word(int bank, int word, logic [63:0] value);
    reg_write(bank_address(bank, word, 0), value[31:0]);
    reg_write(bank_address(bank, word, 1), value[63:32]);
  endtask

  // beats may be discarded while the read is under way, so any count from its request to its acknowledge
  task automatic expect_discards(string what);
    int low = discards_expected;
    logic [31:0] data;
    reg_read(ADDR_DISCARDS, data);
    if (data < low || data > discards_expected)
      fail($sformatf("%s: DISCARDS reads %0d, expected %0d to %0d", what, data, low,
                     discards_expected));
  endtask

  task automatic write_abort(int tag);
    reg_write(ADDR_CONTROL, 32'h1 | (32'(tag[7:0]) << 16));
  endtask

  task automatic abort_job(job_entry j);
    j.aborted = 1'b1;
    j.abort_req = cycle;
    write_abort(j.tag);
    j.abort_ack = cycle;
  endtask

  function automatic bench_case named_case(string name);
    foreach (cases[i])
      if (cases[i].name == name)
        return cases[i];
    fail({"no case named ", name});
    return null;
  endfunction

  // a job queued before its data
  task automatic queue_job(bench_case c, int slot, output job_entry j);
    j = new_job(c, slot);
    slot_busy[slot] = 1'b1;
    load_table(c, slot);
    write_slot_cfg(slot, c.tx_cfg[0]);
    slot_job[slot] = j;
    push_job(j, -1);
  endtask

  // beats first to first + count - 1 of a case's first transmission, waited for until captured
  task automatic send_beats(bench_case c, int slot, int first, int count, int gap = 4);
    int last_seq = -1;
    for (int i = first; i < first + count; i++)
      last_seq = queue_beat(slot, c.beat_start[i], c.beat_end[i], c.beat_data[i], gap);
    while (beat_done_seq < last_seq)
      @(posedge clk);
  endtask

  // workload
  task automatic test_workload();
    int job_slots[$] = '{0, 4, 1, 5, 2, 6};
    bench_case order[$];
    bench_case by_kind[4][$];
    bench_case solo;
    int slot;
    job_entry j;
    longint first_cycle;

    foreach (cases[i])
      by_kind[cases[i].kind].push_back(cases[i]);
    for (int kind = 0; kind < 4; kind++)
      if (by_kind[kind].size() == 0)
        fail($sformatf("no case of type %0d for the workload", kind));

    // every case at least once, the types interleaved
    for (int round = 0; round < cases.size(); round++)
      for (int kind = 0; kind < 4; kind++)
        if (round < by_kind[kind].size())
          order.push_back(by_kind[kind][round]);
    for (int i = 0; order.size() < workload_jobs; i++)
      order.push_back(order[i]);

    start_background(3);
    start_background(7);
    first_cycle = cycle;
    foreach (order[i]) begin
      allocate_slot(order[i], job_slots, slot);
      launch_job(order[i], slot);
      while (next_ticket - packets_done > 4)
        @(posedge clk);
    end
    wait_idle(100000);

    // longest NR job with no other traffic, for the decode figure
    stop_background();
    solo = largest_case(1'b0);
    run_job(solo, 0, -1, j);
    wait_job(j);
    if (j.stolen != 0 || j.start_edge < 0)
      fail("solo NR job was stalled or its start is unknown");
    $display("workload: %0d jobs, decoder busy %0d of %0d cycles", order.size() + 1, busy_cycles,
             cycle - first_cycle);
    $display("FIGURE nr_decode_cycles %0d", figure_cycles);
  endtask

  // beats and register reads stealing from a running job
  task automatic steal_job(bench_case c, int slot, int head_beats, int reads, bit end_burst);
    int bank = slot / 4;
    int others[2];
    int other_bank = 1 - bank;
    longint start_edge;
    longint end_estimate;
    job_entry j;
    logic [31:0] data;

    others[0] = bank * 4 + (slot % 4 + 1) % 4;
    others[1] = bank * 4 + (slot % 4 + 2) % 4;
    write_slot_cfg(others[0], {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
    write_slot_cfg(others[1], {1'b1, 1'b1, 10'd0, 10'd192, 10'd0});
    load_table(c, slot);
    wait_idle();

    tail_count = head_beats;
    tail_slots[0] = others[0];
    tail_slots[1] = others[1];
    run_job(c, slot, -1, j);
    j.exact = 1'b1;
    start_edge = j.ready_edge + 1;
    end_estimate = start_edge + c.unstalled + 2 * head_beats + reads;

    // register-port reads inside the job, some of them among the burst
    while (cycle < start_edge + 10)
      @(posedge clk);
    for (int i = 0; i < reads; i++) begin
      if (cycle > end_estimate - 200)
        fail("bench: steal reads too late");
      if (c.kind < 2)
        reg_expect(bank_address(bank, j.table_base + i % 8, i % 2),
                   i % 2 ? c.table_words[i % 8][63:32] : c.table_words[i % 8][31:0], '1,
                   "table read during decode");
      else
        reg_read(bank_address(bank, 64 * (slot % 4) + i % 24, i % 2), data);
      reg_expect(ADDR_STATUS, (32'h0001_0100 << slot) | 32'h11, 32'h00ff_ff3f,
                 "status during decode");
      reg_read(bank_address(other_bank, i, 0), data);
    end

    // beats across the completion edge, left out for LTE so that a start one edge off changes the count
    if (end_burst) begin
      while (cycle < end_estimate - 64)
        @(posedge clk);
      for (int i = 0; i < 48; i++)
        void'(queue_beat(others[i % 2], 1'b0, 1'b0, random_beat(), 4));
    end
    wait_job(j);
    wait_beats_done();
  endtask

  task automatic test_steal();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    bench_case pdcch = find_case(1, 1, 0, 0);
    steal_job(nr, 0, 32, 6, 1'b1);
    steal_job(lte, 5, 64, 4, 1'b0);
    steal_job(pdcch, 6, 33, 5, 1'b1);
    steal_job(lte, 2, 7, 3, 1'b0);
  endtask

  // back-to-back jobs on alternating banks
  task automatic test_alternate();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    bench_case lte_short = find_case(3, 1, 0, 0);
    bench_case list[$];
    int slots[$] = '{0, 4, 1, 5, 2, 6, 0, 4};
    job_entry jobs[$];

    list = '{lte, lte_short, nr, lte, lte_short, nr, lte, lte};
    foreach (list[i])
      load_table(list[i], slots[i]);
    start_background(3);
    start_background(7);
    for (int i = 0; i < 6; i++)
      launch_job(list[i], slots[i], 1'b1);
    while (packets_done < 2)
      @(posedge clk);
    for (int i = 6; i < 8; i++) begin
      int slot;
      int choice[$];
      choice.push_back(slots[i]);
      allocate_slot(list[i], choice, slot);
      launch_job(list[i], slot, 1'b1);
    end
    wait_idle(60000);
    if (!chain_valid)
      fail("alternate run lost the start edge");
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    job_entry j;
    logic [63:0] pattern0 = 64'h0123_4567_89ab_cdef;
    logic [63:0] pattern1 = 64'hfedc_ba98_7654_3210;
    logic [47:0] first_beat = 48'h8a3_1c5_f07_b2e;
    logic [47:0] second_beat = 48'h15c_e39_0ad_742;
    logic [31:0] data;
    int dropped_before;

    write_bank_word(0, 128, pattern0);
    write_bank_word(1, 128, pattern1);
    start_background(7);

    // during a decode, even parity, a write pending across the reset
    run_job(nr, 0, -1, j);
    while (cycle < j.ready_edge + 700)
      @(posedge clk);
    make_parity(0);
    dropped_before = dropped_in_reset;
    fork
      reg_write(ADDR_SLOT_CFG + 12'd5, 32'h4c03_0000);
      begin
        // the core cannot have seen the request 2 ns after the front end took it
        while (!at_cfg_clk.cfg_req)
          @(posedge cfg_clk);
        #2;
        void'(queue_beat(6, 1'b1, 1'b0, second_beat, 4));
        void'(queue_beat(6, 1'b1, 1'b0, second_beat, 4));
        pulse_core_reset(30, 1'b1, 2, first_beat, 1'b1);
      end
    join
    if (dropped_in_reset < dropped_before + 2)
      fail("bench: beats meant for the reset were not sent during it");
    if (!j.dropped)
      fail("bench: job survived the reset in the scoreboard");
    reg_expect(ADDR_SLOT_CFG + 12'd5, 32'h4c03_0000, '1, "write pending across a core reset");
    slot_cfg_value[5] = 32'h4c03_0000;
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after a core reset");
    expect_discards("discards after a core reset");
    reg_expect(ADDR_SLOT_CFG, 32'h0, '1, "slot configuration after a core reset");
    reg_expect(ADDR_SLOT_CFG + 12'd7, 32'h0, '1, "slot configuration after a core reset");
    expect_bank_word(0, 128, sign_extend_beat(first_beat), "beat in the first cycle after reset");
    expect_bank_word(1, 128, pattern1, "beat during reset");

    // the table written before the reset is used again without rewriting it
    start_background(7);
    run_job(nr, 0, -1, j);
    wait_job(j);

    // between a header and its payload, odd parity, an access right after the reset
    make_parity(1);
    run_job(lte, 4, -1, j);
    stall_after_header_tag = j.tag;
    while (!stalled_after_header)
      @(posedge clk);
    wait_cycles(20);
    if (at_clk.res_valid !== 1'b1 || at_clk.res_first !== 1'b0)
      fail("payload word not offered after the header");
    fork
      pulse_core_reset(12, 1'b1, 2, second_beat);
      begin
        @(posedge rst_n);
        reg_expect(ADDR_ID, ID_VALUE, '1, "access raised as the core reset ends");
      end
    join
    stall_after_header_tag = -1;
    expect_bank_word(0, 128, sign_extend_beat(second_beat), "beat in the first cycle after reset");
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after a core reset");

    // a beat one edge before the first accepting edge
    stop_background();
    write_bank_word(0, 128, pattern0);
    dropped_before = dropped_in_reset;
    pulse_core_reset(12, 1'b1, 2, first_beat, 1'b0, 1'b1);
    if (dropped_in_reset != dropped_before + 1)
      fail("bench: beat before the first accepting edge not taken as dropped in the reset");
    expect_bank_word(0, 128, pattern0, "beat at the second edge after a core reset");
    expect_discards("discards after a beat at the second edge after a core reset");

    start_background(7);
    run_job(lte, 4, -1, j);
    wait_job(j);
    run_job(nr, 1, -1, j);
    wait_job(j);
    reset_push_count();
  endtask

  // Descriptor pushes count the accesses the core carries out around a core reset. The pushed jobs
  // name slots that get no data, so they wait until the next reset empties the queue. A push carried
  // out after the reset meets the cleared DESC_LO, a K = 0 descriptor, so it sets STATUS[7] in place
  // of queueing a job.
  task automatic reset_push_count();
    logic [31:0] low = {3'b000, 9'd0, 7'd40, 2'd2, 3'd3, 8'd0};
    logic [31:0] expected_status;

    hold_lines = 1'b1;
    for (int pending = 0; pending < 2; pending++)
      for (int parity = 0; parity < 2; parity++) begin
        pulse_core_reset(12, 1'b0, 0, '0);
        reg_write(ADDR_DESC_LO, low);
        reg_expect(ADDR_STATUS, 32'h0, 32'h0000_00ff, "queue empty after a core reset");
        if (parity == 0)
          reg_expect(ADDR_ID, ID_VALUE, '1, "parity read");
        reg_write(ADDR_DESC_HI, 32'h0);
        if (accesses_since_reset % 2 != parity)
          fail("bench: push parity wrong");
        if (pending) begin
          // the request is taken by the front end 2 ns before the reset, so it is still pending
          fork
            reg_write(ADDR_DESC_HI, 32'h0);
            begin
              while (!at_cfg_clk.cfg_req)
                @(posedge cfg_clk);
              #2;
              pulse_core_reset(16, 1'b0, 0, '0, 1'b1);
            end
          join
          expected_status = 32'h80;
        end else begin
          pulse_core_reset(16, 1'b0, 0, '0);
          expected_status = 32'h0;
        end
        wait_cycles(20);
        reg_expect(ADDR_STATUS, expected_status, 32'h0000_00ff,
                   $sformatf("jobs after a core reset (parity %0d, %s)", parity,
                             pending ? "push pending" : "no request pending"));
      end
    pulse_core_reset(12, 1'b0, 0, '0);
    hold_lines = 1'b0;
  endtask

  // a write that the master gives up when a configuration reset hits it, with other lines offered after
  task automatic abandoned_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                                 input logic [11:0] decoy_address, input logic [31:0] decoy_data,
                                 output bit acked);
    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;
    @(posedge cfg_clk);
    cfg_drive = '{1'b1, 1'b1, address, data};
    access_is_write = 1'b1;
    @(posedge cfg_req);
    repeat (delay)
      @(negedge clk);
    acked = cfg_ack === 1'b1;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    cfg_drive = '{1'b0, 1'b1, decoy_address, decoy_data};
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    port_busy = 1'b0;
  endtask

  // configuration reset swept across the core's handling of a write, one clk cycle per step
  task automatic reset_sweep(bit bank_target);
    logic [11:0] target;
    logic [11:0] decoy;
    logic [11:0] watched[$];
    logic [31:0] known[logic [11:0]];
    logic [31:0] value;
    logic [31:0] data;
    int landed = 0;
    bit acked;

    target = bank_target ? bank_address(1, 300, 0) : ADDR_SLOT_CFG + 12'd3;
    watched = '{ADDR_SLOT_CFG, ADDR_SLOT_CFG + 12'd2, ADDR_SLOT_CFG + 12'd4, ADDR_DESC_LO,
                bank_address(0, 0, 0), bank_address(0, 0, 1), bank_address(1, 0, 0),
                bank_address(1, 0, 1), bank_address(1, 300, 0), bank_address(1, 300, 1),
                bank_address(1, 301, 0), ADDR_SLOT_CFG + 12'd3};
    foreach (watched[i]) begin
      known[watched[i]] = 32'hc3a5_0000 ^ (32'(watched[i]) * 32'h0001_0f01);
      reg_write(watched[i], known[watched[i]]);
      if (watched[i] == ADDR_DESC_LO)
        known[watched[i]] &= 32'h1fff_ffff;
    end

    for (int delay = 0; delay < 20; delay++) begin
      value = 32'h6d00_0000 ^ (32'(delay) << 12) ^ (bank_target ? 32'h0000_0b5e : 32'h0000_1c47);
      decoy = watched[delay % 8];
      make_parity(delay % 2);
      abandoned_write(target, value, delay, decoy, 32'h9e00_0000 | 32'(delay), acked);
      reg_read(target, data);
      if (data !== value && data !== known[target])
        fail($sformatf("write cut by a configuration reset %0d cycles in: %03h reads %08h, expected %08h or %08h",
                       delay, target, data, value, known[target]));
      if (data === value)
        landed++;
      if (delay == 0 && data === value)
        fail("write landed although the configuration reset came before its request was sampled");
      known[target] = data;
      foreach (watched[i])
        if (watched[i] != target)
          reg_expect(watched[i], known[watched[i]], '1,
                     $sformatf("register untouched by a write cut %0d cycles in", delay));
      if (acked)
        break;
    end
    if (landed == 0)
      fail("no write landed in the configuration reset sweep");
    if (!bank_target)
      slot_cfg_value[3] = known[target];
    slot_cfg_value[0] = known[ADDR_SLOT_CFG];
    slot_cfg_value[2] = known[ADDR_SLOT_CFG + 12'd2];
    slot_cfg_value[4] = known[ADDR_SLOT_CFG + 12'd4];
  endtask

  // configuration reset in mid-traffic
  task automatic test_cfg_reset();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    job_entry first;
    job_entry second;
    job_entry queued;
    logic [31:0] value;

    start_background(7);
    run_job(nr, 0, -1, first);
    while (cycle < first.ready_edge + 200)
      @(posedge clk);

    for (int phase = 0; phase < 4; phase++) begin
      value = 32'h4000_0000 | 32'(phase * 8 + 3);
      make_parity(phase % 2);
      if (phase < 2) begin
        // master holds the request across the reset and it is taken again after it
        fork
          write_slot_cfg(5, value);
          begin
            while (!at_cfg_clk.cfg_req)
              @(posedge cfg_clk);
            repeat (phase + 1)
              @(posedge cfg_clk);
            if (acked_this_request || at_cfg_clk.cfg_ack === 1'b1)
              fail("bench: access acknowledged before the configuration reset");
            pulse_cfg_reset(4);
          end
        join
      end else begin
        // request sampled at the first edge that the domain accepts
        pulse_cfg_reset(5);
        @(posedge cfg_clk);
        write_slot_cfg(5, value);
      end
      reg_expect(ADDR_SLOT_CFG + 12'd5, value, '1, "slot configuration across a configuration reset");
      reg_expect(ADDR_SLOT_CFG, slot_cfg_value[0], '1, "slot configuration kept");
      if (phase == 1)
        run_job(lte, 4, -1, queued);
    end
    reg_expect(ADDR_DISCARDS, 32'h0, '1, "discards kept");
    wait_job(first);
    wait_job(queued);

    // a descriptor queued before a reset, its data after it
    second = new_job(lte, 6);
    slot_busy[6] = 1'b1;
    write_slot_cfg(6, lte.tx_cfg[0]);
    slot_job[6] = second;
    push_job(second, -1);
    pulse_cfg_reset(3);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0000_003f, "queue kept across a configuration reset");
    for (int i = 0; i < lte.tx_beats[0]; i++)
      void'(queue_beat(6, lte.beat_start[i], lte.beat_end[i], lte.beat_data[i], 4));
    wait_job(second);

    reset_sweep(1'b0);
    reset_sweep(1'b1);
  endtask

  // result link held off
  task automatic test_backpressure();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    bench_case lte_short = find_case(3, 1, 0, 0);
    bench_case list[$];
    int slots[$] = '{4, 0, 5, 1, 6, 2};
    job_entry j;
    longint hold_until;

    list = '{lte, nr, lte_short, lte, nr, lte_short};
    foreach (list[i])
      load_table(list[i], slots[i]);
    ready_mode = READY_LOW;
    start_background(3);
    foreach (list[i])
      launch_job(list[i], slots[i]);
    hold_until = cycle + 9000;
    while (cycle < hold_until)
      @(posedge clk);
    if (packets_done != 0 || at_clk.res_valid !== 1'b1)
      fail("result link held off but no word offered or a word was taken");
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0020, "queue not full");

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_idle(60000);
    ready_mode = READY_HIGH;
    run_job(lte, 4, -1, j);
    wait_job(j);
    run_job(nr, 0, -1, j);
    wait_job(j);
    abort_behind_full_link();
  endtask

  // three two-word packets fill the output buffer and the packet register
  task automatic fill_result_link(bench_case c, int first_slot);
    logic [31:0] data;
    int waited = 0;
    int packets_before = packets_done;

    if (c.payload.size() != 1)
      fail($sformatf("bench: two packets of %s do not fill the output buffer", c.name));
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++)
      launch_job(c, first_slot + i);
    do begin
      wait_cycles(100);
      reg_read(ADDR_STATUS, data);
      waited += 100;
      if (waited > 20000)
        fail("three jobs not handed to the result unit");
    end while (push_turn < next_ticket || data[3:0] != 0);
    if (packets_done != packets_before || at_clk.res_valid !== 1'b1)
      fail("result link held off but no word offered or a word was taken");
  endtask

  // The link runs up to the header of the last packet that filled it and then stops, so the packet
  // register is free while anything queued behind that packet is held in the output buffer. A
  // packet handed over by mistake then shows in STATUS before its header can reach the scoreboard.
  task automatic free_packet_register(job_entry last_filled);
    stall_after_header_tag = last_filled.tag;
    ready_mode = READY_HIGH;
    while (!stalled_after_header)
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic release_link();
    stall_after_header_tag = -1;
    stalled_after_header = 1'b0;
  endtask

  // abort of a head job that waits for its data while the output buffer and packet register are full
  task automatic abort_behind_full_link();
    bench_case lte = largest_case(1'b1);
    bench_case waiting = find_case(3, 1, 0, 0);
    job_entry j;
    int last_seq = -1;

    fill_result_link(lte, 4);
    j = new_job(waiting, 1);
    slot_busy[1] = 1'b1;
    write_slot_cfg(1, waiting.tx_cfg[0]);
    slot_job[1] = j;
    push_job(j, -1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ff3f, "head job waiting for its data");
    abort_job(j);
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_job(j);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "aborted job removed");

    // the data arrive after the abort, lock the slot and start nothing
    for (int i = 0; i < waiting.tx_beats[0]; i++)
      last_seq = queue_beat(1, waiting.beat_start[i], waiting.beat_end[i], waiting.beat_data[i], 4);
    while (beat_done_seq < last_seq)
      @(posedge clk);
    wait_cycles(waiting.unstalled + 200);
    reg_expect(ADDR_STATUS, 32'h0002_0200, 32'h00ff_ffff, "slot of the aborted job");
    unlock_slot(1);
  endtask

  // job queue, aborts, discards and the register map
  task automatic test_queue();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    bench_case pbch = find_case(0, 1, 0, 0);
    bench_case pdcch_a = find_case(1, 1, 0, 0);
    bench_case pdcch_b;
    bench_case cut = find_case(1, 1, 0, 64);
    job_entry jobs[$];
    job_entry j;
    logic [31:0] data;

    // register map
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after reset");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after a write");
    reg_expect(ADDR_CONTROL, 32'h0, '1, "CONTROL read");
    reg_expect(12'h006, 32'h0, '1, "unlisted address");
    reg_expect(12'h007, 32'h0, '1, "unlisted address");
    reg_expect(12'h010, 32'h0, '1, "unlisted address");
    reg_write(12'h011, 32'hffff_ffff);
    reg_expect(12'h011, 32'h0, '1, "unlisted address after a write");
    reg_expect(12'h7ff, 32'h0, '1, "unlisted address");
    reg_expect(ADDR_DISCARDS, 32'h0, '1, "discards after reset");
    for (int s = 0; s < 8; s++)
      write_slot_cfg(s, 32'h9e5a_3c00 ^ 32'(s * 32'h0101_0108));
    for (int s = 0; s < 8; s++)
      reg_expect(ADDR_SLOT_CFG + 12'(s), slot_cfg_value[s], '1, "slot configuration");
    reg_write(ADDR_DESC_LO, 32'h1abc_de5f);
    reg_expect(ADDR_DESC_LO, 32'h1abc_de5f, 32'h1fff_ffff, "DESC_LO");
    write_bank_word(0, 200, 64'h1111_2222_3333_4444);
    write_bank_word(1, 255, 64'h5555_6666_7777_8888);
    reg_write(bank_address(0, 200, 1), 32'h9999_aaaa);
    expect_bank_word(0, 200, 64'h9999_aaaa_3333_4444, "bank 0 high half write");
    reg_write(bank_address(1, 255, 0), 32'hbbbb_cccc);
    expect_bank_word(1, 255, 64'h5555_6666_bbbb_cccc, "bank 1 low half write");
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after the register map");

    // queue overflow with no slot ready
    for (int i = 0; i < 8; i++) begin
      j = new_job(i % 2 ? lte : nr, 3);
      push_job(j, -1);
      jobs.push_back(j);
      reg_expect(ADDR_STATUS, 32'(i + 1) | (i == 7 ? 32'h20 : 32'h0), 32'h00ff_ffff,
                 "queue filling");
    end
    j = new_job(nr, 3);
    reg_write(ADDR_DESC_LO, {3'b000, 9'(j.table_base), 7'(nr.k), 2'(nr.kind), 3'd3, 8'(j.tag)});
    reg_write(ADDR_DESC_HI, 32'h0);
    reg_expect(ADDR_STATUS, 32'h68, 32'h00ff_ffff, "overflow");
    reg_write(ADDR_CONTROL, 32'h2);
    reg_expect(ADDR_STATUS, 32'h28, 32'h00ff_ffff, "overflow cleared");
    foreach (jobs[i])
      abort_job(jobs[i]);
    foreach (jobs[i])
      wait_job(jobs[i]);
    write_abort(jobs[7].tag);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "queue drained by aborts");
    jobs.delete();

    // head job whose transmission was cut off before llr_end
    run_job(cut, 1, -1, j, cut.tx_beats[0] / 2);
    wait_cycles(50);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "head job waiting for its data");
    abort_job(j);
    wait_job(j);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "aborted head removed");
    run_job(cut, 1, -1, j);
    wait_job(j);

    // beats for a locked slot, then its job queued after the data
    load_table(pbch, 2);
    write_slot_cfg(2, pbch.tx_cfg[0]);
    for (int i = 0; i < pbch.tx_beats[0]; i++)
      void'(queue_beat(2, pbch.beat_start[i], pbch.beat_end[i], pbch.beat_data[i], 4));
    for (int i = 0; i < 5; i++)
      void'(queue_beat(2, i == 0, 1'b0, random_beat(), 5));
    wait_beats_done();
    reg_expect(ADDR_STATUS, 32'h0004_0400, 32'h00ff_ffff, "slot ready and locked");
    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, "discarded beats");
    if (discards_expected != 5)
      fail("bench: discards not sent to a locked slot");
    j = new_job(pbch, 2);
    slot_busy[2] = 1'b1;
    j.ready_edge = end_capture[2] + 3;
    push_job(j, -1);
    wait_job(j);
    reg_write(ADDR_DISCARDS, 32'h1234);
    discards_expected = 0;
    reg_expect(ADDR_DISCARDS, 32'h0, '1, "discards cleared");

    // three tables in one bank, all queued before their data
    pdcch_b = other_table(pdcch_a);
    if (same_table(pbch, pdcch_a) || same_table(pbch, pdcch_b))
      fail("bench: PBCH and PDCCH cases share a table");
    load_table(pbch, 4);
    load_table(pdcch_a, 5);
    load_table(pdcch_b, 6);
    write_slot_cfg(4, pbch.tx_cfg[0]);
    write_slot_cfg(5, pdcch_a.tx_cfg[0]);
    write_slot_cfg(6, pdcch_b.tx_cfg[0]);
    jobs = '{new_job(pbch, 4), new_job(pdcch_a, 5), new_job(pdcch_b, 6)};
    foreach (jobs[i]) begin
      slot_busy[jobs[i].slot] = 1'b1;
      slot_job[jobs[i].slot] = jobs[i];
      push_job(jobs[i], -1);
    end
    reg_expect(ADDR_STATUS, 32'h3, 32'h00ff_ffff, "three jobs waiting for data");
    foreach (jobs[i]) begin
      bench_case c = jobs[i].c;
      for (int b = 0; b < c.tx_beats[0]; b++)
        void'(queue_beat(jobs[i].slot, c.beat_start[b], c.beat_end[b], c.beat_data[b], 4));
    end
    wait_beats_done();
    wait_cycles(100);
    if (jobs[0].finished)
      fail("first job finished too early for the status check");
    reg_expect(ADDR_STATUS, 32'h0070_7013, 32'h00ff_ffff, "three jobs queued, one running");
    write_abort(jobs[0].tag);
    foreach (jobs[i])
      wait_job(jobs[i]);

    // two jobs sharing one table
    write_slot_cfg(0, pdcch_a.tx_cfg[0]);
    write_slot_cfg(1, pdcch_a.tx_cfg[0]);
    jobs = '{new_job(pdcch_a, 0), new_job(pdcch_a, 1)};
    jobs[0].table_base = 256 + 64 * 1;
    jobs[1].table_base = 256 + 64 * 1;
    load_table(pdcch_a, 1);
    foreach (jobs[i]) begin
      slot_busy[jobs[i].slot] = 1'b1;
      slot_job[jobs[i].slot] = jobs[i];
      push_job(jobs[i], -1);
      for (int b = 0; b < pdcch_a.tx_beats[0]; b++)
        void'(queue_beat(jobs[i].slot, pdcch_a.beat_start[b], pdcch_a.beat_end[b],
                         pdcch_a.beat_data[b], 4));
    end
    foreach (jobs[i])
      wait_job(jobs[i]);
  endtask

  // random mix at low intensity
  task automatic test_random();
    int job_slots[$] = '{0, 1, 2, 4, 5, 6};
    int slot;
    bench_case c;
    logic [31:0] data;
    int rejected_pushes = 0;

    if (random_range(0, 1))
      start_background(3);
    if (random_range(0, 1))
      start_background(7);
    for (int i = 0; i < 10; i++) begin
      c = cases[random_range(0, cases.size() - 1)];
      beat_gap = random_range(4, 7);
      ready_mode = random_range(0, 2) == 0 ? READY_RANDOM : READY_HIGH;
      ready_percent = random_range(20, 90);
      allocate_slot(c, job_slots, slot);
      launch_job(c, slot);
      if (i == 0 || random_range(0, 2) == 0) begin
        launch_rejected();
        rejected_pushes++;
      end
      repeat (random_range(0, 3)) begin
        slot = random_range(0, 7);
        case (random_range(0, 3))
          0: reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
          1: if (table_owner[slot] != null)
            reg_expect(bank_address(slot / 4, 256 + 64 * (slot % 4), 0),
                       table_owner[slot].table_words[0][31:0], '1, "table read");
          2: clear_rejected();
          default: begin
            reg_read(ADDR_STATUS, data);
            if (data[3:0] > 8 || data[5] != (data[3:0] == 8) || data[31:24] != 0
                || data[7] != rejected_sticky)
              fail($sformatf("status %08h inconsistent", data));
          end
        endcase
      end
      while (next_ticket - rejected_pushes - packets_done > random_range(1, 4))
        @(posedge clk);
    end
    ready_mode = READY_HIGH;
    wait_idle(100000);
    clear_rejected();
  endtask

  // a descriptor with random fields outside the ranges, pushed in turn with the jobs
  task automatic launch_rejected();
    int ticket = next_ticket;
    int kind;
    int k;
    int table_word;

    next_ticket++;
    do begin
      kind = random_range(0, 3);
      k = random_range(0, 127);
      table_word = random_range(0, 511);
    end while (!out_of_range(kind, k, table_word));
    fork
      push_rejected(kind, k, table_word, random_range(0, 7), 24'(random_next()), ticket);
    join_none
  endtask

  // lanes of an LTE slot word that the interface defines
  function automatic logic [63:0] lte_word_mask(int k, int word);
    logic [63:0] mask = '1;
    if (word >= 32) begin
      mask[31:24] = 8'h00;
      mask[63:56] = 8'h00;
      if (k % 2 && word == 32 + k / 2)
        mask[63:32] = '0;
    end
    return mask;
  endfunction

  localparam int SAMPLED_WORDS[4] = '{0, 31, 32, 63};

  function automatic logic [63:0] fence_value(int bank, int word);
    return 64'h5e5e_0f0f_a1a1_3c3c ^ (64'(bank * 512 + word) * 64'h0001_0003_0005_0007);
  endfunction

  // an LTE job must write its slot only with the trellis copy, and nothing else in its bank
  task automatic lte_memory_job(bench_case c, int slot);
    int bank = slot / 4;
    int base = 64 * (slot % 4);
    int others[$];
    logic [63:0] expected_word[64];
    logic [63:0] mask[64];
    bit defined[64];
    logic [31:0] data;
    job_entry j;

    for (int w = 0; w < 64; w++) begin
      defined[w] = 1'b0;
      mask[w] = '1;
    end
    foreach (c.slot_index[i]) begin
      defined[c.slot_index[i]] = 1'b1;
      expected_word[c.slot_index[i]] = c.slot_words[i];
      mask[c.slot_index[i]] = lte_word_mask(c.k, c.slot_index[i]);
    end

    // fences in the words the job leaves alone, in its own slot and sampled in the rest of the bank
    for (int w = 0; w < 64; w++)
      if (!defined[w]) begin
        expected_word[w] = fence_value(bank, base + w);
        write_bank_word(bank, base + w, expected_word[w]);
      end
    for (int s = 0; s < 4; s++)
      if (s != slot % 4)
        foreach (SAMPLED_WORDS[k])
          others.push_back(64 * s + SAMPLED_WORDS[k]);
    others.push_back(256);
    others.push_back(383);
    others.push_back(511);
    foreach (others[i])
      write_bank_word(bank, others[i], fence_value(bank, others[i]));

    run_job(c, slot, -1, j);
    wait_job(j);

    for (int w = 0; w < 64; w++)
      for (int half = 0; half < 2; half++) begin
        reg_read(bank_address(bank, base + w, half), data);
        if ((data & mask[w][32 * half +: 32]) !== (expected_word[w][32 * half +: 32] & mask[w][32 * half +: 32]))
          fail($sformatf("%s on slot %0d: slot word %0d half %0d reads %08h, expected %08h (mask %08h, %s)",
                         c.name, slot, w, half, data, expected_word[w][32 * half +: 32],
                         mask[w][32 * half +: 32],
                         !defined[w] ? "untouched" : w >= 32 ? "trellis copy" : "circular buffer"));
      end
    foreach (others[i])
      expect_bank_word(bank, others[i], fence_value(bank, others[i]),
                       $sformatf("bank %0d word %0d outside the slot of an LTE job", bank, others[i]));
  endtask

  task automatic test_lte_memory();
    int slots[$] = '{5, 2, 7};
    bench_case chosen[$];
    bit seen;

    // LTE cases with different slot configurations, the longest first
    chosen.push_back(largest_case(1'b1));
    foreach (cases[i]) begin
      seen = 1'b0;
      foreach (chosen[k])
        if (chosen[k].tx_cfg[0] == cases[i].tx_cfg[0])
          seen = 1'b1;
      if (cases[i].kind >= 2 && cases[i].tx_cfg.size() == 1 && !seen && chosen.size() < slots.size())
        chosen.push_back(cases[i]);
    end
    foreach (chosen[i])
      lte_memory_job(chosen[i], slots[i]);
  endtask

  // test mode, where both domains act at the first edge after their reset pin rises
  task automatic test_test_mode();
    bench_case nr = find_case(1, 1, 0, 0);
    bench_case lte = find_case(3, 1, 0, 0);
    job_entry j;
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] pattern = 64'h3c5a_9617_e2d4_0b88;
    longint req_at;
    longint ack_at;
    int latency;
    int fastest = 1000;
    int slowest = 0;

    // access time in cfg_clk edges with both domains running
    for (int i = 0; i < 8; i++) begin
      if (i % 2)
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID in test mode");
      else
        write_slot_cfg(i / 2, 32'h0a50_0400 | 32'(i));
      latency = int'(last_ack_edge - last_req_edge);
      if (latency < fastest)
        fastest = latency;
      if (latency > slowest)
        slowest = latency;
    end
    if (slowest > fastest + 1)
      fail($sformatf("access time spreads from %0d to %0d cfg_clk edges", fastest, slowest));

    // configuration reset released together with a raised request, taken at the first edge
    for (int i = 0; i < 3; i++) begin
      value = 32'h8c30_1000 | 32'(i * 8 + 5);
      reg_access(1'b1, ADDR_SLOT_CFG + 12'(i), value, data, req_at, ack_at, 2 + i);
      slot_cfg_value[i] = value;
      latency = int'(last_ack_edge - last_req_edge);
      if (latency > fastest + 1)
        fail($sformatf("request raised at the configuration reset release acknowledged after %0d edges, expected at most %0d",
                       latency, fastest + 1));
      reg_expect(ADDR_SLOT_CFG + 12'(i), value, '1, "write taken at the release edge");
    end

    // core reset with a request pending, a beat during the reset and one in the first cycle after it
    write_bank_word(1, 128, pattern);
    for (int i = 0; i < 2; i++) begin
      value = 32'h4a07_2000 | 32'(i);
      make_parity(i);
      fork
        pulse_core_reset(24 + 3 * i, 1'b1, 2, 48'h5a3_c61_0f9_2d7 ^ 48'(i), 1'b0);
        begin
          wait_cycles(3);
          void'(queue_beat(6, 1'b1, 1'b0, 48'h2e1_7b4_c08_953, 4));
          write_slot_cfg(5, value);
        end
      join
      latency = int'(last_ack_edge - core_release_edge);
      if (latency > fastest + 1)
        fail($sformatf("request pending across a core reset acknowledged %0d edges after the release, expected at most %0d",
                       latency, fastest + 1));
      reg_expect(ADDR_SLOT_CFG + 12'd5, value, '1, "write pending across a core reset");
      reg_expect(ADDR_SLOT_CFG, 32'h0, '1, "slot configuration after a core reset");
      expect_bank_word(0, 128, sign_extend_beat(48'h5a3_c61_0f9_2d7 ^ 48'(i)),
                       "beat in the first cycle after the core reset");
      expect_bank_word(1, 128, pattern, "beat during the core reset");
      reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "status after a core reset");
    end

    // decoding is unchanged
    run_job(lte, 4, -1, j);
    wait_job(j);
    run_job(nr, 1, -1, j);
    wait_job(j);
  endtask

  // transmissions whose llr_start found the slot locked, and one cut by a core reset
  task automatic test_discard_start();
    bench_case nr = largest_case(1'b0);
    bench_case pdcch = find_case(1, 1, 0, 0);
    bench_case lte = find_case(3, 1, 0, 0);
    int count = pdcch.tx_beats[0];
    job_entry j;
    job_entry head;
    int first_seq;
    int last_seq;
    longint completion;
    int dropped_before;

    if (!pdcch.beat_start[0] || !pdcch.beat_end[count - 1])
      fail("bench: PDCCH case is not one whole transmission");

    // slot locked by its running job, which completes halfway through the next transmission
    run_job(nr, 1, -1, j, -1, 1'b1);
    while (cycle < j.ready_edge + 1 + nr.unstalled - 4 * count)
      @(posedge clk);
    @(negedge clk);
    first_seq = beat_seq;
    send_beats(pdcch, 1, 0, count, 8);
    last_seq = beat_seq - 1;
    wait_job(j);
    if (j.start_edge < 0)
      fail("bench: start edge of the running job unknown");
    completion = j.start_edge + j.cycles;
    if (capture_at[first_seq] >= completion || capture_at[last_seq] <= completion)
      fail($sformatf("bench: beats from %0d to %0d miss the completion edge %0d",
                     capture_at[first_seq], capture_at[last_seq], completion));
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "slot after a transmission begun while locked");
    reg_expect(ADDR_DISCARDS, 32'(count), '1, "transmission begun while the slot was running");
    if (discards_expected != count)
      fail("bench: transmission begun while locked not modelled as discarded");
    run_job(pdcch, 1, -1, j, -1, 1'b1);
    wait_job(j);

    // slot locked with its job waiting behind another, unlocked by CONTROL after three beats
    queue_job(lte, 4, head);
    queue_job(pdcch, 1, j);
    send_beats(pdcch, 1, 0, count);
    reg_expect(ADDR_STATUS, 32'h0002_0202, 32'h00ff_ffff, "job ready behind a waiting head");
    send_beats(pdcch, 1, 0, 3);
    unlock_slot(1);
    j.ready_edge = -1;
    send_beats(pdcch, 1, 3, count - 3);
    reg_expect(ADDR_STATUS, 32'h2, 32'h00ff_ffff, "slot unlocked during a discarded transmission");
    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, "transmission begun while the slot was ready");
    send_beats(lte, 4, 0, lte.tx_beats[0]);
    wait_job(head);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "head waiting for a whole transmission");
    send_beats(pdcch, 1, 0, count);
    wait_job(j);

    // core reset in the middle of a transmission
    write_slot_cfg(2, pdcch.tx_cfg[0]);
    load_table(pdcch, 2);
    dropped_before = dropped_in_reset;
    first_seq = beat_seq;
    for (int i = 0; i < count; i++)
      last_seq = queue_beat(2, pdcch.beat_start[i], pdcch.beat_end[i], pdcch.beat_data[i], 8);
    while (beat_done_seq < first_seq + count / 3)
      @(posedge clk);
    pulse_core_reset(16, 1'b0, 0, '0);
    while (beat_done_seq < last_seq)
      @(posedge clk);
    if (dropped_in_reset == dropped_before || discards_expected < count / 2)
      fail("bench: transmission not cut by the core reset");
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "slot after a transmission cut by a core reset");
    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, "rest of a transmission cut by a core reset");
    run_job(pdcch, 2, -1, j, -1, 1'b1);
    wait_job(j);
  endtask

  // beats every fourth cycle into the running NR job's bank, from each phase of its start edge
  task automatic test_steal_phase();
    bench_case nr = largest_case(1'b0);
    job_entry j;
    int slot;
    int stream_seq;
    int phase;
    bit seen[4];

    for (int bank = 0; bank < 2; bank++) begin
      slot = 4 * bank;
      for (int s = 1; s < 3; s++)
        write_slot_cfg(slot + s, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
      foreach (seen[p])
        seen[p] = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        // the stream lasts the whole job, both node-512 visits included
        tail_count = (2 * nr.unstalled + 400) / 4;
        tail_first_gap = 4 + offset;
        tail_slots[0] = slot + 1;
        tail_slots[1] = slot + 2;
        stream_seq = beat_seq + nr.tx_beats[0];
        run_job(nr, slot, -1, j, -1, 1'b1);
        wait_job(j, 40000);
        wait_beats_done();
        if (j.start_edge != end_capture[slot] + 4)
          fail($sformatf("job tag %0d started at %0d, expected %0d", j.tag, j.start_edge,
                         end_capture[slot] + 4));
        phase = int'(capture_at[stream_seq] - j.start_edge);
        if (phase < 0 || phase > 3 || j.stolen < 2 * nr.unstalled / 4)
          fail($sformatf("bench: stream phase %0d, %0d edges stolen", phase, j.stolen));
        seen[phase] = 1'b1;
        $display("steal_phase: bank %0d, first beat %0d edges after the start, cycles %0d, stolen %0d",
                 bank, phase, j.cycles, j.stolen);
      end
      foreach (seen[p])
        if (!seen[p])
          fail($sformatf("bench: bank %0d never had a beat %0d edges after the start", bank, p));
    end
  endtask

  // where a configuration reset falls against the access it cuts
  localparam int CUT_BEFORE = 0;
  localparam int CUT_AT = 1;
  localparam int CUT_AFTER = 2;
  localparam int CUT_ACKED = 3;

  function automatic longint cfg_rise_after(longint at_ps);
    if (at_ps < CFG_RISE_PS)
      return CFG_RISE_PS;
    return CFG_RISE_PS + ((at_ps - CFG_RISE_PS) / CFG_PERIOD_PS + 1) * CFG_PERIOD_PS;
  endfunction

  // a write into bank 0's window cut by a configuration reset, beats streaming into bank 0
  task automatic cut_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                           input logic [11:0] decoy_address, input logic [31:0] decoy_data,
                           output int cut);
    longint take_ps;
    longint reset_ps;

    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;
    @(posedge cfg_clk);
    cfg_drive = '{1'b1, 1'b1, address, data};
    access_is_write = 1'b1;
    @(posedge cfg_req);
    take_ps = cfg_rise_after(clock_ps);
    repeat (delay)
      @(negedge clk);

    reset_ps = clock_ps;
    if (cfg_ack === 1'b1)
      cut = CUT_ACKED;
    else if (reset_ps < take_ps - 1000)
      cut = CUT_BEFORE;
    else if (reset_ps <= take_ps + 1000)
      cut = CUT_AT;
    else
      cut = CUT_AFTER;
    cfg_rst_n = 1'b0;

    // the master gives the access up and offers other lines
    @(posedge cfg_clk);
    cfg_drive = '{1'b0, 1'b1, decoy_address, decoy_data};
    repeat (3)
      @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    port_busy = 1'b0;
  endtask

  task automatic test_cfg_reset_access();
    string cut_names[4] = '{"before the take edge", "within 1 ns of the take edge",
                            "between the take edge and the acknowledge", "after the acknowledge"};
    int cuts[4] = '{0, 0, 0, 0};
    logic [31:0] known[128];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    int target;
    int decoy;
    int cut;

    for (int h = 0; h < 128; h++) begin
      known[h] = 32'h3c00_0000 ^ (32'(h) * 32'h0001_0203);
      reg_write(bank_address(0, h / 2, h % 2), known[h]);
    end
    start_background(1);

    // Every cut write follows completed reads, so no earlier access is outstanding and the front
    // end takes the write at the first rising edge of cfg_clk that samples cfg_req high.
    for (int delay = 0; delay < 48; delay++) begin
      target = (delay * 37 + 5) % 128;
      decoy = (target + 64) % 128;
      value = 32'ha500_0000 ^ (32'(delay) << 12) ^ 32'(target);
      cut_write(bank_address(0, target / 2, target % 2), value, delay,
                bank_address(0, decoy / 2, decoy % 2), ~known[decoy], cut);
      cuts[cut]++;

      // a write taken before the reset is carried out, one not yet taken is not
      reg_read(bank_address(0, target / 2, target % 2), data);
      expected = cut == CUT_BEFORE ? known[target] : value;
      if (cut == CUT_AT ? (data !== value && data !== known[target]) : data !== expected)
        fail($sformatf("write cut %0d cycles in, reset %s: slot 0 half %0d reads %08h, expected %08h%s",
                       delay, cut_names[cut], target, data, expected,
                       cut == CUT_AT ? $sformatf(" or %08h", known[target]) : ""));
      known[target] = data;
      for (int h = 0; h < 128; h++)
        if (h != target)
          reg_expect(bank_address(0, h / 2, h % 2), known[h], '1,
                     $sformatf("slot 0 half %0d after a write cut %0d cycles in", h, delay));
      if (cut == CUT_ACKED)
        break;
    end
    $display("cfg_reset_access: resets %0d before the take edge, %0d within 1 ns of it, %0d between it and the acknowledge, %0d after the acknowledge",
             cuts[CUT_BEFORE], cuts[CUT_AT], cuts[CUT_AFTER], cuts[CUT_ACKED]);
    foreach (cuts[c])
      if (c != CUT_AT && cuts[c] == 0)
        fail({"no configuration reset fell ", cut_names[c]});
  endtask

  // LTE buffer position n to stream and trellis step, through the interleaver of the interface
  function automatic void lte_position(int k, int n, output int stream, output int step);
    int columns[32] = '{1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                        0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30};
    int rows = (k + 31) / 32;
    int dummies = 32 * rows - k;
    int left = n % k;
    int index;

    stream = n / k;
    step = -1;
    for (int c = 0; c < 32 && step < 0; c++)
      for (int r = 0; r < rows && step < 0; r++) begin
        index = 32 * r + columns[c];
        if (index >= dummies) begin
          if (left == 0)
            step = index - dummies;
          left--;
        end
      end
  endfunction

  // a short LTE transmission over the sums of a long one
  task automatic test_lte_short();
    bench_case long_case = named_case("lte_pdcch_k43_e576");
    bench_case short_case = named_case("lte_pdcch_k43_e72");
    int slot = 6;
    int bank = slot / 4;
    int base = 64 * (slot % 4);
    int k = short_case.k;
    int fill_end = 72;
    logic [31:0] short_cfg;
    logic [63:0] words[64];
    logic [63:0] mask;
    logic [31:0] data;
    int stream;
    int step;
    int lane;
    job_entry j;

    short_cfg = {1'b0, 1'b1, 10'(fill_end), 10'(3 * k), 10'd0};
    if (short_case.tx_cfg[0] !== short_cfg || long_case.k != k || long_case.tx_cfg[0][19:10] != 3 * k)
      fail("bench: LTE cases do not share one circular buffer");

    run_job(long_case, slot, -1, j);
    wait_job(j);
    for (int w = fill_end / 8; w < (3 * k + 7) / 8; w++) begin
      reg_read(bank_address(bank, base + w, 0), data);
      words[w][31:0] = data;
      reg_read(bank_address(bank, base + w, 1), data);
      words[w][63:32] = data;
      if (words[w] == 0)
        fail($sformatf("bench: the long transmission left no sum in slot word %0d", w));
    end

    run_job(short_case, slot, -1, j);
    wait_job(j);
    for (int w = 0; w < 64; w++) begin
      reg_read(bank_address(bank, base + w, 0), data);
      words[w][31:0] = data;
      reg_read(bank_address(bank, base + w, 1), data);
      words[w][63:32] = data;
    end
    foreach (short_case.slot_index[i]) begin
      mask = lte_word_mask(k, short_case.slot_index[i]);
      if ((words[short_case.slot_index[i]] & mask) !== (short_case.slot_words[i] & mask))
        fail($sformatf("%s after %s: slot word %0d is %016h, expected %016h (mask %016h)",
                       short_case.name, long_case.name, short_case.slot_index[i],
                       words[short_case.slot_index[i]], short_case.slot_words[i], mask));
    end
    for (int n = fill_end; n < 3 * k; n++) begin
      lte_position(k, n, stream, step);
      lane = 4 * (step % 2) + stream;
      if (words[32 + step / 2][8 * lane +: 8] !== 8'h00)
        fail($sformatf("trellis copy of buffer position %0d (step %0d, stream %0d) is %02h, expected 0",
                       n, step, stream, words[32 + step / 2][8 * lane +: 8]));
    end
  endtask

  // aborts that name a job by its tag
  task automatic test_late_abort();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    bench_case nr = find_case(1, 1, 0, 0);
    job_entry first;
    job_entry second;
    job_entry filled;

    // an abort written after the job it names has completed
    queue_job(quick, 0, first);
    queue_job(nr, 1, second);
    reg_expect(ADDR_STATUS, 32'h2, 32'h00ff_ffff, "two jobs queued before their data");
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    wait_job(first);
    write_abort(first.tag);
    wait_cycles(50);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "job behind a completed one after a late abort");
    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(second);

    // an abort naming a head that waits for the rest of its data
    queue_job(nr, 1, second);
    send_beats(nr, 1, 0, nr.tx_beats[0] / 2);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "head waiting for the rest of its data");
    abort_job(second);
    wait_job(second);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "slot of an aborted head");

    // tags of no queued job and of the job behind the head
    queue_job(quick, 0, first);
    queue_job(quick, 4, second);
    write_abort(next_tag % 256);
    write_abort(second.tag);
    wait_cycles(50);
    reg_expect(ADDR_STATUS, 32'h2, 32'h00ff_ffff, "aborts that name no head");
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    send_beats(quick, 4, 0, quick.tx_beats[0]);
    wait_job(first);
    wait_job(second);

    // an abort waiting for the packet register, its head still waiting when it acts
    fill_result_link(quick, 4);
    queue_job(quick, 0, first);
    queue_job(nr, 1, second);
    abort_job(first);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h2, 32'h00ff_ffff, "abort waiting for the packet register");
    ready_mode = READY_HIGH;
    wait_job(first);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "next head after an abort that waited");
    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(second);

    // an abort naming the job behind the head while the packet register is busy
    fill_result_link(quick, 4);
    filled = expected[$];
    queue_job(quick, 0, first);
    queue_job(nr, 1, second);
    write_abort(second.tag);
    wait_cycles(100);
    free_packet_register(filled);
    reg_expect(ADDR_STATUS, 32'h2, 32'h00ff_ffff, "abort naming the second job, packet register free");
    release_link();
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    wait_job(first);
    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(second);

    // an abort waiting for the packet register while its head starts
    fill_result_link(quick, 4);
    filled = expected[$];
    queue_job(quick, 0, first);
    queue_job(nr, 1, second);
    write_abort(first.tag);
    wait_cycles(100);
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0001_0112, 32'h00ff_ffff, "head started while its abort waited");
    free_packet_register(filled);
    reg_expect(ADDR_STATUS, 32'h0001_0112, 32'h00ff_ffff, "started head, packet register free");
    release_link();
    wait_job(first);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "next head after an abort that met a started job");
    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(second);
  endtask

  // a bank-1 job waiting behind a bank-0 job while beats stream into bank 1
  task automatic test_start_on_beat();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    bench_case nr = find_case(1, 1, 0, 0);
    job_entry running;
    job_entry waiting;
    longint completion;
    int last_seq;
    int on_capture = 0;
    bit at_capture;

    write_slot_cfg(6, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
    for (int offset = 0; offset < 4; offset++) begin
      queue_job(quick, 0, running);
      queue_job(nr, 5, waiting);
      running.exact = 1'b1;
      waiting.exact = 1'b1;
      send_beats(nr, 5, 0, nr.tx_beats[0]);
      send_beats(quick, 0, 0, quick.tx_beats[0]);

      // a long transmission into slot 6, from about 40 edges before the bank-0 job completes
      completion = end_capture[0] + 4 + quick.unstalled;
      while (cycle < completion - 42 + offset)
        @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < 64; i++)
        last_seq = queue_beat(6, i == 0, 1'b0, random_beat(), 4);
      wait_job(running);
      wait_job(waiting);
      wait_beats_done();

      if (running.start_edge < 0 || waiting.start_edge < 0)
        fail("start edge not known to the bench");
      if (waiting.start_edge > capture_at[last_seq])
        fail($sformatf("job tag %0d started at %0d, after the stream ended at %0d", waiting.tag,
                       waiting.start_edge, capture_at[last_seq]));
      at_capture = beat_kind_at(1, waiting.start_edge) == 1;
      if (at_capture)
        on_capture++;
      $display("start_on_beat: offset %0d, bank-0 job completed at %0d, bank-1 job started at %0d%s, cycles %0d, stolen %0d",
               offset, running.start_edge + running.cycles, waiting.start_edge,
               at_capture ? " on a beat" : "", waiting.cycles, waiting.stolen);
    end
    $display("start_on_beat: %0d of 4 starts at an edge that captured a beat", on_capture);
    if (on_capture == 0)
      fail("no job start fell on an edge that captured a beat into its bank");
  endtask

  // an abort waiting for the packet register that can act on the start edge of its head
  task automatic test_abort_at_start();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    int last = quick.tx_beats[0] - 1;
    job_entry j;
    job_entry filled;
    longint ready_at;
    longint start;
    int free_delay;

    // a decoded job held by the packet register completes at the first edge at which it is free
    fill_result_link(quick, 4);
    filled = expected[$];
    queue_job(quick, 0, j);
    j.exact = 1'b1;
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    wait_cycles(quick.unstalled + 100);
    stall_after_header_tag = filled.tag;
    @(negedge clk);
    ready_at = cycle;
    ready_mode = READY_HIGH;
    while (!stalled_after_header)
      @(posedge clk);
    release_link();
    wait_job(j);
    if (j.start_edge < 0)
      fail("bench: start edge of the held job unknown");
    free_delay = int'(j.start_edge + j.cycles - ready_at);

    // Each trial frees the packet register in the same way with an abort waiting, and the last beat
    // puts the start edge one edge after the free edge, then on it. The abort must win the first and
    // lose the second. In the first the slot's ready edge is the free edge, so the data lock it.
    for (int late = 1; late >= 0; late--) begin
      fill_result_link(quick, 4);
      filled = expected[$];
      queue_job(quick, 0, j);
      j.exact = 1'b1;
      if (late)
        abort_job(j);
      else
        write_abort(j.tag);
      send_beats(quick, 0, 0, last);
      stall_after_header_tag = filled.tag;
      @(negedge clk);
      ready_at = cycle + 20;
      start = ready_at + free_delay + late;
      while (cycle <= ready_at || cycle <= start - 6) begin
        if (cycle == ready_at)
          ready_mode = READY_HIGH;
        if (cycle == start - 6)
          void'(queue_beat(0, quick.beat_start[last], quick.beat_end[last], quick.beat_data[last], 4));
        @(negedge clk);
      end
      while (!stalled_after_header)
        @(posedge clk);
      wait_cycles(20);
      if (late)
        reg_expect(ADDR_STATUS, 32'h0001_0100, 32'h00ff_ffff, "abort on the ready edge of its slot");
      else
        reg_expect(ADDR_STATUS, 32'h0001_0111, 32'h00ff_ffff, "abort on the start edge of its head");
      release_link();
      wait_job(j);
      if (j.ready_edge != start - 1 || (!late && j.start_edge != start))
        fail($sformatf("bench: job tag %0d ready at %0d and started at %0d, planned %0d and %0d",
                       j.tag, j.ready_edge, j.start_edge, start - 1, start));
      if (late)
        unlock_slot(0);
    end
  endtask

  // a job whose table is rewritten while it waits in the queue
  task automatic test_table_rewrite();
    bench_case pdcch = find_case(1, 1, 0, 0);
    bench_case other = other_table(pdcch);
    job_entry j;

    load_table(other, 1);
    j = new_job(pdcch, 1);
    slot_busy[1] = 1'b1;
    write_slot_cfg(1, pdcch.tx_cfg[0]);
    slot_job[1] = j;
    push_job(j, -1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "job queued on another case's table");
    load_table(pdcch, 1);
    send_beats(pdcch, 1, 0, pdcch.tx_beats[0]);
    wait_job(j);
  endtask

  // One job is held by the result link while a stream into its bank freezes it and beats into its
  // locked slot are discarded. The stream is the shortest that saturates stolen and DISCARDS, and
  // cycles saturates long before it ends.
  task automatic test_saturation();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    int stream_beats = 3 * 32768;
    job_entry j;
    longint start;
    int first_seq;
    int last_seq;
    int frozen = 0;

    write_slot_cfg(3, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
    fill_result_link(quick, 4);
    queue_job(quick, 0, j);
    j.saturated = 1'b1;
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    start = j.ready_edge + 1;

    for (int i = 0; i < stream_beats; i++) begin
      last_seq = queue_beat(i % 3 == 0 ? 3 : 0, i == 0, 1'b0, random_beat(), 4);
      if (i == 0)
        first_seq = last_seq;
    end
    wait (beat_done_seq >= last_seq);
    wait_cycles(10);

    // every beat into slot 3 is captured after the start edge and freezes the job twice
    for (int i = 0; i < stream_beats; i += 3)
      if (capture_at[first_seq + i] >= start)
        frozen += 2;
    if (frozen < 65536 || cycle - start < 65536 || discards_expected < 65536)
      fail($sformatf("bench: %0d frozen edges, %0d cycles and %0d discards do not saturate",
                     frozen, cycle - start, discards_expected));
    reg_expect(ADDR_STATUS, 32'h0001_0111, 32'h00ff_ffff, "job held by the result link");
    reg_expect(ADDR_DISCARDS, 32'hffff, '1, "DISCARDS after 65536 discarded beats");
    reg_write(ADDR_DISCARDS, 32'h0);
    discards_expected = 0;
    reg_expect(ADDR_DISCARDS, 32'h0, '1, "DISCARDS cleared after saturation");

    ready_mode = READY_HIGH;
    wait_job(j);
  endtask

  // descriptor checks
  function automatic bench_case descriptor_case(int kind, int k, logic [23:0] syndrome);
    bench_case c = new;
    c.name = $sformatf("type %0d K %0d", kind, k);
    c.kind = kind;
    c.k = k;
    c.syndrome = syndrome;
    return c;
  endfunction

  function automatic bench_case case_with_k(int kind, int k);
    foreach (cases[i])
      if (cases[i].kind == kind && cases[i].k == k && cases[i].tx_cfg.size() == 1)
        return cases[i];
    fail($sformatf("no case of type %0d with K %0d", kind, k));
    return null;
  endfunction

  function automatic bench_case case_with_odd_k(int kind);
    foreach (cases[i])
      if (cases[i].kind == kind && cases[i].k % 2 == 1 && cases[i].tx_cfg.size() == 1)
        return cases[i];
    fail($sformatf("no case of type %0d with an odd K", kind));
    return null;
  endfunction

  // a job table at any bank word, after which the table areas it overlaps hold no known table
  task automatic load_table_at(bench_case c, int bank, int base);
    int area;
    if (base + c.table_words.size() > 512)
      fail($sformatf("bench: table of %s at word %0d runs past the bank", c.name, base));
    foreach (c.table_words[i])
      write_bank_word(bank, base + i, c.table_words[i]);
    for (int s = 4 * bank; s < 4 * bank + 4; s++) begin
      area = 256 + 64 * (s % 4);
      if (base < area + 64 && base + c.table_words.size() > area)
        table_owner[s] = null;
    end
  endtask

  task automatic queue_job_at(bench_case c, int slot, int table_word, output job_entry j);
    j = new_job(c, slot);
    j.table_base = table_word;
    slot_busy[slot] = 1'b1;
    if (c.kind < 2)
      load_table_at(c, slot / 4, table_word);
    write_slot_cfg(slot, c.tx_cfg[0]);
    slot_job[slot] = j;
    push_job(j, -1);
  endtask

  // Each field alone on both sides of its bounds. Descriptors in range wait in the queue, since no
  // data arrive, and are aborted by tag once eight are queued. Rejected ones must leave the queue
  // and the staged DESC_LO alone, update DESC_HI and set STATUS[7].
  task automatic test_descriptors();
    int nr_fields[$][2] = '{'{0, 256}, '{31, 256}, '{32, 256}, '{96, 256}, '{97, 256},
                            '{127, 256}, '{56, 0}, '{56, 255}, '{56, 256}, '{32, 488}, '{32, 489},
                            '{33, 487}, '{33, 488}, '{95, 456}, '{95, 457}, '{96, 456},
                            '{96, 457}, '{64, 511}, '{127, 511}, '{0, 0}};
    int lte_fields[$][2] = '{'{0, 0}, '{23, 511}, '{24, 0}, '{24, 511}, '{64, 0}, '{64, 511},
                             '{65, 256}, '{127, 511}, '{40, 300}};
    int fields[$][3];
    job_entry queued[$];
    job_entry j;
    logic [23:0] syndrome;
    bit rejected;
    int slot = 0;

    // tags 255 and 0 come first
    next_tag = 255;
    foreach (nr_fields[i])
      for (int kind = 0; kind < 2; kind++)
        fields.push_back('{kind, nr_fields[i][0], nr_fields[i][1]});
    foreach (lte_fields[i])
      for (int kind = 2; kind < 4; kind++)
        fields.push_back('{kind, lte_fields[i][0], lte_fields[i][1]});

    foreach (fields[i]) begin
      syndrome = i % 3 == 0 ? 24'hff_ffff : (i % 3 == 1 ? 24'h0 : 24'(random_next()));
      slot = (slot + 3) % 8;
      rejected = out_of_range(fields[i][0], fields[i][1], fields[i][2]);
      if (rejected) begin
        push_rejected(fields[i][0], fields[i][1], fields[i][2], slot, syndrome);
      end else begin
        j = new_job(descriptor_case(fields[i][0], fields[i][1], syndrome), slot);
        j.table_base = fields[i][2];
        push_job(j, -1);
        queued.push_back(j);
      end
      reg_expect(ADDR_STATUS, queue_status(queued.size()), 32'h00ff_ffff,
                 $sformatf("%s type %0d K %0d table %0d", rejected ? "rejected" : "accepted",
                           fields[i][0], fields[i][1], fields[i][2]));
      reg_expect(ADDR_DESC_HI, {8'h00, syndrome}, 32'h00ff_ffff, "DESC_HI after a push");
      if (rejected) begin
        clear_rejected();
        reg_expect(ADDR_DESC_LO, descriptor_low((next_tag - 1) % 256, slot, fields[i][0],
                                                fields[i][1], fields[i][2]),
                   32'h1fff_ffff, "DESC_LO after a rejected push and a clear");
      end
      if (queued.size() == 8 || (i == fields.size() - 1 && queued.size() > 0)) begin
        foreach (queued[q])
          abort_job(queued[q]);
        foreach (queued[q])
          wait_job(queued[q]);
        queued.delete();
        reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "queue drained by aborts");
      end
    end

    // the check uses DESC_LO as staged when DESC_HI is written
    j = new_job(descriptor_case(1, 32, 24'h5a_5a5a), 6);
    j.table_base = 488;
    reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 6, 1, 32, 489));
    push_job(j, -1);
    reg_expect(ADDR_STATUS, queue_status(1), 32'h00ff_ffff, "DESC_LO staged again in range");
    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 6, 3, 64, 0));
    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 6, 3, 65, 0));
    next_tag++;
    reg_write(ADDR_DESC_HI, 32'h00a5_a5a5);
    rejected_sticky = 1'b1;
    reg_expect(ADDR_STATUS, queue_status(1), 32'h00ff_ffff, "DESC_LO staged again out of range");
    clear_rejected();
    abort_job(j);
    wait_job(j);
  endtask

  // tables that end exactly at bank word 511 (even and odd K) or start at 256, and LTE jobs whose
  // table field would be out of range for NR, queued in two groups before their data
  task automatic test_boundary_jobs();
    bench_case odd = case_with_odd_k(1);
    bench_case picks[$] = '{case_with_k(1, 96), case_with_k(0, 96), largest_case(1'b1),
                            find_case(0, 1, 0, 0), case_with_k(1, 32), odd, find_case(2, 1, 0, 0)};
    int slots[$] = '{0, 4, 2, 6, 1, 5, 7};
    int tables[$] = '{456, 456, 511, 256, 488, 511 - 7 - (odd.k + 1) / 2, 0};
    int group_first[$] = '{0, 4, 7};
    job_entry jobs[$];
    job_entry j;

    for (int group = 0; group < 2; group++) begin
      jobs.delete();
      for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
        queue_job_at(picks[i], slots[i], tables[i], j);
        jobs.push_back(j);
      end
      reg_expect(ADDR_STATUS, 32'(jobs.size()), 32'h00ff_ffff, "boundary jobs queued");
      foreach (jobs[i]) begin
        send_beats(jobs[i].c, jobs[i].slot, 0, jobs[i].c.tx_beats[0]);
        wait_job(jobs[i]);
      end
    end
  endtask

  // Two jobs in bank 0, the second waiting while the first runs, with beats into their bank that
  // freeze both. The same beat sequence is sent once without and once with rejected pushes, and
  // both jobs must show the same cycles and stolen each time.
  task automatic test_rejected_between();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    job_entry first;
    job_entry second;
    logic [47:0] stream;
    int counts[2][4];
    int kinds[3] = '{1, 0, 2};
    int sizes[3] = '{97, 56, 23};
    int tables[3] = '{256, 255, 0};
    bit reject;

    for (int pass = 0; pass < 2; pass++) begin
      reject = pass == 1;
      queue_job(nr, 0, first);
      if (reject)
        push_rejected(3, 65, 0, 1, lte.syndrome);
      queue_job(lte, 1, second);
      first.exact = 1'b1;
      second.exact = 1'b1;
      reg_expect(ADDR_STATUS, queue_status(2), 32'h00ff_ffff, "two jobs queued before their data");
      write_slot_cfg(2, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
      for (int i = 0; i < nr.tx_beats[0]; i++)
        void'(queue_beat(0, nr.beat_start[i], nr.beat_end[i], nr.beat_data[i], 4));
      for (int i = 0; i < lte.tx_beats[0]; i++)
        void'(queue_beat(1, lte.beat_start[i], lte.beat_end[i], lte.beat_data[i], 4));
      for (int i = 0; i < 1000; i++) begin
        stream = {16'(i), 32'(i * 32'h9e37_79b9)};
        void'(queue_beat(2, i == 0, 1'b0, stream, i % 3 == 0 ? 7 : 6));
      end

      // rejected pushes while the first job waits and runs, and while the second waits and runs
      for (int i = 0; reject && !second.finished; i++) begin
        push_rejected(kinds[i % 3], sizes[i % 3], tables[i % 3], random_range(0, 7),
                      24'(random_next()));
        reg_expect(ADDR_STATUS, 32'h80, 32'h0000_0080, "rejected pushes beside running jobs");
        wait_cycles(random_range(20, 200));
      end
      wait_job(first);
      wait_job(second);
      beat_queue.delete();
      wait_beats_done();
      counts[pass] = '{first.cycles, first.stolen, second.cycles, second.stolen};
      if (first.stolen == 0 || second.stolen == 0)
        fail("bench: the beat stream froze neither job");
    end
    clear_rejected();
    if (counts[0] != counts[1])
      fail($sformatf("cycles and stolen %0d %0d, %0d %0d with rejected pushes, %0d %0d, %0d %0d without",
                     counts[1][0], counts[1][1], counts[1][2], counts[1][3], counts[0][0],
                     counts[0][1], counts[0][2], counts[0][3]));
    $display("rejected_between: cycles and stolen %0d %0d, %0d %0d in both passes", counts[0][0],
             counts[0][1], counts[0][2], counts[0][3]);
  endtask

  // a register write followed by a STATUS read
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    string what;
  } status_step_t;

  function automatic status_step_t step(logic [11:0] address, logic [31:0] data,
                                        logic [31:0] status, string what);
    status_step_t result;
    result.address = address;
    result.data = data;
    result.status = status;
    result.what = what;
    return result;
  endfunction

  task automatic status_steps(status_step_t steps[$], logic [31:0] mask = 32'h00ff_ffff);
    foreach (steps[i]) begin
      reg_write(steps[i].address, steps[i].data);
      reg_expect(ADDR_STATUS, steps[i].status, mask, steps[i].what);
    end
  endtask

  // STATUS[7] through other pushes and CONTROL writes, and beside STATUS[6] with a full queue.
  // Every DESC_LO write is followed by a STATUS read too, since only the DESC_HI write may set it.
  task automatic test_rejected_sticky();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    bench_case nr = find_case(1, 1, 0, 0);
    job_entry jobs[$];
    job_entry j;
    status_step_t steps[$];
    int tag;

    for (int pass = 0; pass < 3; pass++) begin
      steps.delete();
      tag = next_tag % 256;
      next_tag++;
      if (pass == 0) begin
        steps = '{step(ADDR_DESC_LO, descriptor_low(tag, 0, 1, 31, 256), 32'h0, "DESC_LO out of range"),
                  step(ADDR_DESC_HI, 32'h1, 32'h80, "rejected push")};
      end else if (pass == 1) begin
        steps = '{step(ADDR_DESC_LO, descriptor_low(tag, 0, 3, 65, 0), 32'h81, "DESC_LO out of range"),
                  step(ADDR_DESC_HI, 32'h80_0000, 32'h81, "second rejected push"),
                  step(ADDR_CONTROL, 32'h1 | (32'(j.tag ^ 8'h55) << 16), 32'h81,
                       "CONTROL.abort of no queued job"),
                  step(ADDR_CONTROL, 32'h2, 32'h81, "CONTROL.clear_overflow"),
                  step(ADDR_CONTROL, 32'h3 | (32'(j.tag ^ 8'haa) << 16), 32'h81, "CONTROL bits 0 and 1"),
                  step(ADDR_CONTROL, 32'h0000_8000, 32'h81, "CONTROL.unlock")};
      end else begin
        steps = '{step(ADDR_CONTROL, 32'h00ff_ff03, 32'h80, "every CONTROL field but clear_rejected"),
                  step(ADDR_CONTROL, 32'h4, 32'h0, "CONTROL.clear_rejected"),
                  step(ADDR_CONTROL, 32'h4, 32'h0, "CONTROL.clear_rejected with the bit clear"),
                  step(ADDR_DESC_LO, descriptor_low(tag, 7, 0, 97, 256), 32'h0, "DESC_LO out of range"),
                  step(ADDR_DESC_HI, 32'h12_3456, 32'h80, "rejected push after a clear"),
                  step(ADDR_CONTROL, 32'h6, 32'h0, "CONTROL bits 1 and 2")};
      end
      status_steps(steps);
      if (pass == 0)
        queue_job(quick, 0, j);
      else if (pass == 1) begin
        abort_job(j);
        wait_job(j);
      end
    end

    // a full queue whose head and tail decode afterwards, six jobs between them with no data
    queue_job(nr, 1, j);
    jobs.push_back(j);
    for (int i = 0; i < 6; i++) begin
      j = new_job(i % 2 ? quick : nr, 3);
      push_job(j, -1);
      jobs.push_back(j);
    end
    queue_job(quick, 4, j);
    jobs.push_back(j);
    j = new_job(nr, 3);
    tag = next_tag % 256;
    next_tag += 2;
    steps = '{step(ADDR_DESC_LO, descriptor_low(j.tag, 3, nr.kind, nr.k, j.table_base), 32'h28,
                   "queue full"),
              step(ADDR_DESC_HI, 32'h0, 32'h68, "valid push into a full queue"),
              step(ADDR_CONTROL, 32'h2, 32'h28, "overflow cleared"),
              step(ADDR_DESC_LO, descriptor_low(tag, 1, nr.kind, 97, jobs[0].table_base), 32'h28,
                   "DESC_LO out of range with a full queue"),
              step(ADDR_DESC_HI, {8'h00, nr.syndrome}, 32'he8, "rejected push into a full queue"),
              step(ADDR_CONTROL, 32'h2, 32'ha8, "overflow cleared, rejected bit kept"),
              step(ADDR_CONTROL, 32'h4, 32'h28, "rejected bit cleared"),
              step(ADDR_DESC_LO, descriptor_low(tag + 1, 4, quick.kind, 0, 0), 32'h28,
                   "DESC_LO out of range with a full queue"),
              step(ADDR_DESC_HI, {8'h00, quick.syndrome}, 32'he8, "second rejected push into a full queue"),
              step(ADDR_CONTROL, 32'h4, 32'h68, "rejected bit cleared, overflow kept"),
              step(ADDR_CONTROL, 32'h2, 32'h28, "overflow cleared")};
    status_steps(steps);

    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(jobs[0]);
    for (int i = 1; i < 7; i++)
      abort_job(jobs[i]);
    for (int i = 1; i < 7; i++)
      wait_job(jobs[i]);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "tail of the full queue waiting for data");
    send_beats(quick, 4, 0, quick.tx_beats[0]);
    wait_job(jobs[7]);
  endtask

  // STATUS[7] across both resets, and a rejected push as the first access after each
  task automatic test_rejected_reset();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    job_entry j;
    logic [31:0] unused;

    push_rejected(0, 56, 477, 2, 24'h00_00ff);
    pulse_cfg_reset(4);
    reg_expect(ADDR_STATUS, 32'h80, 32'h00ff_ffff, "rejected bit after a configuration reset");
    pulse_core_reset(12, 1'b0, 0, '0);
    rejected_sticky = 1'b0;
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "rejected bit after a core reset");

    // DESC_LO is cleared by the core reset, so the push is a K = 0 NR descriptor
    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 0, quick.kind, quick.k, 0));
    pulse_core_reset(12, 1'b0, 0, '0);
    reg_write(ADDR_DESC_HI, 32'h00c3_3c5a);
    rejected_sticky = 1'b1;
    reg_expect(ADDR_STATUS, 32'h80, 32'h00ff_ffff, "push as the first access after a core reset");
    reg_expect(ADDR_DESC_LO, 32'h0, 32'h1fff_ffff, "DESC_LO after a core reset");
    reg_expect(ADDR_DESC_HI, 32'h00c3_3c5a, 32'h00ff_ffff, "DESC_HI after a rejected push");
    clear_rejected();

    // DESC_LO is kept by a configuration reset, first out of range and then in range
    for (int valid = 0; valid < 2; valid++) begin
      j = new_job(quick, 0);
      if (valid) begin
        slot_busy[0] = 1'b1;
        write_slot_cfg(0, quick.tx_cfg[0]);
        slot_job[0] = j;
      end
      reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 0, quick.kind, valid ? quick.k : 65, 0));
      pulse_cfg_reset(4);
      if (valid)
        expected.push_back(j);
      reg_access(1'b1, ADDR_DESC_HI, {8'h00, quick.syndrome}, unused, j.push_req, j.push_ack);
      reg_expect(ADDR_STATUS, valid ? 32'h81 : 32'h80, 32'h00ff_ffff,
                 $sformatf("%s push as the first access after a configuration reset",
                           valid ? "valid" : "rejected"));
    end
    clear_rejected();
    send_beats(quick, 0, 0, quick.tx_beats[0]);
    wait_job(j);
  endtask

  // A push carried out at the edge at which the head of a full queue leaves it, by completion or by
  // an abort that waited for the packet register, sees the queue as it stood before the edge. The
  // packet register is held full and then freed at a chosen edge, which sets the edge at which the
  // head leaves. The front end of the register port takes the DESC_HI request at a cfg_clk edge
  // clear of clk edges, so the core carries out the push a fixed number of edges after it. The free
  // edge is swept one edge at a time across the push, so that one trial of each kind puts the push
  // on the leaving edge. At every offset a rejected push must set STATUS[6] exactly when a valid
  // push at the same offset is dropped, and STATUS[7] always. The trials with an abort first set
  // both sticky bits and clear them in the CONTROL write that carries the abort, which must be
  // acknowledged, and the bits clear, while the abort still waits.
  localparam int POP_FIRST_OFFSET = -4;
  localparam int POP_OFFSETS = 10;

  function automatic longint clk_rises_until(longint at_ps);
    return (at_ps + clk_half_ps()) / (2 * clk_half_ps());
  endfunction

  // the job is pushed at once, although the jobs held by the result link still fill the scoreboard
  task automatic push_job_now(job_entry j);
    logic [31:0] unused;
    reg_write(ADDR_DESC_LO, descriptor_low(j.tag, j.slot, j.c.kind, j.c.k, j.table_base));
    expected.push_back(j);
    reg_access(1'b1, ADDR_DESC_HI, {8'h00, j.c.syndrome}, unused, j.push_req, j.push_ack);
  endtask

  // one trial: returns STATUS after the head has left, and the completion edge less the last clk
  // edge before the front end of the register port takes the DESC_HI request (or -1 for the abort)
  task automatic push_meets_pop(bit by_abort, bit rejected, int offset, output logic [31:0] status,
                                output longint distance);
    bench_case quick = named_case("lte_pdcch_k43_e72");
    job_entry filled;
    job_entry head;
    job_entry waiting[$];
    job_entry pushed;
    job_entry j;
    logic [31:0] unused;
    longint now_ps;
    longint request_ps;
    longint planned_request;
    longint request_at;
    longint ack_at;
    longint toggled;
    longint free_at;
    int packets_before;

    fill_result_link(quick, 4);
    filled = expected[$];
    packets_before = packets_done;
    head = new_job(quick, 0);
    head.exact = 1'b1;
    if (!by_abort) begin
      slot_busy[0] = 1'b1;
      write_slot_cfg(0, quick.tx_cfg[0]);
      slot_job[0] = head;
    end
    push_job_now(head);
    for (int i = 0; i < 7; i++) begin
      j = new_job(quick, 1 + i % 3);
      push_job_now(j);
      waiting.push_back(j);
    end
    if (!by_abort) begin
      send_beats(quick, 0, 0, quick.tx_beats[0]);
      wait_cycles(quick.unstalled + 100);
      reg_expect(ADDR_STATUS, 32'h0000_0038, 32'h0000_00ff, "decoded head held by the packet register");
    end else begin
      // both sticky bits set, then cleared by the write that carries the abort
      j = new_job(quick, 3);
      reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 3, quick.kind, quick.k, 0));
      reg_write(ADDR_DESC_HI, {8'h00, quick.syndrome});
      push_rejected(3, 65, 0, 3, quick.syndrome);
      reg_expect(ADDR_STATUS, 32'h0000_00e8, 32'h0000_00ff, "both sticky bits set with a full queue");
      head.aborted = 1'b1;
      head.abort_req = cycle;
      reg_write(ADDR_CONTROL, 32'h7 | (32'(head.tag) << 16));
      head.abort_ack = cycle;
      rejected_sticky = 1'b0;
      if (packets_done != packets_before)
        fail("bench: the result link moved while the abort waited");
      reg_expect(ADDR_STATUS, 32'h0000_0028, 32'h0000_00ff,
                 "abort waiting for the packet register, sticky bits cleared by its write");
    end

    // the DESC_HI request rises at a cfg_clk edge clear of clk edges, at a cycle known beforehand
    if (rejected) begin
      pushed = null;
      reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 2, 3, 65, 0));
      next_tag++;
    end else begin
      pushed = new_job(quick, 2);
      reg_write(ADDR_DESC_LO, descriptor_low(pushed.tag, 2, quick.kind, quick.k, 0));
    end
    do begin
      @(posedge cfg_clk);
      now_ps = clock_ps;
      request_ps = now_ps + 3 * CFG_PERIOD_PS;
    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
    free_at = toggled + offset;
    if (free_at <= cycle + 1)
      fail("bench: free edge planned before the present cycle");
    stall_after_header_tag = filled.tag;
    fork
      begin
        repeat (2)
          @(posedge cfg_clk);
        reg_access(1'b1, ADDR_DESC_HI, rejected ? {8'h00, quick.syndrome} : {8'h00, pushed.c.syndrome},
                   unused, request_at, ack_at);
      end
      begin
        while (cycle < free_at)
          @(posedge clk);
        @(negedge clk);
        ready_mode = READY_HIGH;
      end
    join
    if (request_at != planned_request)
      fail($sformatf("bench: DESC_HI request at cycle %0d, planned at %0d", request_at, planned_request));
    while (!stalled_after_header)
      @(posedge clk);
    release_link();
    wait_job(head);
    if (rejected)
      rejected_sticky = 1'b1;
    reg_read(ADDR_STATUS, status);
    distance = by_abort ? -1 : head.start_edge + head.cycles - toggled;
    if (!rejected && status[5]) begin
      expected.push_back(pushed);
      waiting.push_back(pushed);
    end

    // the queue emptied by aborts
    reg_write(ADDR_CONTROL, 32'h6);
    rejected_sticky = 1'b0;
    foreach (waiting[i])
      abort_job(waiting[i]);
    foreach (waiting[i])
      wait_job(waiting[i]);
    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "queue drained after a push at a leaving edge");
  endtask

  task automatic test_push_meets_pop();
    logic [31:0] status;
    longint distance;
    bit full[2][POP_OFFSETS];
    int switched;
    string line;

    for (int by_abort = 0; by_abort < 2; by_abort++) begin
      for (int i = 0; i < POP_OFFSETS; i++)
        for (int rejected = 0; rejected < 2; rejected++) begin
          push_meets_pop(by_abort, rejected, POP_FIRST_OFFSET + i, status, distance);
          full[rejected][i] = status[6];
          if (status[7] != rejected)
            fail($sformatf("%s push at free offset %0d: STATUS %02h, bit 7 wrong",
                           rejected ? "rejected" : "valid", POP_FIRST_OFFSET + i, status[7:0]));
          if (status[3:0] != (!rejected && !status[6] ? 4'd8 : 4'd7) || status[5] != (status[3:0] == 8))
            fail($sformatf("%s push at free offset %0d: STATUS %02h, queue wrong",
                           rejected ? "rejected" : "valid", POP_FIRST_OFFSET + i, status[7:0]));
          $display("push_meets_pop: %s, %s push, free offset %0d, completion %0d edges after the request was taken, STATUS %02h",
                   by_abort ? "abort" : "completion", rejected ? "rejected" : "valid",
                   POP_FIRST_OFFSET + i, distance, status[7:0]);
        end
      // dropped into the full queue up to some offset, then queued
      switched = 0;
      for (int i = 0; i < POP_OFFSETS; i++) begin
        if (full[0][i] != full[1][i])
          fail($sformatf("%s at free offset %0d: valid push %s, rejected push %s STATUS[6]",
                         by_abort ? "abort" : "completion", POP_FIRST_OFFSET + i,
                         full[0][i] ? "dropped" : "queued", full[1][i] ? "set" : "left"));
        if (i > 0 && full[0][i] != full[0][i - 1])
          switched++;
      end
      if (switched != 1 || full[0][0])
        fail($sformatf("%s: the sweep does not pass from queued to dropped once",
                       by_abort ? "abort" : "completion"));
    end
  endtask

  // A request sampled from the first or the second edge of cfg_clk after the configuration reset pin
  // rises up to the second, and dropped before the third, falls while the domain is still in reset and
  // must never be taken. Inputs change at falling edges, so a request for the first edge is driven at
  // the falling edge that releases the reset.
  task automatic early_request(input logic [11:0] address, input logic [31:0] data, input int first_edge);
    while (port_busy)
      @(posedge cfg_clk);
    port_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3)
      @(negedge cfg_clk);
    @(posedge cfg_clk);
    if (first_edge == 1)
      cfg_drive = '{1'b1, 1'b1, address, data};
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    access_is_write = 1'b1;
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge cfg_clk);
      if (at_cfg_clk.cfg_req !== (edge_index >= first_edge && edge_index <= 2))
        fail($sformatf("bench: cfg_req %b at edge %0d after the configuration reset", at_cfg_clk.cfg_req,
                       edge_index));
      if (edge_index == 1 && first_edge == 2)
        cfg_drive = '{1'b1, 1'b1, address, data};
      if (edge_index == 2)
        cfg_drive.cfg_req = 1'b0;
    end
    for (int i = 0; i < 40; i++) begin
      @(posedge cfg_clk);
      if (at_cfg_clk.cfg_ack === 1'b1)
        fail($sformatf("cfg_ack for a request sampled from edge %0d to edge 2 after a configuration reset",
                       first_edge));
    end
    port_busy = 1'b0;
  endtask

  task automatic test_cfg_reset_second_edge();
    logic [31:0] known = 32'h5a00_0c05;
    logic [31:0] value;
    logic [31:0] data;
    longint req_at;
    longint ack_at;

    write_slot_cfg(5, known);
    start_background(7);
    for (int trial = 0; trial < 4; trial++) begin
      value = 32'h6e00_0a00 | 32'(trial);
      early_request(ADDR_SLOT_CFG + 12'd5, value, 2 - trial % 2);
      reg_expect(ADDR_SLOT_CFG + 12'd5, known, '1,
                 $sformatf("request sampled from edge %0d to edge 2 after a configuration reset",
                           2 - trial % 2));
    end

    // a request held from the first edge is taken once the domain leaves the reset
    for (int trial = 0; trial < 2; trial++) begin
      value = 32'h6e00_0b00 | 32'(trial);
      reg_access(1'b1, ADDR_SLOT_CFG + 12'd5, value, data, req_at, ack_at, 3 + trial);
      slot_cfg_value[5] = value;
      reg_expect(ADDR_SLOT_CFG + 12'd5, value, '1, "request held from the first edge after a configuration reset");
    end
  endtask

  // laps that run past position 511, whose slot contents come from the reference model
  class lap_case;
    string name;
    int slot = -1;
    logic [63:0] words[$];
    logic [31:0] tx_cfg[$];
    int tx_beats[$];
    bit beat_start[$];
    bit beat_end[$];
    logic [47:0] beat_data[$];
    bit beat_overrun[$];
    logic [63:0] expected[$];
  endclass

  lap_case laps[$];

  task automatic load_laps();
    string path = {case_dir, "/lap_overrun.laps"};
    string line;
    string word;
    lap_case c = null;
    int fd;
    int count;
    int state = 0;
    int left = 0;
    int beats = 0;
    int a;
    int b;
    int o;
    logic [63:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (left > 0) begin
        if (state == 2) begin
          count = $sscanf(line, "%d %d %h %d", a, b, value, o);
          if (count != 4)
            fail({"bad beat line in ", path});
          c.beat_start.push_back(a[0]);
          c.beat_end.push_back(b[0]);
          c.beat_data.push_back(value[47:0]);
          c.beat_overrun.push_back(o[0]);
        end else begin
          count = $sscanf(line, "%h", value);
          if (count != 1)
            fail({"bad word line in ", path});
          if (state == 1)
            c.words.push_back(value);
          else
            c.expected.push_back(value);
        end
        left--;
        continue;
      end
      word = "";
      count = $sscanf(line, "%s", word);
      if (word == "lap") begin
        c = new;
        count = $sscanf(line, "%s %s", word, c.name);
        beats = 0;
      end else if (c == null) begin
        fail({"line outside a lap in ", path});
      end else if (word == "slot") begin
        count = $sscanf(line, "%s %d", word, c.slot);
      end else if (word == "words") begin
        count = $sscanf(line, "%s %d", word, left);
        state = 1;
      end else if (word == "tx") begin
        count = $sscanf(line, "%s %h %d", word, value, left);
        c.tx_cfg.push_back(value[31:0]);
        c.tx_beats.push_back(left);
        beats += left;
        state = 2;
      end else if (word == "expect") begin
        count = $sscanf(line, "%s %d", word, left);
        state = 3;
      end else if (word == "end") begin
        if (c.slot < 0 || c.slot > 7 || c.words.size() != 64 || c.expected.size() != 64
            || c.tx_cfg.size() == 0 || c.beat_data.size() != beats)
          fail({"incomplete lap ", c.name, " in ", path});
        laps.push_back(c);
        c = null;
      end
    end
    $fclose(fd);
    if (c != null || laps.size() == 0)
      fail({"no whole lap in ", path});
  endtask

  task automatic send_beat(int slot, bit start, bit last, logic [47:0] data);
    int seq = queue_beat(slot, start, last, data, 4);
    while (beat_done_seq < seq)
      @(posedge clk);
  endtask

  task automatic expect_lap_overrun(bit value, string what);
    reg_expect(ADDR_STATUS, value ? LAP_OVERRUN : 32'h0, LAP_OVERRUN, what);
  endtask

  task automatic clear_lap_overrun();
    reg_write(ADDR_CONTROL, CLEAR_LAP_OVERRUN);
  endtask

  // words of a slot's bank that its beats must leave alone, sampled in the other slots and the table areas
  typedef int index_list_t[$];
  localparam int FENCED_WORDS[6] = '{0, 1, 31, 32, 62, 63};

  function automatic index_list_t fenced_words(int slot);
    index_list_t words;
    for (int s = 0; s < 4; s++)
      if (s != slot % 4)
        foreach (FENCED_WORDS[k])
          words.push_back(64 * s + FENCED_WORDS[k]);
    for (int area = 256; area < 512; area += 64) begin
      words.push_back(area);
      words.push_back(area + 63);
    end
    return words;
  endfunction

  // STATUS[24] kept through writes to every other register field, then cleared and kept clear
  task automatic lap_overrun_sticky(int slot);
    status_step_t steps[$];
    int tag = next_tag % 256;

    next_tag++;
    steps = '{step(ADDR_CONTROL, 32'h00ff_ff07, LAP_OVERRUN, "every CONTROL field but clear_lap_overrun"),
              step(ADDR_DISCARDS, 32'h0, LAP_OVERRUN, "DISCARDS write"),
              step(ADDR_DESC_LO, descriptor_low(tag, slot, 3, 40, 0), LAP_OVERRUN, "DESC_LO write"),
              step(ADDR_SLOT_CFG + 12'((slot + 1) % 8), 32'h0, LAP_OVERRUN, "SLOT_CFG write of another slot"),
              step(ADDR_ID, 32'hffff_ffff, LAP_OVERRUN, "ID write"),
              step(ADDR_STATUS, 32'h0, LAP_OVERRUN, "STATUS write"),
              step(ADDR_CONTROL, CLEAR_LAP_OVERRUN, 32'h0, "CONTROL.clear_lap_overrun"),
              step(ADDR_CONTROL, CLEAR_LAP_OVERRUN, 32'h0, "CONTROL.clear_lap_overrun with the bit clear"),
              step(ADDR_CONTROL, 32'h00ff_ff07, 32'h0, "every CONTROL field but clear_lap_overrun, bit clear")};
    status_steps(steps, 32'h01ff_ffff);
    for (int s = 0; s < 8; s++)
      slot_locked[s] = 1'b0;
    discards_expected = 0;
    slot_cfg_value[(slot + 1) % 8] = 0;
  endtask

  // beats at position 504 that are discarded, before and after the slot unlocks
  task automatic lap_overrun_discards();
    int bank = 1;
    int word = 64 * 3 + 63;
    logic [47:0] kept = 48'h9c3_a51_7e0_2b6;
    logic [47:0] taken = 48'h1f4_c82_6a9_d35;

    write_slot_cfg(7, {1'b0, 1'b1, 10'd512, 10'd8, 10'd504});
    clear_lap_overrun();
    send_beat(7, 1'b1, 1'b1, kept);
    wait_cycles(4);
    reg_expect(ADDR_STATUS, 32'h0080_8000, 32'h01ff_ffff, "slot 7 locked by a lap that ends at 512");

    write_slot_cfg(7, {1'b0, 1'b1, 10'd512, 10'd512, 10'd504});
    send_beat(7, 1'b1, 1'b0, random_beat());
    send_beat(7, 1'b0, 1'b0, random_beat());
    reg_expect(ADDR_STATUS, 32'h0080_8000, 32'h01ff_ffff, "beats at position 504 of a locked slot");
    unlock_slot(7);
    send_beat(7, 1'b0, 1'b0, random_beat());
    expect_lap_overrun(1'b0, "beat at position 504 after the slot unlocked, with no llr_start");
    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, "discarded beats at position 504");
    if (discards_expected != 3)
      fail("bench: beats at position 504 not modelled as discarded");
    expect_bank_word(bank, word, sign_extend_beat(kept), "slot 7 word 63 after discarded beats");

    // the same position accepted sets the bit
    send_beat(7, 1'b1, 1'b0, taken);
    expect_lap_overrun(1'b1, "accepted beat at position 504 of a lap that does not end there");
    expect_bank_word(bank, word, sign_extend_beat(taken), "slot 7 word 63 after an accepted beat");
    clear_lap_overrun();
    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
  endtask

  task automatic test_lap_overrun();
    lap_case c;
    index_list_t fences;
    int bank;
    int base;
    int first;
    int last;
    logic [63:0] word;
    logic [31:0] data;

    load_laps();
    foreach (laps[i]) begin
      c = laps[i];
      bank = c.slot / 4;
      base = 64 * (c.slot % 4);
      fences = fenced_words(c.slot);
      foreach (fences[k])
        write_bank_word(bank, fences[k], fence_value(bank, fences[k]));
      for (int w = 0; w < 64; w++)
        write_bank_word(bank, base + w, c.words[w]);

      // each transmission starts with the bit clear, which is read after every beat
      first = 0;
      foreach (c.tx_cfg[t]) begin
        write_slot_cfg(c.slot, c.tx_cfg[t]);
        clear_lap_overrun();
        expect_lap_overrun(1'b0, $sformatf("%s: before transmission %0d", c.name, t));
        for (int b = first; b < first + c.tx_beats[t]; b++) begin
          send_beat(c.slot, c.beat_start[b], c.beat_end[b], c.beat_data[b]);
          expect_lap_overrun(c.beat_overrun[b], $sformatf("%s: after beat %0d of transmission %0d",
                                                          c.name, b - first, t));
        end
        last = first + c.tx_beats[t] - 1;
        first += c.tx_beats[t];
        if (c.beat_end[last]) begin
          wait_cycles(4);
          reg_expect(ADDR_STATUS, (32'h0001_0100 << c.slot) | (c.beat_overrun[last] ? LAP_OVERRUN : 32'h0),
                     32'h01ff_ffff, $sformatf("%s: slot ready after transmission %0d", c.name, t));
          unlock_slot(c.slot);
        end
        if (t == 0 && c.beat_overrun[last])
          lap_overrun_sticky(c.slot);
      end

      for (int w = 0; w < 64; w++) begin
        reg_read(bank_address(bank, base + w, 0), data);
        word[31:0] = data;
        reg_read(bank_address(bank, base + w, 1), data);
        word[63:32] = data;
        if (word !== c.expected[w])
          fail($sformatf("%s on slot %0d: slot word %0d is %016h, expected %016h", c.name, c.slot, w,
                         word, c.expected[w]));
      end
      foreach (fences[k])
        expect_bank_word(bank, fences[k], fence_value(bank, fences[k]),
                         $sformatf("%s: bank %0d word %0d outside slot %0d", c.name, bank, fences[k],
                                   c.slot));
      clear_lap_overrun();
      $display("lap_overrun: %s on slot %0d, %0d transmissions, slot words and fences as expected",
               c.name, c.slot, c.tx_cfg.size());
    end
    lap_overrun_discards();
  endtask

  // decodes beside streams into slots 3 and 7 whose laps run from 256 past 511
  localparam logic [31:0] OVERRUN_STREAM = {1'b1, 1'b0, 10'd512, 10'd512, 10'd256};

  task automatic wait_lap_overrun(string what);
    logic [31:0] data;
    int tries = 0;
    do begin
      wait_cycles(50);
      reg_read(ADDR_STATUS, data);
      tries++;
      if (tries > 100)
        fail({what, ": STATUS[24] not set by the stream"});
    end while (data[24] !== 1'b1);
  endtask

  task automatic test_lap_overrun_traffic();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    bench_case lte_short = find_case(3, 1, 0, 0);
    bench_case pdcch = find_case(1, 1, 0, 0);
    bench_case list[$];
    int slots[$] = '{0, 4, 1, 5, 2, 6};
    int done_before = packets_done;

    list = '{nr, lte, lte_short, pdcch, lte, nr};
    foreach (list[i])
      load_table(list[i], slots[i]);
    start_background(3, OVERRUN_STREAM);
    start_background(7, OVERRUN_STREAM);
    foreach (list[i])
      launch_job(list[i], slots[i], 1'b1);
    while (packets_done < done_before + 1)
      @(posedge clk);
    expect_lap_overrun(1'b1, "streams past 511 beside decoding jobs");
    wait_idle(60000);
    if (!chain_valid)
      fail("lap_overrun_traffic lost the start edge");
    stop_background();
    expect_lap_overrun(1'b1, "after the streams");
    clear_lap_overrun();
    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
  endtask

  // each reset alone with the bit set, a job decoding and the first access right after it
  task automatic test_lap_overrun_reset();
    bench_case nr = largest_case(1'b0);
    bench_case lte = largest_case(1'b1);
    job_entry j;

    start_background(3, OVERRUN_STREAM);
    run_job(nr, 0, -1, j);
    wait_lap_overrun("before a configuration reset");
    while (cycle < j.ready_edge + 300)
      @(posedge clk);
    pulse_cfg_reset(4);
    @(posedge cfg_clk);
    reg_expect(ADDR_STATUS, LAP_OVERRUN | 32'h0001_0111, 32'h01ff_ff3f,
               "first access after a configuration reset");
    wait_job(j);
    expect_lap_overrun(1'b1, "after a job decoded across a configuration reset");

    run_job(lte, 4, -1, j);
    while (cycle < j.ready_edge + 100)
      @(posedge clk);
    fork
      pulse_core_reset(12, 1'b0, 0, '0);
      begin
        @(posedge rst_n);
        reg_expect(ADDR_STATUS, 32'h0, 32'h01ff_ffff, "access raised as a core reset ends");
      end
    join
    if (!j.dropped)
      fail("bench: job survived the core reset in the scoreboard");
    wait_cycles(200);
    expect_lap_overrun(1'b0, "stream cut by a core reset");
    stop_background();

    // the bit works again after the reset
    start_background(3, OVERRUN_STREAM);
    wait_lap_overrun("after a core reset");
    stop_background();
    clear_lap_overrun();
    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
  endtask

  // A CONTROL write that clears STATUS[24] and unlocks slot 5 is swept against a beat into slot 2 at
  // position 504 of a lap that runs past it, followed four edges later by a start beat into slot 5,
  // locked before each trial. The write's request rises at a cfg_clk edge clear of clk edges, so the
  // core carries it out a fixed number of edges after that edge, as in push_meets_pop. The beat into
  // slot 5 is accepted only when captured after the write's edge, which names that edge from the
  // ports. The first trial that keeps the bit set must then be the one whose read edge (the capture
  // plus one) falls on the write's edge, two trials after the first that takes the slot 5 beat.
  localparam int MEET_FIRST_OFFSET = -3;
  localparam int MEET_OFFSETS = 12;

  task automatic lap_meets_clear(int offset, output bit kept, output bit probe_taken);
    logic [31:0] unused;
    logic [31:0] data;
    logic [31:0] discards_before;
    longint now_ps;
    longint request_ps;
    longint planned_request;
    longint request_at;
    longint ack_at;
    longint toggled;
    longint capture;
    int overrun_seq;
    int probe_seq;

    send_beat(5, 1'b1, 1'b1, random_beat());
    wait_cycles(4);
    clear_lap_overrun();
    reg_expect(ADDR_STATUS, 32'h0020_2000, 32'h01ff_ffff, "slot 5 locked and STATUS[24] clear");
    reg_read(ADDR_DISCARDS, discards_before);

    do begin
      @(posedge cfg_clk);
      now_ps = clock_ps;
      request_ps = now_ps + 3 * CFG_PERIOD_PS;
    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
    capture = toggled + offset;
    if (capture - 4 <= cycle)
      fail("bench: beat planned before the present cycle");
    fork
      begin
        repeat (2)
          @(posedge cfg_clk);
        reg_access(1'b1, ADDR_CONTROL, CLEAR_LAP_OVERRUN | 32'h0000_2000, unused, request_at, ack_at);
      end
      begin
        while (cycle < capture - 2)
          @(negedge clk);
        overrun_seq = queue_beat(2, 1'b1, 1'b0, random_beat(), 4);
        probe_seq = queue_beat(5, 1'b1, 1'b0, random_beat(), 4);
        while (beat_done_seq < probe_seq)
          @(posedge clk);
      end
    join
    if (request_at != planned_request)
      fail($sformatf("bench: CONTROL request at cycle %0d, planned at %0d", request_at, planned_request));
    if (capture_at[overrun_seq] != capture || capture_at[probe_seq] != capture + 4)
      fail($sformatf("bench: beats captured at %0d and %0d, planned at %0d and %0d",
                     capture_at[overrun_seq], capture_at[probe_seq], capture, capture + 4));

    // the scoreboard took the slot 5 beat as discarded, since the unlock had not been acknowledged
    reg_read(ADDR_DISCARDS, data);
    if (data != discards_before && data != discards_before + 1)
      fail($sformatf("DISCARDS went from %0d to %0d with one beat that may be discarded",
                     discards_before, data));
    probe_taken = data == discards_before;
    slot_locked[5] = 1'b0;
    slot_accepting[5] = probe_taken;
    if (probe_taken)
      discards_expected--;
    reg_read(ADDR_STATUS, data);
    if ((data & 32'hfeff_ffff) != 0)
      fail($sformatf("STATUS %08h after the CONTROL write, expected only bit 24 or none", data));
    kept = data[24];
  endtask

  // a STATUS read swept in the same way against the beat, with no probe
  task automatic lap_meets_read(int offset, output bit seen);
    logic [31:0] data;
    longint now_ps;
    longint request_ps;
    longint planned_request;
    longint request_at;
    longint ack_at;
    longint toggled;
    longint capture;
    int overrun_seq;

    clear_lap_overrun();
    expect_lap_overrun(1'b0, "before a STATUS read against a beat at position 504");
    do begin
      @(posedge cfg_clk);
      now_ps = clock_ps;
      request_ps = now_ps + 3 * CFG_PERIOD_PS;
    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
    capture = toggled + offset;
    if (capture - 4 <= cycle)
      fail("bench: beat planned before the present cycle");
    fork
      begin
        repeat (2)
          @(posedge cfg_clk);
        reg_access(1'b0, ADDR_STATUS, 32'h0, data, request_at, ack_at);
      end
      begin
        while (cycle < capture - 2)
          @(negedge clk);
        overrun_seq = queue_beat(2, 1'b1, 1'b0, random_beat(), 4);
        while (beat_done_seq < overrun_seq)
          @(posedge clk);
      end
    join
    if (request_at != planned_request || capture_at[overrun_seq] != capture)
      fail($sformatf("bench: STATUS request at %0d and beat at %0d, planned at %0d and %0d", request_at,
                     capture_at[overrun_seq], planned_request, capture));
    if ((data & 32'hfeff_ffff) != 0)
      fail($sformatf("STATUS %08h read against a beat at position 504, expected only bit 24 or none", data));
    seen = data[24];
    expect_lap_overrun(1'b1, "after a STATUS read against a beat at position 504");
  endtask

  task automatic test_lap_overrun_meets_clear();
    bit kept[MEET_OFFSETS];
    bit taken[MEET_OFFSETS];
    int first_kept = -1;
    int first_taken = -1;
    int meeting;
    bit seen;

    write_slot_cfg(2, {1'b1, 1'b1, 10'd512, 10'd512, 10'd504});
    write_slot_cfg(5, {1'b1, 1'b1, 10'd512, 10'd8, 10'd0});
    for (int i = 0; i < MEET_OFFSETS; i++) begin
      lap_meets_clear(MEET_FIRST_OFFSET + i, kept[i], taken[i]);
      $display("lap_overrun_meets_clear: beat captured %0d edges after the take edge, slot 5 beat %s, STATUS[24] %0d",
               MEET_FIRST_OFFSET + i, taken[i] ? "taken" : "discarded", kept[i]);
      if (kept[i] && first_kept < 0)
        first_kept = i;
      if (taken[i] && first_taken < 0)
        first_taken = i;
      if (i > 0 && ((kept[i - 1] && !kept[i]) || (taken[i - 1] && !taken[i])))
        fail($sformatf("offset %0d: the sweep goes back", MEET_FIRST_OFFSET + i));
    end
    if (first_taken <= 0 || first_kept <= 0)
      fail("bench: the sweep does not cross the CONTROL write's edge");
    if (first_kept != first_taken + 2)
      fail($sformatf("CONTROL write carried out %0d edges after the take edge: STATUS[24] kept from the beat at offset %0d on, expected from %0d, whose read edge is the write's edge",
                     MEET_FIRST_OFFSET + first_taken + 3, MEET_FIRST_OFFSET + first_kept,
                     MEET_FIRST_OFFSET + first_taken + 2));
    $display("lap_overrun_meets_clear: CONTROL write carried out %0d edges after the take edge, met by the read edge of the beat at offset %0d",
             MEET_FIRST_OFFSET + first_taken + 3, MEET_FIRST_OFFSET + first_kept);

    // A read takes the same path and edge as a write, so the read carried out at the set edge is the
    // one at the write's meeting offset, and it returns the value from before that edge.
    meeting = MEET_FIRST_OFFSET + first_kept;
    for (int offset = meeting - 2; offset <= meeting + 1; offset++) begin
      lap_meets_read(offset, seen);
      $display("lap_overrun_meets_clear: STATUS read against the beat at offset %0d reads STATUS[24] %0d",
               offset, seen);
      if (seen != (offset < meeting))
        fail($sformatf("STATUS read carried out %0s the edge at which the beat at offset %0d sets STATUS[24] reads %0d",
                       offset < meeting ? "after" : offset == meeting ? "at" : "before", offset, seen));
    end
    clear_lap_overrun();
  endtask

  // sub-block interleaver of NR, N = 512
  localparam int SUB_BLOCK_PATTERN[32] = '{0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                                           12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31};

  function automatic int nr_slot_word(int position);
    return 2 * SUB_BLOCK_PATTERN[position / 16] + (position / 8) % 2;
  endfunction

  // A punctured NR case whose one lap ends at 512 is sent with its lap length raised to 512. Its beat
  // at 504 then runs on to position 0 instead of ending the lap, and further beats up to the lap start
  // fill the punctured words, which the decode reads as 0, so the case's result still holds.
  function automatic bench_case overrun_case(bench_case c);
    bench_case o = new;
    int lap_start = int'(c.tx_cfg[0][9:0]);
    int count = c.tx_beats[0];

    if (c.kind >= 2 || c.tx_cfg.size() != 1 || lap_start == 0
        || lap_start + int'(c.tx_cfg[0][19:10]) != 512 || !c.beat_end[count - 1])
      fail({"bench: ", c.name, " is not one punctured NR lap ending at 512"});
    o.name = {c.name, "_overrun"};
    o.kind = c.kind;
    o.k = c.k;
    o.syndrome = c.syndrome;
    o.table_words = c.table_words;
    o.verdict = c.verdict;
    o.path = c.path;
    o.metric = c.metric;
    o.payload = c.payload;
    o.unstalled = c.unstalled;
    o.tx_cfg.push_back({c.tx_cfg[0][31:20], 10'd512, c.tx_cfg[0][9:0]});
    for (int i = 0; i < count; i++) begin
      o.beat_start.push_back(c.beat_start[i]);
      o.beat_end.push_back(c.beat_end[i] && i < count - 1);
      o.beat_data.push_back(c.beat_data[i]);
    end
    for (int i = 0; i < lap_start / 8; i++) begin
      o.beat_start.push_back(1'b0);
      o.beat_end.push_back(i == lap_start / 8 - 1);
      o.beat_data.push_back(random_beat());
    end
    o.tx_beats.push_back(count + lap_start / 8);
    return o;
  endfunction

  task automatic lap_overrun_decode(bench_case c, int slot);
    bench_case o = overrun_case(c);
    int bank = slot / 4;
    int base = 64 * (slot % 4);
    int count = c.tx_beats[0];
    int wrapped = int'(c.tx_cfg[0][9:0]) / 8;
    index_list_t fences;
    job_entry j;

    // the first 16 words of the other slots in the bank
    for (int s = 0; s < 4; s++)
      if (s != slot % 4)
        for (int w = 0; w < 16; w++)
          fences.push_back(64 * s + w);
    foreach (fences[k])
      write_bank_word(bank, fences[k], fence_value(bank, fences[k]));
    clear_lap_overrun();
    expect_lap_overrun(1'b0, {o.name, ": before the transmission"});

    run_job(o, slot, -1, j, -1, 1'b1);
    expect_lap_overrun(1'b1, {o.name, ": after the last beat"});
    wait_job(j);
    expect_lap_overrun(1'b1, {o.name, ": after the decode"});

    // beats after position 504 land at positions 0 onwards of the slot, overwritten in the first lap
    for (int i = 0; i < wrapped; i++)
      expect_bank_word(bank, base + nr_slot_word(8 * i), sign_extend_beat(o.beat_data[count + i]),
                       $sformatf("%s: slot %0d position %0d after the lap ran past 511", o.name, slot, 8 * i));
    foreach (fences[k])
      expect_bank_word(bank, fences[k], fence_value(bank, fences[k]),
                       $sformatf("%s: bank %0d word %0d outside slot %0d", o.name, bank, fences[k], slot));
    clear_lap_overrun();
    expect_lap_overrun(1'b0, {o.name, ": after CONTROL.clear_lap_overrun"});
    $display("lap_overrun_decode: %s on slot %0d, %0d beats past position 504, decoded bit exact", o.name,
             slot, wrapped);
  endtask

  task automatic test_lap_overrun_decode();
    lap_overrun_decode(named_case("nr_pdcch_k64_al4_e432"), 1);
    lap_overrun_decode(named_case("nr_list_pdcch_k32_al2_e216_path3"), 6);
  endtask

  // CONTROL.clear_lap_overrun in the write that carries an abort waiting for the packet register
  task automatic test_lap_overrun_abort();
    bench_case quick = named_case("lte_pdcch_k43_e72");
    bench_case nr = find_case(1, 1, 0, 0);
    job_entry first;
    job_entry second;
    int packets_before;

    write_slot_cfg(2, {1'b1, 1'b1, 10'd512, 10'd512, 10'd504});
    fill_result_link(quick, 4);
    queue_job(quick, 0, first);
    queue_job(nr, 1, second);
    send_beat(2, 1'b1, 1'b0, random_beat());
    reg_expect(ADDR_STATUS, LAP_OVERRUN | 32'h2, 32'h01ff_ffff, "two jobs queued, STATUS[24] set");

    packets_before = packets_done;
    first.aborted = 1'b1;
    first.abort_req = cycle;
    reg_write(ADDR_CONTROL, 32'h1 | CLEAR_LAP_OVERRUN | (32'(first.tag) << 16));
    first.abort_ack = cycle;
    if (packets_done != packets_before)
      fail("bench: the result link moved while the abort waited");
    reg_expect(ADDR_STATUS, 32'h2, 32'h01ff_ffff,
               "abort waiting for the packet register, STATUS[24] cleared by its write");

    // set again while the abort waits, the bit must outlast the abort
    send_beat(2, 1'b1, 1'b0, random_beat());
    reg_expect(ADDR_STATUS, LAP_OVERRUN | 32'h2, 32'h01ff_ffff, "STATUS[24] set while the abort waits");
    if (packets_done != packets_before)
      fail("bench: the result link moved while the abort waited");
    ready_mode = READY_HIGH;
    wait_job(first);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, LAP_OVERRUN | 32'h1, 32'h01ff_ffff,
               "next head after the abort that waited, STATUS[24] set after the write");
    send_beats(nr, 1, 0, nr.tx_beats[0]);
    wait_job(second);
    expect_lap_overrun(1'b1, "after the job behind the aborted head");
    clear_lap_overrun();
    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
  endtask

  // Beats into slots whose position stands at 504 fall before, during and right after a core reset.
  // The reset clears the bit and every slot's accepting flag and configuration, so no beat around it
  // may set the bit again or write the words it would have written at 504.
  task automatic lap_overrun_across_reset(bit arm_early);
    logic [31:0] overrun_cfg = {1'b0, 1'b1, 10'd512, 10'd512, 10'd504};
    logic [63:0] pattern = 64'h36c9_5aa5_0ff0_c936;
    int dropped_before;
    int seq;

    // slot 5 left at position 504, the bit set by its first beat
    write_slot_cfg(5, overrun_cfg);
    write_slot_cfg(6, overrun_cfg);
    clear_lap_overrun();
    seq = queue_beat(5, 1'b1, 1'b0, random_beat(), 4);
    for (int i = 0; i < 63; i++)
      seq = queue_beat(5, 1'b0, 1'b0, random_beat(), 4);
    while (beat_done_seq < seq)
      @(posedge clk);
    foreach (FENCED_WORDS[k]) begin
      write_bank_word(1, 64 + FENCED_WORDS[k], pattern ^ 64'(k));
      write_bank_word(1, 128 + FENCED_WORDS[k], ~pattern ^ 64'(k));
    end
    reg_expect(ADDR_STATUS, LAP_OVERRUN, 32'h01ff_ffff, "slot 5 at position 504, STATUS[24] set");

    // during the reset a beat that would continue slot 5 at 504 and one that would start slot 6 there,
    // then one continuing slot 5 armed at the first accepting edge or the one before
    dropped_before = dropped_in_reset;
    fork
      pulse_core_reset(30, 1'b1, 5, random_beat(), 1'b0, arm_early, 1'b0);
      begin
        @(negedge rst_n);
        void'(queue_beat(5, 1'b0, 1'b0, random_beat(), 4));
        void'(queue_beat(6, 1'b1, 1'b0, random_beat(), 4));
      end
    join
    wait_cycles(4);
    if (dropped_in_reset != dropped_before + (arm_early ? 3 : 2))
      fail("bench: beats meant for the core reset not taken as dropped in it");
    reg_expect(ADDR_STATUS, 32'h0, 32'h01ff_ffff,
               $sformatf("beats at position 504 across a core reset, armed beat at edge %0d after it",
                         arm_early ? reset_edges - 1 : reset_edges));
    foreach (FENCED_WORDS[k]) begin
      expect_bank_word(1, 64 + FENCED_WORDS[k], pattern ^ 64'(k), $sformatf("slot 5 word %0d after a core reset",
                                                                            FENCED_WORDS[k]));
      expect_bank_word(1, 128 + FENCED_WORDS[k], ~pattern ^ 64'(k), $sformatf("slot 6 word %0d after a core reset",
                                                                              FENCED_WORDS[k]));
    end
    expect_discards("beats at position 504 across a core reset");

    // the bit sets again once the slot is configured anew
    write_slot_cfg(6, overrun_cfg);
    send_beat(6, 1'b1, 1'b0, random_beat());
    expect_lap_overrun(1'b1, "beat at position 504 after a core reset");
    clear_lap_overrun();
    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
  endtask

  task automatic test_lap_overrun_core_reset();
    lap_overrun_across_reset(1'b0);
    lap_overrun_across_reset(1'b1);
  endtask

  // CONTROL.clear_lap_overrun cut by a configuration reset, one clk cycle later at each step. The
  // master then offers a CONTROL write of 0 with cfg_req low, which must not be carried out instead.
  task automatic test_lap_clear_cut();
    string cut_names[4] = '{"before the take edge", "within 1 ns of the take edge",
                            "between the take edge and the acknowledge", "after the acknowledge"};
    int cuts[4] = '{0, 0, 0, 0};
    logic [31:0] data;
    int cut;

    write_slot_cfg(2, {1'b1, 1'b1, 10'd512, 10'd512, 10'd504});
    for (int delay = 0; delay < 48; delay++) begin
      send_beat(2, 1'b1, 1'b0, random_beat());
      expect_lap_overrun(1'b1, $sformatf("before a clear cut %0d cycles in", delay));
      cut_write(ADDR_CONTROL, CLEAR_LAP_OVERRUN, delay, ADDR_CONTROL, 32'h0, cut);
      cuts[cut]++;

      // a clear taken before the reset is carried out, one not yet taken is lost
      reg_read(ADDR_STATUS, data);
      if ((data & 32'hfeff_ffff) != 0)
        fail($sformatf("STATUS %08h after a clear cut %0d cycles in, expected only bit 24 or none", data,
                       delay));
      if (cut != CUT_AT && data[24] !== (cut == CUT_BEFORE))
        fail($sformatf("CONTROL.clear_lap_overrun cut %0d cycles in, reset %s: STATUS[24] reads %0d, expected %0d",
                       delay, cut_names[cut], data[24], cut == CUT_BEFORE));

      // a clear repeated after the reset always clears the bit
      clear_lap_overrun();
      expect_lap_overrun(1'b0, $sformatf("clear repeated after one cut %0d cycles in", delay));
      if (cut == CUT_ACKED)
        break;
    end
    $display("lap_clear_cut: resets %0d before the take edge, %0d within 1 ns of it, %0d between it and the acknowledge, %0d after the acknowledge",
             cuts[CUT_BEFORE], cuts[CUT_AT], cuts[CUT_AFTER], cuts[CUT_ACKED]);
    foreach (cuts[c])
      if (c != CUT_AT && cuts[c] == 0)
        fail({"no configuration reset fell ", cut_names[c]});
  endtask

  // watchdog
  initial begin
    string name;
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload", "cfg_reset": timeout_us = 2000;
      "steal": timeout_us = 1000;
      "descriptors": timeout_us = 6000;
      "alternate", "core_reset", "queue", "lte_memory": timeout_us = 600;
      "backpressure": timeout_us = 4000;
    endcase
    void'($value$plusargs("timeout_us=%d", timeout_us));
    for (int elapsed = 0; clocks_on; elapsed++) begin
      if (elapsed >= timeout_us)
        fail($sformatf("watchdog: %0d us elapsed", timeout_us));
      #1000;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("jobs=%d", workload_jobs));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9e37_79b9 ^ 32'h5bd1_e995;
    if (random_state == 0)
      random_state = 1;
    for (int s = 0; s < 8; s++)
      end_capture[s] = -100;
    load_cases();
    if (test_name == "test_mode") begin
      scan_mode = 1'b1;
      reset_edges = 1;
    end
    bench_init();
    part_name = test_name;
    if (!(test_name inside {"workload", "steal", "alternate", "core_reset", "cfg_reset", "backpressure",
                            "queue", "random", "test_mode", "lte_memory", "descriptors"}))
      fail({"unknown test ", test_name});

    // each part is a statement of its own at the top of this process, because Verilator splits a
    // process into functions only between such statements, and as one case statement the whole
    // process became a single function that took the compiler over 20 minutes
    if (test_name == "workload")
      test_workload();

    if (test_name == "steal")
      test_steal();
    if (test_name == "steal") begin
      next_part("steal_phase");
      test_steal_phase();
    end

    if (test_name == "alternate")
      test_alternate();
    if (test_name == "alternate") begin
      next_part("start_on_beat");
      test_start_on_beat();
    end

    if (test_name == "core_reset")
      test_core_reset();
    if (test_name == "core_reset") begin
      next_part("discard_start");
      test_discard_start();
    end
    if (test_name == "core_reset") begin
      next_part("lap_overrun_core_reset");
      test_lap_overrun_core_reset();
    end

    if (test_name == "cfg_reset")
      test_cfg_reset();
    if (test_name == "cfg_reset") begin
      next_part("cfg_reset_access");
      test_cfg_reset_access();
    end
    if (test_name == "cfg_reset") begin
      next_part("cfg_reset_second_edge");
      test_cfg_reset_second_edge();
    end
    if (test_name == "cfg_reset") begin
      next_part("lap_clear_cut");
      test_lap_clear_cut();
    end

    if (test_name == "backpressure")
      test_backpressure();
    if (test_name == "backpressure") begin
      next_part("saturation");
      test_saturation();
    end

    if (test_name == "queue")
      test_queue();
    if (test_name == "queue") begin
      next_part("late_abort");
      test_late_abort();
    end
    if (test_name == "queue") begin
      next_part("abort_at_start");
      test_abort_at_start();
    end
    if (test_name == "queue") begin
      next_part("table_rewrite");
      test_table_rewrite();
    end

    if (test_name == "random")
      test_random();

    if (test_name == "test_mode")
      test_test_mode();

    if (test_name == "lte_memory")
      test_lte_memory();
    if (test_name == "lte_memory") begin
      next_part("lte_short");
      test_lte_short();
    end

    if (test_name == "descriptors") begin
      part_name = "lap_overrun";
      test_lap_overrun();
    end
    if (test_name == "descriptors") begin
      next_part("lap_overrun_traffic");
      test_lap_overrun_traffic();
    end
    if (test_name == "descriptors") begin
      next_part("lap_overrun_reset");
      test_lap_overrun_reset();
    end
    if (test_name == "descriptors") begin
      next_part("lap_overrun_meets_clear");
      test_lap_overrun_meets_clear();
    end
    if (test_name == "descriptors") begin
      next_part("lap_overrun_decode");
      test_lap_overrun_decode();
    end
    if (test_name == "descriptors") begin
      next_part("lap_overrun_abort");
      test_lap_overrun_abort();
    end
    if (test_name == "descriptors") begin
      next_part("descriptors");
      test_descriptors();
    end
    if (test_name == "descriptors") begin
      next_part("boundary_jobs");
      test_boundary_jobs();
    end
    if (test_name == "descriptors") begin
      next_part("rejected_between");
      test_rejected_between();
    end
    if (test_name == "descriptors") begin
      next_part("rejected_sticky");
      test_rejected_sticky();
    end
    if (test_name == "descriptors") begin
      next_part("rejected_reset");
      test_rejected_reset();
    end
    if (test_name == "descriptors") begin
      next_part("push_meets_pop");
      test_push_meets_pop();
    end


    final_checks();
    if (!failed)
      $display("BENCH PASS");
    clocks_on = 1'b0;
  end

endmodule
