`timescale 1ns / 1ps

module cfg_reset_tb;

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
  logic        res_ready = 1'b1;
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

  typedef enum {WRITE_SLOT, READ_ID, READ_BANK} access_t;
  typedef enum {NO_LAG, CFG_FIRST, LINK_FIRST} order_t;
  typedef enum {CORE_FIRST, CORE_BETWEEN, CORE_LAST} core_t;

  localparam logic [11:0] SLOT_CFG0 = 12'h008;
  localparam logic [31:0] SLOT_VALUE = 32'h0001_2345;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4243_4433;
  localparam logic [11:0] BANK_WORD = {1'b1, 1'b0, 9'd300, 1'b0};

  int    passed = 0;
  int    failed = 0;
  string label = "setup";

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s: %s", $time, label, what);
    end
  endtask

  // accesses carried out by the core
  int          accesses = 0;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  always @(posedge clk)
    if (dut.creq_done) begin
      accesses++;
      access_write = dut.creq_write;
      access_addr = dut.creq_addr;
      access_wdata = dut.creq_wdata;
    end

  // core state seen as the acknowledge rises
  int          accesses_at_ack;
  logic [31:0] slot_at_ack;

  always @(posedge cfg_ack) begin
    accesses_at_ack = accesses;
    slot_at_ack = dut.slot_cfg[31:0];
  end

  // release times of the three copies of rst_n
  realtime cfg_release;
  realtime link_release;
  realtime core_release;

  always @(posedge dut.rst_cfg_n) cfg_release = $realtime;
  always @(posedge dut.rst_link_n) link_release = $realtime;
  always @(posedge dut.rst_core_n) core_release = $realtime;

  // register port, four-phase on cfg_clk
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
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
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] rdata);
    cfg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // a forced first stage keeps its copy of rst_n in reset for one more edge, as a pin rising near the
  // edge can do in one synchronizer only. The stage keeps the forced 0 after the release until its next edge.
  task automatic release_reset(input order_t order, input core_t core);
    if (order == CFG_FIRST)
      force dut.u_link_reset.stage1 = 1'b0;
    if (order == LINK_FIRST)
      force dut.u_cfg_reset.stage1 = 1'b0;
    if (core != CORE_FIRST)
      force dut.u_core_reset.stage1 = 1'b0;
    rst_n = 1'b1;

    fork
      begin
        @(posedge cfg_clk);
        #1.0;
        if (order == CFG_FIRST)
          release dut.u_link_reset.stage1;
        if (order == LINK_FIRST)
          release dut.u_cfg_reset.stage1;
      end
      begin
        // two clk edges are shorter than one cfg_clk period, so the core leaves before the second copy
        if (core == CORE_BETWEEN)
          @(posedge dut.rst_cfg_n or posedge dut.rst_link_n);
        if (core == CORE_LAST)
          repeat (10) @(posedge cfg_clk);
        #1.0;
        if (core != CORE_FIRST)
          release dut.u_core_reset.stage1;
      end
    join
  endtask

  task automatic run_case(input access_t access, input order_t order, input core_t core, input int index);
    logic [31:0] bank_value;
    logic [31:0] expected;
    logic [11:0] addr;
    logic [31:0] rdata;
    realtime     first;
    realtime     last;
    int          waited;

    label = $sformatf("%s %s %s", access.name(), order.name(), core.name());
    bank_value = 32'h5a00_0000 | index;
    case (access)
      WRITE_SLOT: begin addr = SLOT_CFG0; expected = 32'h0; end
      READ_ID:    begin addr = ID; expected = ID_VALUE; end
      READ_BANK:  begin addr = BANK_WORD; expected = bank_value; end
    endcase
    if (access == READ_BANK)
      cfg_wr(BANK_WORD, bank_value);

    // held request
    @(posedge cfg_clk);
    accesses = 0;
    cfg_req <= 1'b1;
    cfg_write <= access == WRITE_SLOT;
    cfg_addr <= addr;
    cfg_wdata <= access == WRITE_SLOT ? SLOT_VALUE : 32'h0;

    // core reset after the front end has taken the request and before the core sees it
    @(posedge cfg_clk);
    #3.0;
    check(accesses == 0 && !cfg_ack, "nothing carried out before the reset");
    rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #3.0;
    release_reset(order, core);

    waited = 0;
    while (!cfg_ack && waited < 300) begin
      @(posedge cfg_clk);
      waited++;
    end

    if (!cfg_ack) begin
      check(1'b0, "no acknowledge after the reset");
      cfg_req <= 1'b0;
      rst_n = 1'b0;
      repeat (4) @(posedge cfg_clk);
      #3.0 rst_n = 1'b1;
      repeat (4) @(posedge cfg_clk);
      return;
    end

    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
    check(rdata == expected, $sformatf("acknowledge data %h, expected %h", rdata, expected));
    check(accesses_at_ack == 1, $sformatf("%0d accesses carried out before the acknowledge", accesses_at_ack));
    if (access == WRITE_SLOT)
      check(slot_at_ack == SLOT_VALUE, $sformatf("SLOT_CFG[0] is %h as the acknowledge rises", slot_at_ack));
    if (accesses_at_ack == 1)
      check(access_write == (access == WRITE_SLOT) && access_addr == addr
            && (access != WRITE_SLOT || access_wdata == SLOT_VALUE), "access carried out as requested");

    // a late copy of the request would land here
    repeat (20) @(posedge cfg_clk);
    check(accesses == 1, $sformatf("%0d accesses carried out in all", accesses));
    if (access == WRITE_SLOT) begin
      cfg_rd(SLOT_CFG0, rdata);
      check(rdata == SLOT_VALUE, $sformatf("SLOT_CFG[0] reads %h", rdata));
    end

    // the copies left reset in the intended order
    first = cfg_release < link_release ? cfg_release : link_release;
    last = cfg_release < link_release ? link_release : cfg_release;
    case (order)
      NO_LAG:     check(link_release == cfg_release, "front-end copies leave together");
      CFG_FIRST:  check(link_release - cfg_release > 19.0 && link_release - cfg_release < 21.0,
                        "configuration copy leaves one edge first");
      LINK_FIRST: check(cfg_release - link_release > 19.0 && cfg_release - link_release < 21.0,
                        "link copy leaves one edge first");
    endcase
    case (core)
      CORE_FIRST:   check(core_release < first, "core leaves before the front end");
      CORE_BETWEEN: check(core_release > first && (order == NO_LAG || core_release < last),
                          "core leaves between the front-end copies");
      CORE_LAST:    check(core_release > last, "core leaves after the front end");
    endcase
  endtask

  initial begin
    logic [31:0] value;
    int          index;

    repeat (3) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    cfg_rd(ID, value);
    check(value == ID_VALUE, "ID after reset");

    index = 0;
    for (int access = WRITE_SLOT; access <= READ_BANK; access++)
      for (int order = NO_LAG; order <= LINK_FIRST; order++)
        for (int core = CORE_FIRST; core <= CORE_LAST; core++) begin
          run_case(access_t'(access), order_t'(order), core_t'(core), index);
          index++;
        end

    label = "end";
    $display("unit-cfg-reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "held requests across a core reset failed");
    $finish;
  end

endmodule
