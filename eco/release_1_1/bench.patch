--- a/tb/lahti_bcd_tb.sv
+++ b/tb/lahti_bcd_tb.sv
@@ -82,6 +82,9 @@
 
   // failure reporting
   longint cycle = 0;
+  // the time of the present clock step in ps, kept by the clock generator, since the sign-off's
+  // simulator gives $realtime only to the whole ns in an expression
+  longint clock_ps = 0;
   longint cfg_cycle = 0;
   bit failed = 1'b0;
 
@@ -158,6 +161,7 @@
       next_ps = clk_next_ps < cfg_next_ps ? clk_next_ps : cfg_next_ps;
       #((next_ps - now_ps) / 1000.0);
       now_ps = next_ps;
+      clock_ps = now_ps;
       clk_edge = clk_next_ps == now_ps;
       cfg_edge = cfg_next_ps == now_ps;
 
@@ -1140,6 +1144,44 @@
       push_turn++;
   endtask
 
+  // descriptors outside the ranges of release 1.1
+  bit rejected_sticky = 1'b0;
+
+  function automatic bit out_of_range(int kind, int k, int table_word);
+    if (kind >= 2)
+      return k < 24 || k > 64;
+    return k < 32 || k > 96 || table_word < 256 || table_word + 7 + (k + 1) / 2 > 511;
+  endfunction
+
+  function automatic logic [31:0] descriptor_low(int tag, int slot, int kind, int k, int table_word);
+    return {3'b000, 9'(table_word), 7'(k), 2'(kind), 3'(slot), 8'(tag)};
+  endfunction
+
+  function automatic logic [31:0] queue_status(int jobs);
+    return 32'(jobs) | (jobs == 8 ? 32'h20 : 32'h0) | (rejected_sticky ? 32'h80 : 32'h0);
+  endfunction
+
+  // the tag is a fresh one, so a descriptor that is wrongly queued shows as a stray packet
+  task automatic push_rejected(int kind, int k, int table_word, int slot, logic [23:0] syndrome,
+                               int ticket = -1);
+    if (!out_of_range(kind, k, table_word))
+      fail($sformatf("bench: type %0d K %0d table %0d is in range", kind, k, table_word));
+    if (ticket >= 0)
+      while (push_turn != ticket)
+        @(posedge cfg_clk);
+    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, slot, kind, k, table_word));
+    next_tag++;
+    reg_write(ADDR_DESC_HI, {8'h00, syndrome});
+    rejected_sticky = 1'b1;
+    if (ticket >= 0)
+      push_turn++;
+  endtask
+
+  task automatic clear_rejected();
+    reg_write(ADDR_CONTROL, 32'h4);
+    rejected_sticky = 1'b0;
+  endtask
+
   // a short tail of beats into other slots of the bank can follow the data without a gap
   int tail_count = 0;
   int tail_first_gap = 4;
@@ -1658,17 +1700,19 @@
   endtask
 
   // Descriptor pushes count the accesses the core carries out around a core reset. The pushed jobs
-  // name slots that get no data, so they wait until the next reset empties the queue.
+  // name slots that get no data, so they wait until the next reset empties the queue. A push carried
+  // out after the reset meets the cleared DESC_LO, a K = 0 descriptor, so it sets STATUS[7] in place
+  // of queueing a job.
   task automatic reset_push_count();
     logic [31:0] low = {3'b000, 9'd0, 7'd40, 2'd2, 3'd3, 8'd0};
-    int expected_jobs;
+    logic [31:0] expected_status;
 
     hold_lines = 1'b1;
     for (int pending = 0; pending < 2; pending++)
       for (int parity = 0; parity < 2; parity++) begin
         pulse_core_reset(12, 1'b0, 0, '0);
         reg_write(ADDR_DESC_LO, low);
-        reg_expect(ADDR_STATUS, 32'h0, 32'h0000_003f, "queue empty after a core reset");
+        reg_expect(ADDR_STATUS, 32'h0, 32'h0000_00ff, "queue empty after a core reset");
         if (parity == 0)
           reg_expect(ADDR_ID, ID_VALUE, '1, "parity read");
         reg_write(ADDR_DESC_HI, 32'h0);
@@ -1685,13 +1729,13 @@
               pulse_core_reset(16, 1'b0, 0, '0, 1'b1);
             end
           join
-          expected_jobs = 1;
+          expected_status = 32'h80;
         end else begin
           pulse_core_reset(16, 1'b0, 0, '0);
-          expected_jobs = 0;
+          expected_status = 32'h0;
         end
         wait_cycles(20);
-        reg_expect(ADDR_STATUS, 32'(expected_jobs), 32'h0000_003f,
+        reg_expect(ADDR_STATUS, expected_status, 32'h0000_00ff,
                    $sformatf("jobs after a core reset (parity %0d, %s)", parity,
                              pending ? "push pending" : "no request pending"));
       end
@@ -2093,6 +2137,7 @@
     int slot;
     bench_case c;
     logic [31:0] data;
+    int rejected_pushes = 0;
 
     if (random_range(0, 1))
       start_background(3);
@@ -2105,25 +2150,50 @@
       ready_percent = random_range(20, 90);
       allocate_slot(c, job_slots, slot);
       launch_job(c, slot);
+      if (i == 0 || random_range(0, 2) == 0) begin
+        launch_rejected();
+        rejected_pushes++;
+      end
       repeat (random_range(0, 3)) begin
         slot = random_range(0, 7);
-        case (random_range(0, 2))
+        case (random_range(0, 3))
           0: reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
           1: if (table_owner[slot] != null)
             reg_expect(bank_address(slot / 4, 256 + 64 * (slot % 4), 0),
                        table_owner[slot].table_words[0][31:0], '1, "table read");
+          2: clear_rejected();
           default: begin
             reg_read(ADDR_STATUS, data);
-            if (data[3:0] > 8 || data[5] != (data[3:0] == 8) || data[31:24] != 0)
+            if (data[3:0] > 8 || data[5] != (data[3:0] == 8) || data[31:24] != 0
+                || data[7] != rejected_sticky)
               fail($sformatf("status %08h inconsistent", data));
           end
         endcase
       end
-      while (next_ticket - packets_done > random_range(1, 4))
+      while (next_ticket - rejected_pushes - packets_done > random_range(1, 4))
         @(posedge clk);
     end
     ready_mode = READY_HIGH;
     wait_idle(100000);
+    clear_rejected();
+  endtask
+
+  // a descriptor with random fields outside the ranges, pushed in turn with the jobs
+  task automatic launch_rejected();
+    int ticket = next_ticket;
+    int kind;
+    int k;
+    int table_word;
+
+    next_ticket++;
+    do begin
+      kind = random_range(0, 3);
+      k = random_range(0, 127);
+      table_word = random_range(0, 511);
+    end while (!out_of_range(kind, k, table_word));
+    fork
+      push_rejected(kind, k, table_word, random_range(0, 7), 24'(random_next()), ticket);
+    join_none
   endtask
 
   // lanes of an LTE slot word that the interface defines
@@ -2857,6 +2927,548 @@
     wait_job(j);
   endtask
 
+  // descriptor checks
+  function automatic bench_case descriptor_case(int kind, int k, logic [23:0] syndrome);
+    bench_case c = new;
+    c.name = $sformatf("type %0d K %0d", kind, k);
+    c.kind = kind;
+    c.k = k;
+    c.syndrome = syndrome;
+    return c;
+  endfunction
+
+  function automatic bench_case case_with_k(int kind, int k);
+    foreach (cases[i])
+      if (cases[i].kind == kind && cases[i].k == k && cases[i].tx_cfg.size() == 1)
+        return cases[i];
+    fail($sformatf("no case of type %0d with K %0d", kind, k));
+    return null;
+  endfunction
+
+  function automatic bench_case case_with_odd_k(int kind);
+    foreach (cases[i])
+      if (cases[i].kind == kind && cases[i].k % 2 == 1 && cases[i].tx_cfg.size() == 1)
+        return cases[i];
+    fail($sformatf("no case of type %0d with an odd K", kind));
+    return null;
+  endfunction
+
+  // a job table at any bank word, after which the table areas it overlaps hold no known table
+  task automatic load_table_at(bench_case c, int bank, int base);
+    int area;
+    if (base + c.table_words.size() > 512)
+      fail($sformatf("bench: table of %s at word %0d runs past the bank", c.name, base));
+    foreach (c.table_words[i])
+      write_bank_word(bank, base + i, c.table_words[i]);
+    for (int s = 4 * bank; s < 4 * bank + 4; s++) begin
+      area = 256 + 64 * (s % 4);
+      if (base < area + 64 && base + c.table_words.size() > area)
+        table_owner[s] = null;
+    end
+  endtask
+
+  task automatic queue_job_at(bench_case c, int slot, int table_word, output job_entry j);
+    j = new_job(c, slot);
+    j.table_base = table_word;
+    slot_busy[slot] = 1'b1;
+    if (c.kind < 2)
+      load_table_at(c, slot / 4, table_word);
+    write_slot_cfg(slot, c.tx_cfg[0]);
+    slot_job[slot] = j;
+    push_job(j, -1);
+  endtask
+
+  // Each field alone on both sides of its bounds. Descriptors in range wait in the queue, since no
+  // data arrive, and are aborted by tag once eight are queued. Rejected ones must leave the queue
+  // and the staged DESC_LO alone, update DESC_HI and set STATUS[7].
+  task automatic test_descriptors();
+    int nr_fields[$][2] = '{'{0, 256}, '{31, 256}, '{32, 256}, '{96, 256}, '{97, 256},
+                            '{127, 256}, '{56, 0}, '{56, 255}, '{56, 256}, '{32, 488}, '{32, 489},
+                            '{33, 487}, '{33, 488}, '{95, 456}, '{95, 457}, '{96, 456},
+                            '{96, 457}, '{64, 511}, '{127, 511}, '{0, 0}};
+    int lte_fields[$][2] = '{'{0, 0}, '{23, 511}, '{24, 0}, '{24, 511}, '{64, 0}, '{64, 511},
+                             '{65, 256}, '{127, 511}, '{40, 300}};
+    int fields[$][3];
+    job_entry queued[$];
+    job_entry j;
+    logic [23:0] syndrome;
+    bit rejected;
+    int slot = 0;
+
+    // tags 255 and 0 come first
+    next_tag = 255;
+    foreach (nr_fields[i])
+      for (int kind = 0; kind < 2; kind++)
+        fields.push_back('{kind, nr_fields[i][0], nr_fields[i][1]});
+    foreach (lte_fields[i])
+      for (int kind = 2; kind < 4; kind++)
+        fields.push_back('{kind, lte_fields[i][0], lte_fields[i][1]});
+
+    foreach (fields[i]) begin
+      syndrome = i % 3 == 0 ? 24'hff_ffff : (i % 3 == 1 ? 24'h0 : 24'(random_next()));
+      slot = (slot + 3) % 8;
+      rejected = out_of_range(fields[i][0], fields[i][1], fields[i][2]);
+      if (rejected) begin
+        push_rejected(fields[i][0], fields[i][1], fields[i][2], slot, syndrome);
+      end else begin
+        j = new_job(descriptor_case(fields[i][0], fields[i][1], syndrome), slot);
+        j.table_base = fields[i][2];
+        push_job(j, -1);
+        queued.push_back(j);
+      end
+      reg_expect(ADDR_STATUS, queue_status(queued.size()), 32'h00ff_ffff,
+                 $sformatf("%s type %0d K %0d table %0d", rejected ? "rejected" : "accepted",
+                           fields[i][0], fields[i][1], fields[i][2]));
+      reg_expect(ADDR_DESC_HI, {8'h00, syndrome}, 32'h00ff_ffff, "DESC_HI after a push");
+      if (rejected) begin
+        clear_rejected();
+        reg_expect(ADDR_DESC_LO, descriptor_low((next_tag - 1) % 256, slot, fields[i][0],
+                                                fields[i][1], fields[i][2]),
+                   32'h1fff_ffff, "DESC_LO after a rejected push and a clear");
+      end
+      if (queued.size() == 8 || (i == fields.size() - 1 && queued.size() > 0)) begin
+        foreach (queued[q])
+          abort_job(queued[q]);
+        foreach (queued[q])
+          wait_job(queued[q]);
+        queued.delete();
+        reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "queue drained by aborts");
+      end
+    end
+
+    // the check uses DESC_LO as staged when DESC_HI is written
+    j = new_job(descriptor_case(1, 32, 24'h5a_5a5a), 6);
+    j.table_base = 488;
+    reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 6, 1, 32, 489));
+    push_job(j, -1);
+    reg_expect(ADDR_STATUS, queue_status(1), 32'h00ff_ffff, "DESC_LO staged again in range");
+    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 6, 3, 64, 0));
+    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 6, 3, 65, 0));
+    next_tag++;
+    reg_write(ADDR_DESC_HI, 32'h00a5_a5a5);
+    rejected_sticky = 1'b1;
+    reg_expect(ADDR_STATUS, queue_status(1), 32'h00ff_ffff, "DESC_LO staged again out of range");
+    clear_rejected();
+    abort_job(j);
+    wait_job(j);
+  endtask
+
+  // tables that end exactly at bank word 511 (even and odd K) or start at 256, and LTE jobs whose
+  // table field would be out of range for NR, queued in two groups before their data
+  task automatic test_boundary_jobs();
+    bench_case odd = case_with_odd_k(1);
+    bench_case picks[$] = '{case_with_k(1, 96), case_with_k(0, 96), largest_case(1'b1),
+                            find_case(0, 1, 0, 0), case_with_k(1, 32), odd, find_case(2, 1, 0, 0)};
+    int slots[$] = '{0, 4, 2, 6, 1, 5, 7};
+    int tables[$] = '{456, 456, 511, 256, 488, 511 - 7 - (odd.k + 1) / 2, 0};
+    int group_first[$] = '{0, 4, 7};
+    job_entry jobs[$];
+    job_entry j;
+
+    for (int group = 0; group < 2; group++) begin
+      jobs.delete();
+      for (int i = group_first[group]; i < group_first[group + 1]; i++) begin
+        queue_job_at(picks[i], slots[i], tables[i], j);
+        jobs.push_back(j);
+      end
+      reg_expect(ADDR_STATUS, 32'(jobs.size()), 32'h00ff_ffff, "boundary jobs queued");
+      foreach (jobs[i]) begin
+        send_beats(jobs[i].c, jobs[i].slot, 0, jobs[i].c.tx_beats[0]);
+        wait_job(jobs[i]);
+      end
+    end
+  endtask
+
+  // Two jobs in bank 0, the second waiting while the first runs, with beats into their bank that
+  // freeze both. The same beat sequence is sent once without and once with rejected pushes, and
+  // both jobs must show the same cycles and stolen each time.
+  task automatic test_rejected_between();
+    bench_case nr = largest_case(1'b0);
+    bench_case lte = largest_case(1'b1);
+    job_entry first;
+    job_entry second;
+    logic [47:0] stream;
+    int counts[2][4];
+    int kinds[3] = '{1, 0, 2};
+    int sizes[3] = '{97, 56, 23};
+    int tables[3] = '{256, 255, 0};
+    bit reject;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      reject = pass == 1;
+      queue_job(nr, 0, first);
+      if (reject)
+        push_rejected(3, 65, 0, 1, lte.syndrome);
+      queue_job(lte, 1, second);
+      first.exact = 1'b1;
+      second.exact = 1'b1;
+      reg_expect(ADDR_STATUS, queue_status(2), 32'h00ff_ffff, "two jobs queued before their data");
+      write_slot_cfg(2, {1'b1, 1'b0, 10'd512, 10'd512, 10'd0});
+      for (int i = 0; i < nr.tx_beats[0]; i++)
+        void'(queue_beat(0, nr.beat_start[i], nr.beat_end[i], nr.beat_data[i], 4));
+      for (int i = 0; i < lte.tx_beats[0]; i++)
+        void'(queue_beat(1, lte.beat_start[i], lte.beat_end[i], lte.beat_data[i], 4));
+      for (int i = 0; i < 1000; i++) begin
+        stream = {16'(i), 32'(i * 32'h9e37_79b9)};
+        void'(queue_beat(2, i == 0, 1'b0, stream, i % 3 == 0 ? 7 : 6));
+      end
+
+      // rejected pushes while the first job waits and runs, and while the second waits and runs
+      for (int i = 0; reject && !second.finished; i++) begin
+        push_rejected(kinds[i % 3], sizes[i % 3], tables[i % 3], random_range(0, 7),
+                      24'(random_next()));
+        reg_expect(ADDR_STATUS, 32'h80, 32'h0000_0080, "rejected pushes beside running jobs");
+        wait_cycles(random_range(20, 200));
+      end
+      wait_job(first);
+      wait_job(second);
+      beat_queue.delete();
+      wait_beats_done();
+      counts[pass] = '{first.cycles, first.stolen, second.cycles, second.stolen};
+      if (first.stolen == 0 || second.stolen == 0)
+        fail("bench: the beat stream froze neither job");
+    end
+    clear_rejected();
+    if (counts[0] != counts[1])
+      fail($sformatf("cycles and stolen %0d %0d, %0d %0d with rejected pushes, %0d %0d, %0d %0d without",
+                     counts[1][0], counts[1][1], counts[1][2], counts[1][3], counts[0][0],
+                     counts[0][1], counts[0][2], counts[0][3]));
+    $display("rejected_between: cycles and stolen %0d %0d, %0d %0d in both passes", counts[0][0],
+             counts[0][1], counts[0][2], counts[0][3]);
+  endtask
+
+  // a register write followed by a STATUS read
+  typedef struct {
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] status;
+    string what;
+  } status_step_t;
+
+  function automatic status_step_t step(logic [11:0] address, logic [31:0] data,
+                                        logic [31:0] status, string what);
+    status_step_t result;
+    result.address = address;
+    result.data = data;
+    result.status = status;
+    result.what = what;
+    return result;
+  endfunction
+
+  task automatic status_steps(status_step_t steps[$]);
+    foreach (steps[i]) begin
+      reg_write(steps[i].address, steps[i].data);
+      reg_expect(ADDR_STATUS, steps[i].status, 32'h00ff_ffff, steps[i].what);
+    end
+  endtask
+
+  // STATUS[7] through other pushes and CONTROL writes, and beside STATUS[6] with a full queue.
+  // Every DESC_LO write is followed by a STATUS read too, since only the DESC_HI write may set it.
+  task automatic test_rejected_sticky();
+    bench_case quick = named_case("lte_pdcch_k43_e72");
+    bench_case nr = find_case(1, 1, 0, 0);
+    job_entry jobs[$];
+    job_entry j;
+    status_step_t steps[$];
+    int tag;
+
+    for (int pass = 0; pass < 3; pass++) begin
+      steps.delete();
+      tag = next_tag % 256;
+      next_tag++;
+      if (pass == 0) begin
+        steps = '{step(ADDR_DESC_LO, descriptor_low(tag, 0, 1, 31, 256), 32'h0, "DESC_LO out of range"),
+                  step(ADDR_DESC_HI, 32'h1, 32'h80, "rejected push")};
+      end else if (pass == 1) begin
+        steps = '{step(ADDR_DESC_LO, descriptor_low(tag, 0, 3, 65, 0), 32'h81, "DESC_LO out of range"),
+                  step(ADDR_DESC_HI, 32'h80_0000, 32'h81, "second rejected push"),
+                  step(ADDR_CONTROL, 32'h1 | (32'(j.tag ^ 8'h55) << 16), 32'h81,
+                       "CONTROL.abort of no queued job"),
+                  step(ADDR_CONTROL, 32'h2, 32'h81, "CONTROL.clear_overflow"),
+                  step(ADDR_CONTROL, 32'h3 | (32'(j.tag ^ 8'haa) << 16), 32'h81, "CONTROL bits 0 and 1"),
+                  step(ADDR_CONTROL, 32'h0000_8000, 32'h81, "CONTROL.unlock")};
+      end else begin
+        steps = '{step(ADDR_CONTROL, 32'h00ff_ff03, 32'h80, "every CONTROL field but clear_rejected"),
+                  step(ADDR_CONTROL, 32'h4, 32'h0, "CONTROL.clear_rejected"),
+                  step(ADDR_CONTROL, 32'h4, 32'h0, "CONTROL.clear_rejected with the bit clear"),
+                  step(ADDR_DESC_LO, descriptor_low(tag, 7, 0, 97, 256), 32'h0, "DESC_LO out of range"),
+                  step(ADDR_DESC_HI, 32'h12_3456, 32'h80, "rejected push after a clear"),
+                  step(ADDR_CONTROL, 32'h6, 32'h0, "CONTROL bits 1 and 2")};
+      end
+      status_steps(steps);
+      if (pass == 0)
+        queue_job(quick, 0, j);
+      else if (pass == 1) begin
+        abort_job(j);
+        wait_job(j);
+      end
+    end
+
+    // a full queue whose head and tail decode afterwards, six jobs between them with no data
+    queue_job(nr, 1, j);
+    jobs.push_back(j);
+    for (int i = 0; i < 6; i++) begin
+      j = new_job(i % 2 ? quick : nr, 3);
+      push_job(j, -1);
+      jobs.push_back(j);
+    end
+    queue_job(quick, 4, j);
+    jobs.push_back(j);
+    j = new_job(nr, 3);
+    tag = next_tag % 256;
+    next_tag += 2;
+    steps = '{step(ADDR_DESC_LO, descriptor_low(j.tag, 3, nr.kind, nr.k, j.table_base), 32'h28,
+                   "queue full"),
+              step(ADDR_DESC_HI, 32'h0, 32'h68, "valid push into a full queue"),
+              step(ADDR_CONTROL, 32'h2, 32'h28, "overflow cleared"),
+              step(ADDR_DESC_LO, descriptor_low(tag, 1, nr.kind, 97, jobs[0].table_base), 32'h28,
+                   "DESC_LO out of range with a full queue"),
+              step(ADDR_DESC_HI, {8'h00, nr.syndrome}, 32'he8, "rejected push into a full queue"),
+              step(ADDR_CONTROL, 32'h2, 32'ha8, "overflow cleared, rejected bit kept"),
+              step(ADDR_CONTROL, 32'h4, 32'h28, "rejected bit cleared"),
+              step(ADDR_DESC_LO, descriptor_low(tag + 1, 4, quick.kind, 0, 0), 32'h28,
+                   "DESC_LO out of range with a full queue"),
+              step(ADDR_DESC_HI, {8'h00, quick.syndrome}, 32'he8, "second rejected push into a full queue"),
+              step(ADDR_CONTROL, 32'h4, 32'h68, "rejected bit cleared, overflow kept"),
+              step(ADDR_CONTROL, 32'h2, 32'h28, "overflow cleared")};
+    status_steps(steps);
+
+    send_beats(nr, 1, 0, nr.tx_beats[0]);
+    wait_job(jobs[0]);
+    for (int i = 1; i < 7; i++)
+      abort_job(jobs[i]);
+    for (int i = 1; i < 7; i++)
+      wait_job(jobs[i]);
+    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ffff, "tail of the full queue waiting for data");
+    send_beats(quick, 4, 0, quick.tx_beats[0]);
+    wait_job(jobs[7]);
+  endtask
+
+  // STATUS[7] across both resets, and a rejected push as the first access after each
+  task automatic test_rejected_reset();
+    bench_case quick = named_case("lte_pdcch_k43_e72");
+    job_entry j;
+    logic [31:0] unused;
+
+    push_rejected(0, 56, 477, 2, 24'h00_00ff);
+    pulse_cfg_reset(4);
+    reg_expect(ADDR_STATUS, 32'h80, 32'h00ff_ffff, "rejected bit after a configuration reset");
+    pulse_core_reset(12, 1'b0, 0, '0);
+    rejected_sticky = 1'b0;
+    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "rejected bit after a core reset");
+
+    // DESC_LO is cleared by the core reset, so the push is a K = 0 NR descriptor
+    reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 0, quick.kind, quick.k, 0));
+    pulse_core_reset(12, 1'b0, 0, '0);
+    reg_write(ADDR_DESC_HI, 32'h00c3_3c5a);
+    rejected_sticky = 1'b1;
+    reg_expect(ADDR_STATUS, 32'h80, 32'h00ff_ffff, "push as the first access after a core reset");
+    reg_expect(ADDR_DESC_LO, 32'h0, 32'h1fff_ffff, "DESC_LO after a core reset");
+    reg_expect(ADDR_DESC_HI, 32'h00c3_3c5a, 32'h00ff_ffff, "DESC_HI after a rejected push");
+    clear_rejected();
+
+    // DESC_LO is kept by a configuration reset, first out of range and then in range
+    for (int valid = 0; valid < 2; valid++) begin
+      j = new_job(quick, 0);
+      if (valid) begin
+        slot_busy[0] = 1'b1;
+        write_slot_cfg(0, quick.tx_cfg[0]);
+        slot_job[0] = j;
+      end
+      reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 0, quick.kind, valid ? quick.k : 65, 0));
+      pulse_cfg_reset(4);
+      if (valid)
+        expected.push_back(j);
+      reg_access(1'b1, ADDR_DESC_HI, {8'h00, quick.syndrome}, unused, j.push_req, j.push_ack);
+      reg_expect(ADDR_STATUS, valid ? 32'h81 : 32'h80, 32'h00ff_ffff,
+                 $sformatf("%s push as the first access after a configuration reset",
+                           valid ? "valid" : "rejected"));
+    end
+    clear_rejected();
+    send_beats(quick, 0, 0, quick.tx_beats[0]);
+    wait_job(j);
+  endtask
+
+  // A push carried out at the edge at which the head of a full queue leaves it, by completion or by
+  // an abort that waited for the packet register, sees the queue as it stood before the edge. The
+  // packet register is held full and then freed at a chosen edge, which sets the edge at which the
+  // head leaves. The front end of the register port takes the DESC_HI request at a cfg_clk edge
+  // clear of clk edges, so the core carries out the push a fixed number of edges after it. The free
+  // edge is swept one edge at a time across the push, so that one trial of each kind puts the push
+  // on the leaving edge. At every offset a rejected push must set STATUS[6] exactly when a valid
+  // push at the same offset is dropped, and STATUS[7] always. The trials with an abort first set
+  // both sticky bits and clear them in the CONTROL write that carries the abort, which must be
+  // acknowledged, and the bits clear, while the abort still waits.
+  localparam int POP_FIRST_OFFSET = -4;
+  localparam int POP_OFFSETS = 10;
+
+  function automatic longint clk_rises_until(longint at_ps);
+    return (at_ps + clk_half_ps()) / (2 * clk_half_ps());
+  endfunction
+
+  // the job is pushed at once, although the jobs held by the result link still fill the scoreboard
+  task automatic push_job_now(job_entry j);
+    logic [31:0] unused;
+    reg_write(ADDR_DESC_LO, descriptor_low(j.tag, j.slot, j.c.kind, j.c.k, j.table_base));
+    expected.push_back(j);
+    reg_access(1'b1, ADDR_DESC_HI, {8'h00, j.c.syndrome}, unused, j.push_req, j.push_ack);
+  endtask
+
+  // one trial: returns STATUS after the head has left, and the completion edge less the last clk
+  // edge before the front end of the register port takes the DESC_HI request (or -1 for the abort)
+  task automatic push_meets_pop(bit by_abort, bit rejected, int offset, output logic [31:0] status,
+                                output longint distance);
+    bench_case quick = named_case("lte_pdcch_k43_e72");
+    job_entry filled;
+    job_entry head;
+    job_entry waiting[$];
+    job_entry pushed;
+    job_entry j;
+    logic [31:0] unused;
+    longint now_ps;
+    longint request_ps;
+    longint planned_request;
+    longint request_at;
+    longint ack_at;
+    longint toggled;
+    longint free_at;
+    int packets_before;
+
+    fill_result_link(quick, 4);
+    filled = expected[$];
+    packets_before = packets_done;
+    head = new_job(quick, 0);
+    head.exact = 1'b1;
+    if (!by_abort) begin
+      slot_busy[0] = 1'b1;
+      write_slot_cfg(0, quick.tx_cfg[0]);
+      slot_job[0] = head;
+    end
+    push_job_now(head);
+    for (int i = 0; i < 7; i++) begin
+      j = new_job(quick, 1 + i % 3);
+      push_job_now(j);
+      waiting.push_back(j);
+    end
+    if (!by_abort) begin
+      send_beats(quick, 0, 0, quick.tx_beats[0]);
+      wait_cycles(quick.unstalled + 100);
+      reg_expect(ADDR_STATUS, 32'h0000_0038, 32'h0000_00ff, "decoded head held by the packet register");
+    end else begin
+      // both sticky bits set, then cleared by the write that carries the abort
+      j = new_job(quick, 3);
+      reg_write(ADDR_DESC_LO, descriptor_low(j.tag, 3, quick.kind, quick.k, 0));
+      reg_write(ADDR_DESC_HI, {8'h00, quick.syndrome});
+      push_rejected(3, 65, 0, 3, quick.syndrome);
+      reg_expect(ADDR_STATUS, 32'h0000_00e8, 32'h0000_00ff, "both sticky bits set with a full queue");
+      head.aborted = 1'b1;
+      head.abort_req = cycle;
+      reg_write(ADDR_CONTROL, 32'h7 | (32'(head.tag) << 16));
+      head.abort_ack = cycle;
+      rejected_sticky = 1'b0;
+      if (packets_done != packets_before)
+        fail("bench: the result link moved while the abort waited");
+      reg_expect(ADDR_STATUS, 32'h0000_0028, 32'h0000_00ff,
+                 "abort waiting for the packet register, sticky bits cleared by its write");
+    end
+
+    // the DESC_HI request rises at a cfg_clk edge clear of clk edges, at a cycle known beforehand
+    if (rejected) begin
+      pushed = null;
+      reg_write(ADDR_DESC_LO, descriptor_low(next_tag % 256, 2, 3, 65, 0));
+      next_tag++;
+    end else begin
+      pushed = new_job(quick, 2);
+      reg_write(ADDR_DESC_LO, descriptor_low(pushed.tag, 2, quick.kind, quick.k, 0));
+    end
+    do begin
+      @(posedge cfg_clk);
+      now_ps = clock_ps;
+      request_ps = now_ps + 3 * CFG_PERIOD_PS;
+    end while (!clear_of_edges(request_ps + CFG_PERIOD_PS, clk_half_ps(), 2 * clk_half_ps()));
+    planned_request = cycle + clk_rises_until(request_ps) - clk_rises_until(now_ps);
+    toggled = cycle + clk_rises_until(request_ps + CFG_PERIOD_PS) - clk_rises_until(now_ps);
+    free_at = toggled + offset;
+    if (free_at <= cycle + 1)
+      fail("bench: free edge planned before the present cycle");
+    stall_after_header_tag = filled.tag;
+    fork
+      begin
+        repeat (2)
+          @(posedge cfg_clk);
+        reg_access(1'b1, ADDR_DESC_HI, rejected ? {8'h00, quick.syndrome} : {8'h00, pushed.c.syndrome},
+                   unused, request_at, ack_at);
+      end
+      begin
+        while (cycle < free_at)
+          @(posedge clk);
+        @(negedge clk);
+        ready_mode = READY_HIGH;
+      end
+    join
+    if (request_at != planned_request)
+      fail($sformatf("bench: DESC_HI request at cycle %0d, planned at %0d", request_at, planned_request));
+    while (!stalled_after_header)
+      @(posedge clk);
+    release_link();
+    wait_job(head);
+    if (rejected)
+      rejected_sticky = 1'b1;
+    reg_read(ADDR_STATUS, status);
+    distance = by_abort ? -1 : head.start_edge + head.cycles - toggled;
+    if (!rejected && status[5]) begin
+      expected.push_back(pushed);
+      waiting.push_back(pushed);
+    end
+
+    // the queue emptied by aborts
+    reg_write(ADDR_CONTROL, 32'h6);
+    rejected_sticky = 1'b0;
+    foreach (waiting[i])
+      abort_job(waiting[i]);
+    foreach (waiting[i])
+      wait_job(waiting[i]);
+    reg_expect(ADDR_STATUS, 32'h0, 32'h00ff_ffff, "queue drained after a push at a leaving edge");
+  endtask
+
+  task automatic test_push_meets_pop();
+    logic [31:0] status;
+    longint distance;
+    bit full[2][POP_OFFSETS];
+    int switched;
+    string line;
+
+    for (int by_abort = 0; by_abort < 2; by_abort++) begin
+      for (int i = 0; i < POP_OFFSETS; i++)
+        for (int rejected = 0; rejected < 2; rejected++) begin
+          push_meets_pop(by_abort, rejected, POP_FIRST_OFFSET + i, status, distance);
+          full[rejected][i] = status[6];
+          if (status[7] != rejected)
+            fail($sformatf("%s push at free offset %0d: STATUS %02h, bit 7 wrong",
+                           rejected ? "rejected" : "valid", POP_FIRST_OFFSET + i, status[7:0]));
+          if (status[3:0] != (!rejected && !status[6] ? 4'd8 : 4'd7) || status[5] != (status[3:0] == 8))
+            fail($sformatf("%s push at free offset %0d: STATUS %02h, queue wrong",
+                           rejected ? "rejected" : "valid", POP_FIRST_OFFSET + i, status[7:0]));
+          $display("push_meets_pop: %s, %s push, free offset %0d, completion %0d edges after the request was taken, STATUS %02h",
+                   by_abort ? "abort" : "completion", rejected ? "rejected" : "valid",
+                   POP_FIRST_OFFSET + i, distance, status[7:0]);
+        end
+      // dropped into the full queue up to some offset, then queued
+      switched = 0;
+      for (int i = 0; i < POP_OFFSETS; i++) begin
+        if (full[0][i] != full[1][i])
+          fail($sformatf("%s at free offset %0d: valid push %s, rejected push %s STATUS[6]",
+                         by_abort ? "abort" : "completion", POP_FIRST_OFFSET + i,
+                         full[0][i] ? "dropped" : "queued", full[1][i] ? "set" : "left"));
+        if (i > 0 && full[0][i] != full[0][i - 1])
+          switched++;
+      end
+      if (switched != 1 || full[0][0])
+        fail($sformatf("%s: the sweep does not pass from queued to dropped once",
+                       by_abort ? "abort" : "completion"));
+    end
+  endtask
+
   // watchdog
   initial begin
     string name;
@@ -2864,6 +3476,7 @@
     case (name)
       "workload", "cfg_reset": timeout_us = 2000;
       "steal": timeout_us = 1000;
+      "descriptors": timeout_us = 4000;
       "alternate", "core_reset", "queue", "lte_memory": timeout_us = 600;
       "backpressure": timeout_us = 4000;
     endcase
@@ -2936,6 +3549,19 @@
         next_part("lte_short");
         test_lte_short();
       end
+      "descriptors": begin
+        test_descriptors();
+        next_part("boundary_jobs");
+        test_boundary_jobs();
+        next_part("rejected_between");
+        test_rejected_between();
+        next_part("rejected_sticky");
+        test_rejected_sticky();
+        next_part("rejected_reset");
+        test_rejected_reset();
+        next_part("push_meets_pop");
+        test_push_meets_pop();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=random +seed=2
 +test=test_mode
 +test=lte_memory
++test=descriptors
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=test_mode",
-      "+test=lte_memory"
+      "+test=lte_memory",
+      "+test=descriptors"
     ]
   },
   "spec": "doc/specification.rst",
