diff -ruN a/tb/lahti_bcd_tb.sv b/tb/lahti_bcd_tb.sv
--- a/tb/lahti_bcd_tb.sv
+++ b/tb/lahti_bcd_tb.sv
@@ -9,7 +9,9 @@
   localparam logic [11:0] ADDR_DESC_LO = 12'h004;
   localparam logic [11:0] ADDR_DESC_HI = 12'h005;
   localparam logic [11:0] ADDR_SLOT_CFG = 12'h008;
-  localparam logic [31:0] ID_VALUE = 32'h42434431;
+  localparam logic [31:0] ID_VALUE = 32'h42434433;
+  localparam logic [31:0] LAP_OVERRUN = 32'h0100_0000;
+  localparam logic [31:0] CLEAR_LAP_OVERRUN = 32'h8;
   localparam real CFG_HALF_NS = 10.0;
   localparam real CFG_PHASE_NS = 3.3;
   localparam longint CFG_PERIOD_PS = 20000;
@@ -1271,8 +1273,8 @@
     end
   endtask
 
-  task automatic start_background(int slot);
-    write_slot_cfg(slot, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
+  task automatic start_background(int slot, logic [31:0] value = {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
+    write_slot_cfg(slot, value);
     if (!background_on[slot]) begin
       background_on[slot] = 1'b1;
       fork
@@ -1395,7 +1397,7 @@
     stop_background();
     wait_idle();
     wait_cycles(40);
-    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, {part_name, ": idle status"});
+    reg_expect(ADDR_STATUS, 32'h0, 32'h01ff_ffff, {part_name, ": idle status"});
     reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, {part_name, ": discard count"});
     reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
     $display("%s: passed at cycle %0d", part_name, cycle);
@@ -3167,10 +3169,10 @@
     return result;
   endfunction
 
-  task automatic status_steps(status_step_t steps[$]);
+  task automatic status_steps(status_step_t steps[$], logic [31:0] mask = 32'h00ff_ffff);
     foreach (steps[i]) begin
       reg_write(steps[i].address, steps[i].data);
-      reg_expect(ADDR_STATUS, steps[i].status, 32'h00ff_ffff, steps[i].what);
+      reg_expect(ADDR_STATUS, steps[i].status, mask, steps[i].what);
     end
   endtask
 
@@ -3481,6 +3483,567 @@
     end
   endtask
 
+  // A request sampled from the first or the second edge of cfg_clk after the configuration reset pin
+  // rises up to the second, and dropped before the third, falls while the domain is still in reset and
+  // must never be taken. Inputs change at falling edges, so a request for the first edge is driven at
+  // the falling edge that releases the reset.
+  task automatic early_request(input logic [11:0] address, input logic [31:0] data, input int first_edge);
+    while (port_busy)
+      @(posedge cfg_clk);
+    port_busy = 1'b1;
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    repeat (3)
+      @(negedge cfg_clk);
+    @(posedge cfg_clk);
+    if (first_edge == 1)
+      cfg_drive = '{1'b1, 1'b1, address, data};
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    access_is_write = 1'b1;
+    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+      @(posedge cfg_clk);
+      if (at_cfg_clk.cfg_req !== (edge_index >= first_edge && edge_index <= 2))
+        fail($sformatf("bench: cfg_req %b at edge %0d after the configuration reset", at_cfg_clk.cfg_req,
+                       edge_index));
+      if (edge_index == 1 && first_edge == 2)
+        cfg_drive = '{1'b1, 1'b1, address, data};
+      if (edge_index == 2)
+        cfg_drive.cfg_req = 1'b0;
+    end
+    for (int i = 0; i < 40; i++) begin
+      @(posedge cfg_clk);
+      if (at_cfg_clk.cfg_ack === 1'b1)
+        fail($sformatf("cfg_ack for a request sampled from edge %0d to edge 2 after a configuration reset",
+                       first_edge));
+    end
+    port_busy = 1'b0;
+  endtask
+
+  task automatic test_cfg_reset_second_edge();
+    logic [31:0] known = 32'h5a00_0c05;
+    logic [31:0] value;
+    logic [31:0] data;
+    longint req_at;
+    longint ack_at;
+
+    write_slot_cfg(5, known);
+    start_background(7);
+    for (int trial = 0; trial < 4; trial++) begin
+      value = 32'h6e00_0a00 | 32'(trial);
+      early_request(ADDR_SLOT_CFG + 12'd5, value, 2 - trial % 2);
+      reg_expect(ADDR_SLOT_CFG + 12'd5, known, '1,
+                 $sformatf("request sampled from edge %0d to edge 2 after a configuration reset",
+                           2 - trial % 2));
+    end
+
+    // a request held from the first edge is taken once the domain leaves the reset
+    for (int trial = 0; trial < 2; trial++) begin
+      value = 32'h6e00_0b00 | 32'(trial);
+      reg_access(1'b1, ADDR_SLOT_CFG + 12'd5, value, data, req_at, ack_at, 3 + trial);
+      slot_cfg_value[5] = value;
+      reg_expect(ADDR_SLOT_CFG + 12'd5, value, '1, "request held from the first edge after a configuration reset");
+    end
+  endtask
+
+  // laps that run past position 511, whose slot contents come from the reference model
+  class lap_case;
+    string name;
+    int slot = -1;
+    logic [63:0] words[$];
+    logic [31:0] tx_cfg[$];
+    int tx_beats[$];
+    bit beat_start[$];
+    bit beat_end[$];
+    logic [47:0] beat_data[$];
+    bit beat_overrun[$];
+    logic [63:0] expected[$];
+  endclass
+
+  lap_case laps[$];
+
+  task automatic load_laps();
+    string path = {case_dir, "/lap_overrun.laps"};
+    string line;
+    string word;
+    lap_case c = null;
+    int fd;
+    int count;
+    int state = 0;
+    int left = 0;
+    int beats = 0;
+    int a;
+    int b;
+    int o;
+    logic [63:0] value;
+
+    fd = $fopen(path, "r");
+    if (fd == 0) begin
+      fail({"cannot open ", path});
+      return;
+    end
+    while ($fgets(line, fd) > 0) begin
+      if (line.len() == 0 || line[0] == "#")
+        continue;
+      if (left > 0) begin
+        if (state == 2) begin
+          count = $sscanf(line, "%d %d %h %d", a, b, value, o);
+          if (count != 4)
+            fail({"bad beat line in ", path});
+          c.beat_start.push_back(a[0]);
+          c.beat_end.push_back(b[0]);
+          c.beat_data.push_back(value[47:0]);
+          c.beat_overrun.push_back(o[0]);
+        end else begin
+          count = $sscanf(line, "%h", value);
+          if (count != 1)
+            fail({"bad word line in ", path});
+          if (state == 1)
+            c.words.push_back(value);
+          else
+            c.expected.push_back(value);
+        end
+        left--;
+        continue;
+      end
+      word = "";
+      count = $sscanf(line, "%s", word);
+      if (word == "lap") begin
+        c = new;
+        count = $sscanf(line, "%s %s", word, c.name);
+        beats = 0;
+      end else if (c == null) begin
+        fail({"line outside a lap in ", path});
+      end else if (word == "slot") begin
+        count = $sscanf(line, "%s %d", word, c.slot);
+      end else if (word == "words") begin
+        count = $sscanf(line, "%s %d", word, left);
+        state = 1;
+      end else if (word == "tx") begin
+        count = $sscanf(line, "%s %h %d", word, value, left);
+        c.tx_cfg.push_back(value[31:0]);
+        c.tx_beats.push_back(left);
+        beats += left;
+        state = 2;
+      end else if (word == "expect") begin
+        count = $sscanf(line, "%s %d", word, left);
+        state = 3;
+      end else if (word == "end") begin
+        if (c.slot < 0 || c.slot > 7 || c.words.size() != 64 || c.expected.size() != 64
+            || c.tx_cfg.size() == 0 || c.beat_data.size() != beats)
+          fail({"incomplete lap ", c.name, " in ", path});
+        laps.push_back(c);
+        c = null;
+      end
+    end
+    $fclose(fd);
+    if (c != null || laps.size() == 0)
+      fail({"no whole lap in ", path});
+  endtask
+
+  task automatic send_beat(int slot, bit start, bit last, logic [47:0] data);
+    int seq = queue_beat(slot, start, last, data, 4);
+    while (beat_done_seq < seq)
+      @(posedge clk);
+  endtask
+
+  task automatic expect_lap_overrun(bit value, string what);
+    reg_expect(ADDR_STATUS, value ? LAP_OVERRUN : 32'h0, LAP_OVERRUN, what);
+  endtask
+
+  task automatic clear_lap_overrun();
+    reg_write(ADDR_CONTROL, CLEAR_LAP_OVERRUN);
+  endtask
+
+  // words of a slot's bank that its beats must leave alone, sampled in the other slots and the table areas
+  typedef int index_list_t[$];
+  localparam int FENCED_WORDS[6] = '{0, 1, 31, 32, 62, 63};
+
+  function automatic index_list_t fenced_words(int slot);
+    index_list_t words;
+    for (int s = 0; s < 4; s++)
+      if (s != slot % 4)
+        foreach (FENCED_WORDS[k])
+          words.push_back(64 * s + FENCED_WORDS[k]);
+    for (int area = 256; area < 512; area += 64) begin
+      words.push_back(area);
+      words.push_back(area + 63);
+    end
+    return words;
+  endfunction
+
+  // STATUS[24] kept through writes to every other register field, then cleared and kept clear
+  task automatic lap_overrun_sticky(int slot);
+    status_step_t steps[$];
+    int tag = next_tag % 256;
+
+    next_tag++;
+    steps = '{step(ADDR_CONTROL, 32'h00ff_ff07, LAP_OVERRUN, "every CONTROL field but clear_lap_overrun"),
+              step(ADDR_DISCARDS, 32'h0, LAP_OVERRUN, "DISCARDS write"),
+              step(ADDR_DESC_LO, descriptor_low(tag, slot, 3, 40, 0), LAP_OVERRUN, "DESC_LO write"),
+              step(ADDR_SLOT_CFG + 12'((slot + 1) % 8), 32'h0, LAP_OVERRUN, "SLOT_CFG write of another slot"),
+              step(ADDR_ID, 32'hffff_ffff, LAP_OVERRUN, "ID write"),
+              step(ADDR_STATUS, 32'h0, LAP_OVERRUN, "STATUS write"),
+              step(ADDR_CONTROL, CLEAR_LAP_OVERRUN, 32'h0, "CONTROL.clear_lap_overrun"),
+              step(ADDR_CONTROL, CLEAR_LAP_OVERRUN, 32'h0, "CONTROL.clear_lap_overrun with the bit clear"),
+              step(ADDR_CONTROL, 32'h00ff_ff07, 32'h0, "every CONTROL field but clear_lap_overrun, bit clear")};
+    status_steps(steps, 32'h01ff_ffff);
+    for (int s = 0; s < 8; s++)
+      slot_locked[s] = 1'b0;
+    discards_expected = 0;
+    slot_cfg_value[(slot + 1) % 8] = 0;
+  endtask
+
+  // beats at position 504 that are discarded, before and after the slot unlocks
+  task automatic lap_overrun_discards();
+    int bank = 1;
+    int word = 64 * 3 + 63;
+    logic [47:0] kept = 48'h9c3_a51_7e0_2b6;
+    logic [47:0] taken = 48'h1f4_c82_6a9_d35;
+
+    write_slot_cfg(7, {1'b0, 1'b1, 10'd512, 10'd8, 10'd504});
+    clear_lap_overrun();
+    send_beat(7, 1'b1, 1'b1, kept);
+    wait_cycles(4);
+    reg_expect(ADDR_STATUS, 32'h0080_8000, 32'h01ff_ffff, "slot 7 locked by a lap that ends at 512");
+
+    write_slot_cfg(7, {1'b0, 1'b1, 10'd512, 10'd512, 10'd504});
+    send_beat(7, 1'b1, 1'b0, random_beat());
+    send_beat(7, 1'b0, 1'b0, random_beat());
+    reg_expect(ADDR_STATUS, 32'h0080_8000, 32'h01ff_ffff, "beats at position 504 of a locked slot");
+    unlock_slot(7);
+    send_beat(7, 1'b0, 1'b0, random_beat());
+    expect_lap_overrun(1'b0, "beat at position 504 after the slot unlocked, with no llr_start");
+    reg_expect(ADDR_DISCARDS, 32'(discards_expected), '1, "discarded beats at position 504");
+    if (discards_expected != 3)
+      fail("bench: beats at position 504 not modelled as discarded");
+    expect_bank_word(bank, word, sign_extend_beat(kept), "slot 7 word 63 after discarded beats");
+
+    // the same position accepted sets the bit
+    send_beat(7, 1'b1, 1'b0, taken);
+    expect_lap_overrun(1'b1, "accepted beat at position 504 of a lap that does not end there");
+    expect_bank_word(bank, word, sign_extend_beat(taken), "slot 7 word 63 after an accepted beat");
+    clear_lap_overrun();
+    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
+  endtask
+
+  task automatic test_lap_overrun();
+    lap_case c;
+    index_list_t fences;
+    int bank;
+    int base;
+    int first;
+    int last;
+    logic [63:0] word;
+    logic [31:0] data;
+
+    load_laps();
+    foreach (laps[i]) begin
+      c = laps[i];
+      bank = c.slot / 4;
+      base = 64 * (c.slot % 4);
+      fences = fenced_words(c.slot);
+      foreach (fences[k])
+        write_bank_word(bank, fences[k], fence_value(bank, fences[k]));
+      for (int w = 0; w < 64; w++)
+        write_bank_word(bank, base + w, c.words[w]);
+
+      // each transmission starts with the bit clear, which is read after every beat
+      first = 0;
+      foreach (c.tx_cfg[t]) begin
+        write_slot_cfg(c.slot, c.tx_cfg[t]);
+        clear_lap_overrun();
+        expect_lap_overrun(1'b0, $sformatf("%s: before transmission %0d", c.name, t));
+        for (int b = first; b < first + c.tx_beats[t]; b++) begin
+          send_beat(c.slot, c.beat_start[b], c.beat_end[b], c.beat_data[b]);
+          expect_lap_overrun(c.beat_overrun[b], $sformatf("%s: after beat %0d of transmission %0d",
+                                                          c.name, b - first, t));
+        end
+        last = first + c.tx_beats[t] - 1;
+        first += c.tx_beats[t];
+        if (c.beat_end[last]) begin
+          wait_cycles(4);
+          reg_expect(ADDR_STATUS, (32'h0001_0100 << c.slot) | (c.beat_overrun[last] ? LAP_OVERRUN : 32'h0),
+                     32'h01ff_ffff, $sformatf("%s: slot ready after transmission %0d", c.name, t));
+          unlock_slot(c.slot);
+        end
+        if (t == 0 && c.beat_overrun[last])
+          lap_overrun_sticky(c.slot);
+      end
+
+      for (int w = 0; w < 64; w++) begin
+        reg_read(bank_address(bank, base + w, 0), data);
+        word[31:0] = data;
+        reg_read(bank_address(bank, base + w, 1), data);
+        word[63:32] = data;
+        if (word !== c.expected[w])
+          fail($sformatf("%s on slot %0d: slot word %0d is %016h, expected %016h", c.name, c.slot, w,
+                         word, c.expected[w]));
+      end
+      foreach (fences[k])
+        expect_bank_word(bank, fences[k], fence_value(bank, fences[k]),
+                         $sformatf("%s: bank %0d word %0d outside slot %0d", c.name, bank, fences[k],
+                                   c.slot));
+      clear_lap_overrun();
+      $display("lap_overrun: %s on slot %0d, %0d transmissions, slot words and fences as expected",
+               c.name, c.slot, c.tx_cfg.size());
+    end
+    lap_overrun_discards();
+  endtask
+
+  // decodes beside streams into slots 3 and 7 whose laps run from 256 past 511
+  localparam logic [31:0] OVERRUN_STREAM = {1'b1, 1'b0, 10'd512, 10'd512, 10'd256};
+
+  task automatic wait_lap_overrun(string what);
+    logic [31:0] data;
+    int tries = 0;
+    do begin
+      wait_cycles(50);
+      reg_read(ADDR_STATUS, data);
+      tries++;
+      if (tries > 100)
+        fail({what, ": STATUS[24] not set by the stream"});
+    end while (data[24] !== 1'b1);
+  endtask
+
+  task automatic test_lap_overrun_traffic();
+    bench_case nr = largest_case(1'b0);
+    bench_case lte = largest_case(1'b1);
+    bench_case lte_short = find_case(3, 1, 0, 0);
+    bench_case pdcch = find_case(1, 1, 0, 0);
+    bench_case list[$];
+    int slots[$] = '{0, 4, 1, 5, 2, 6};
+    int done_before = packets_done;
+
+    list = '{nr, lte, lte_short, pdcch, lte, nr};
+    foreach (list[i])
+      load_table(list[i], slots[i]);
+    start_background(3, OVERRUN_STREAM);
+    start_background(7, OVERRUN_STREAM);
+    foreach (list[i])
+      launch_job(list[i], slots[i], 1'b1);
+    while (packets_done < done_before + 1)
+      @(posedge clk);
+    expect_lap_overrun(1'b1, "streams past 511 beside decoding jobs");
+    wait_idle(60000);
+    if (!chain_valid)
+      fail("lap_overrun_traffic lost the start edge");
+    stop_background();
+    expect_lap_overrun(1'b1, "after the streams");
+    clear_lap_overrun();
+    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
+  endtask
+
+  // each reset alone with the bit set, a job decoding and the first access right after it
+  task automatic test_lap_overrun_reset();
+    bench_case nr = largest_case(1'b0);
+    bench_case lte = largest_case(1'b1);
+    job_entry j;
+
+    start_background(3, OVERRUN_STREAM);
+    run_job(nr, 0, -1, j);
+    wait_lap_overrun("before a configuration reset");
+    while (cycle < j.ready_edge + 300)
+      @(posedge clk);
+    pulse_cfg_reset(4);
+    @(posedge cfg_clk);
+    reg_expect(ADDR_STATUS, LAP_OVERRUN | 32'h0001_0111, 32'h01ff_ff3f,
+               "first access after a configuration reset");
+    wait_job(j);
+    expect_lap_overrun(1'b1, "after a job decoded across a configuration reset");
+
+    run_job(lte, 4, -1, j);
+    while (cycle < j.ready_edge + 100)
+      @(posedge clk);
+    fork
+      pulse_core_reset(12, 1'b0, 0, '0);
+      begin
+        @(posedge rst_n);
+        reg_expect(ADDR_STATUS, 32'h0, 32'h01ff_ffff, "access raised as a core reset ends");
+      end
+    join
+    if (!j.dropped)
+      fail("bench: job survived the core reset in the scoreboard");
+    wait_cycles(200);
+    expect_lap_overrun(1'b0, "stream cut by a core reset");
+    stop_background();
+
+    // the bit works again after the reset
+    start_background(3, OVERRUN_STREAM);
+    wait_lap_overrun("after a core reset");
+    stop_background();
+    clear_lap_overrun();
+    expect_lap_overrun(1'b0, "after CONTROL.clear_lap_overrun");
+  endtask
+
+  // A CONTROL write that clears STATUS[24] and unlocks slot 5 is swept against a beat into slot 2 at
+  // position 504 of a lap that runs past it, followed four edges later by a start beat into slot 5,
+  // locked before each trial. The write's request rises at a cfg_clk edge clear of clk edges, so the
+  // core carries it out a fixed number of edges after that edge, as in push_meets_pop. The beat into
+  // slot 5 is accepted only when captured after the write's edge, which names that edge from the
+  // ports. The first trial that keeps the bit set must then be the one whose read edge (the capture
+  // plus one) falls on the write's edge, two trials after the first that takes the slot 5 beat.
+  localparam int MEET_FIRST_OFFSET = -3;
+  localparam int MEET_OFFSETS = 12;
+
+  task automatic lap_meets_clear(int offset, output bit kept, output bit probe_taken);
+    logic [31:0] unused;
+    logic [31:0] data;
+    logic [31:0] discards_before;
+    longint now_ps;
+    longint request_ps;
+    longint planned_request;
+    longint request_at;
+    longint ack_at;
+    longint toggled;
+    longint capture;
+    int overrun_seq;
+    int probe_seq;
+
+    send_beat(5, 1'b1, 1'b1, random_beat());
+    wait_cycles(4);
+    clear_lap_overrun();
+    reg_expect(ADDR_STATUS, 32'h0020_2000, 32'h01ff_ffff, "slot 5 locked and STATUS[24] clear");
+    reg_read(ADDR_DISCARDS, discards_before);
+
+    do begin
+      @(posedge cfg_clk);
+      now_ps = clock_ps;
+      request_ps = now_ps + 3 * CFG_PERIOD_PS;
+    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
+    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
+    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
+    capture = toggled + offset;
+    if (capture - 4 <= cycle)
+      fail("bench: beat planned before the present cycle");
+    fork
+      begin
+        repeat (2)
+          @(posedge cfg_clk);
+        reg_access(1'b1, ADDR_CONTROL, CLEAR_LAP_OVERRUN | 32'h0000_2000, unused, request_at, ack_at);
+      end
+      begin
+        while (cycle < capture - 2)
+          @(negedge clk);
+        overrun_seq = queue_beat(2, 1'b1, 1'b0, random_beat(), 4);
+        probe_seq = queue_beat(5, 1'b1, 1'b0, random_beat(), 4);
+        while (beat_done_seq < probe_seq)
+          @(posedge clk);
+      end
+    join
+    if (request_at != planned_request)
+      fail($sformatf("bench: CONTROL request at cycle %0d, planned at %0d", request_at, planned_request));
+    if (capture_at[overrun_seq] != capture || capture_at[probe_seq] != capture + 4)
+      fail($sformatf("bench: beats captured at %0d and %0d, planned at %0d and %0d",
+                     capture_at[overrun_seq], capture_at[probe_seq], capture, capture + 4));
+
+    // the scoreboard took the slot 5 beat as discarded, since the unlock had not been acknowledged
+    reg_read(ADDR_DISCARDS, data);
+    if (data != discards_before && data != discards_before + 1)
+      fail($sformatf("DISCARDS went from %0d to %0d with one beat that may be discarded",
+                     discards_before, data));
+    probe_taken = data == discards_before;
+    slot_locked[5] = 1'b0;
+    slot_accepting[5] = probe_taken;
+    if (probe_taken)
+      discards_expected--;
+    reg_read(ADDR_STATUS, data);
+    if ((data & 32'hfeff_ffff) != 0)
+      fail($sformatf("STATUS %08h after the CONTROL write, expected only bit 24 or none", data));
+    kept = data[24];
+  endtask
+
+  // a STATUS read swept in the same way against the beat, with no probe
+  task automatic lap_meets_read(int offset, output bit seen);
+    logic [31:0] data;
+    longint now_ps;
+    longint request_ps;
+    longint planned_request;
+    longint request_at;
+    longint ack_at;
+    longint toggled;
+    longint capture;
+    int overrun_seq;
+
+    clear_lap_overrun();
+    expect_lap_overrun(1'b0, "before a STATUS read against a beat at position 504");
+    do begin
+      @(posedge cfg_clk);
+      now_ps = clock_ps;
+      request_ps = now_ps + 3 * CFG_PERIOD_PS;
+    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
+    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
+    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
+    capture = toggled + offset;
+    if (capture - 4 <= cycle)
+      fail("bench: beat planned before the present cycle");
+    fork
+      begin
+        repeat (2)
+          @(posedge cfg_clk);
+        reg_access(1'b0, ADDR_STATUS, 32'h0, data, request_at, ack_at);
+      end
+      begin
+        while (cycle < capture - 2)
+          @(negedge clk);
+        overrun_seq = queue_beat(2, 1'b1, 1'b0, random_beat(), 4);
+        while (beat_done_seq < overrun_seq)
+          @(posedge clk);
+      end
+    join
+    if (request_at != planned_request || capture_at[overrun_seq] != capture)
+      fail($sformatf("bench: STATUS request at %0d and beat at %0d, planned at %0d and %0d", request_at,
+                     capture_at[overrun_seq], planned_request, capture));
+    if ((data & 32'hfeff_ffff) != 0)
+      fail($sformatf("STATUS %08h read against a beat at position 504, expected only bit 24 or none", data));
+    seen = data[24];
+    expect_lap_overrun(1'b1, "after a STATUS read against a beat at position 504");
+  endtask
+
+  task automatic test_lap_overrun_meets_clear();
+    bit kept[MEET_OFFSETS];
+    bit taken[MEET_OFFSETS];
+    int first_kept = -1;
+    int first_taken = -1;
+    int meeting;
+    bit seen;
+
+    write_slot_cfg(2, {1'b1, 1'b1, 10'd512, 10'd512, 10'd504});
+    write_slot_cfg(5, {1'b1, 1'b1, 10'd512, 10'd8, 10'd0});
+    for (int i = 0; i < MEET_OFFSETS; i++) begin
+      lap_meets_clear(MEET_FIRST_OFFSET + i, kept[i], taken[i]);
+      $display("lap_overrun_meets_clear: beat captured %0d edges after the take edge, slot 5 beat %s, STATUS[24] %0d",
+               MEET_FIRST_OFFSET + i, taken[i] ? "taken" : "discarded", kept[i]);
+      if (kept[i] && first_kept < 0)
+        first_kept = i;
+      if (taken[i] && first_taken < 0)
+        first_taken = i;
+      if (i > 0 && ((kept[i - 1] && !kept[i]) || (taken[i - 1] && !taken[i])))
+        fail($sformatf("offset %0d: the sweep goes back", MEET_FIRST_OFFSET + i));
+    end
+    if (first_taken <= 0 || first_kept <= 0)
+      fail("bench: the sweep does not cross the CONTROL write's edge");
+    if (first_kept != first_taken + 2)
+      fail($sformatf("CONTROL write carried out %0d edges after the take edge: STATUS[24] kept from the beat at offset %0d on, expected from %0d, whose read edge is the write's edge",
+                     MEET_FIRST_OFFSET + first_taken + 3, MEET_FIRST_OFFSET + first_kept,
+                     MEET_FIRST_OFFSET + first_taken + 2));
+    $display("lap_overrun_meets_clear: CONTROL write carried out %0d edges after the take edge, met by the read edge of the beat at offset %0d",
+             MEET_FIRST_OFFSET + first_taken + 3, MEET_FIRST_OFFSET + first_kept);
+
+    // A read takes the same path and edge as a write, so the read carried out at the set edge is the
+    // one at the write's meeting offset, and it returns the value from before that edge.
+    meeting = MEET_FIRST_OFFSET + first_kept;
+    for (int offset = meeting - 2; offset <= meeting + 1; offset++) begin
+      lap_meets_read(offset, seen);
+      $display("lap_overrun_meets_clear: STATUS read against the beat at offset %0d reads STATUS[24] %0d",
+               offset, seen);
+      if (seen != (offset < meeting))
+        fail($sformatf("STATUS read carried out %0s the edge at which the beat at offset %0d sets STATUS[24] reads %0d",
+                       offset < meeting ? "after" : offset == meeting ? "at" : "before", offset, seen));
+    end
+    clear_lap_overrun();
+  endtask
+
   // watchdog
   initial begin
     string name;
@@ -3488,7 +4051,7 @@
     case (name)
       "workload", "cfg_reset": timeout_us = 2000;
       "steal": timeout_us = 1000;
-      "descriptors": timeout_us = 4000;
+      "descriptors": timeout_us = 6000;
       "alternate", "core_reset", "queue", "lte_memory": timeout_us = 600;
       "backpressure": timeout_us = 4000;
     endcase
@@ -3555,6 +4118,10 @@
       next_part("cfg_reset_access");
       test_cfg_reset_access();
     end
+    if (test_name == "cfg_reset") begin
+      next_part("cfg_reset_second_edge");
+      test_cfg_reset_second_edge();
+    end
 
     if (test_name == "backpressure")
       test_backpressure();
@@ -3591,8 +4158,26 @@
       test_lte_short();
     end
 
-    if (test_name == "descriptors")
+    if (test_name == "descriptors") begin
+      part_name = "lap_overrun";
+      test_lap_overrun();
+    end
+    if (test_name == "descriptors") begin
+      next_part("lap_overrun_traffic");
+      test_lap_overrun_traffic();
+    end
+    if (test_name == "descriptors") begin
+      next_part("lap_overrun_reset");
+      test_lap_overrun_reset();
+    end
+    if (test_name == "descriptors") begin
+      next_part("lap_overrun_meets_clear");
+      test_lap_overrun_meets_clear();
+    end
+    if (test_name == "descriptors") begin
+      next_part("descriptors");
       test_descriptors();
+    end
     if (test_name == "descriptors") begin
       next_part("boundary_jobs");
       test_boundary_jobs();
@@ -3614,6 +4199,7 @@
       test_push_meets_pop();
     end
 
+
     final_checks();
     if (!failed)
       $display("BENCH PASS");
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -147,7 +147,7 @@
 
     // register accesses
     access(1'b0, ADDR_ID, '0, read_data);
-    if (read_data !== 32'h4243_4431) $error("XCHECK FAIL: ID reads %h", read_data);
+    if (read_data !== 32'h4243_4433) $error("XCHECK FAIL: ID reads %h", read_data);
     access(1'b1, ADDR_SLOT_CFG0, {1'b0, 1'b0, 10'd64, 10'd64, 10'd0}, read_data);
     access(1'b1, ADDR_DISCARDS, '0, read_data);
 
