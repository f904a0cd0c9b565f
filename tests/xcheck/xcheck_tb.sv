`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF = 4.069;
  localparam real CFG_HALF = 10.0;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_DISCARDS = 12'h003;
  localparam logic [11:0] ADDR_SLOT_CFG0 = 12'h008;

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

  // the clocks are unrelated, so cfg_clk starts off the clk grid
  always #CLK_HALF clk = ~clk;

  initial begin
    #3.1;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // control outputs at every edge of either clock once the resets are released
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  function automatic void check_controls(string clock_name);
    logic [11:0] controls;
    if (!checking) return;
    controls = {res_valid, res_first, res_last, cfg_ack, scan_out};
    checked++;
    if ($isunknown(controls)) begin
      if (unknown < 10) begin
        $display("%t %s edge: res_valid %b res_first %b res_last %b cfg_ack %b scan_out %b",
          $realtime, clock_name, res_valid, res_first, res_last, cfg_ack, scan_out);
      end
      unknown++;
    end
  endfunction

  always @(posedge clk) check_controls("clk");
  always @(posedge cfg_clk) check_controls("cfg_clk");

  // four-phase access, inputs driven on the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int wait_edges;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait_edges = 0;
    do begin
      @(negedge cfg_clk);
      wait_edges++;
    end while (cfg_ack !== 1'b1 && wait_edges < 100);
    if (cfg_ack !== 1'b1) $error("XCHECK FAIL: no acknowledge for address %h", address);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    wait_edges = 0;
    do begin
      @(negedge cfg_clk);
      wait_edges++;
    end while (cfg_ack !== 1'b0 && wait_edges < 100);
    if (cfg_ack !== 1'b0) $error("XCHECK FAIL: acknowledge stuck for address %h", address);
  endtask

  task automatic beat(input logic [2:0] slot, input bit first, input bit last, input logic [47:0] data);
    @(negedge clk);
    llr_valid = 1'b1;
    llr_slot = slot;
    llr_start = first;
    llr_end = last;
    llr_data = data;
    @(negedge clk);
    llr_valid = 1'b0;
    llr_start = 1'b0;
    llr_end = 1'b0;
    llr_data = '0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    logic [31:0] read_data;

    // both resets over several edges of each clock, released away from the edges
    repeat (8) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // idle
    repeat (200) @(posedge clk);

    // register accesses
    access(1'b0, ADDR_ID, '0, read_data);
    if (read_data !== 32'h4243_4433) $error("XCHECK FAIL: ID reads %h", read_data);
    access(1'b1, ADDR_SLOT_CFG0, {1'b0, 1'b0, 10'd64, 10'd64, 10'd0}, read_data);
    access(1'b1, ADDR_DISCARDS, '0, read_data);

    // one lap of slot 0 in eight beats
    for (int index = 0; index < 8; index++) begin
      beat(3'd0, index == 0, index == 7, {8{6'(index + 1)}});
    end
    repeat (8) @(posedge clk);
    access(1'b0, ADDR_STATUS, '0, read_data);
    $display("STATUS after the beats: %h", read_data);
    if (read_data[8] !== 1'b1 || read_data[16] !== 1'b1) $error("XCHECK FAIL: slot 0 not ready and locked");
    access(1'b1, ADDR_CONTROL, 32'h0000_0100, read_data);
    access(1'b0, ADDR_SLOT_CFG0, '0, read_data);
    if ($isunknown(read_data)) $error("XCHECK FAIL: SLOT_CFG[0] reads %h", read_data);

    // idle again
    repeat (200) @(posedge clk);

    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d of %0d edges with an unknown control output", unknown, checked);
    end else begin
      $display("XCHECK PASS: %0d edges checked", checked);
    end
    $finish;
  end

endmodule
