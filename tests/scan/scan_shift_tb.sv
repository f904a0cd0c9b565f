`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire res_valid;
  wire res_first;
  wire res_last;
  wire [63:0] res_data;

  lahti_bcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(1'b0),
    .llr_data(48'd0),
    .llr_slot(3'd0),
    .llr_start(1'b0),
    .llr_end(1'b0),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(1'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int edges_to_run;

  initial begin
    edges_to_run = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 1'b0;
      end
      if (2 * length[chain] + 8 > edges_to_run) begin
        edges_to_run = 2 * length[chain] + 8;
      end
    end
  end

  // marker 1100, then alternating
  function automatic bit pattern(int edge_number);
    if (edge_number <= 2) return 1'b1;
    if (edge_number <= 4) return 1'b0;
    return edge_number[0];
  endfunction

  // in scan mode every flop follows the reset pins, the bank drivers at a clk edge, so the core reset is held
  // over one clk pulse in capture before shifting starts
  initial begin
    #4;
    clk = 1'b1;
    #4;
    clk = 1'b0;
    #2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
  end

  // cfg_clk starts six edges late and 10 ns out of phase, so a chain on the wrong clock misses its length
  initial begin
    #(2 * HALF_PERIOD);
    forever begin
      clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      #HALF_PERIOD;
    end
  end

  initial begin
    #(12 * HALF_PERIOD + 10.0);
    forever begin
      cfg_clk = 1'b1;
      #HALF_PERIOD;
      cfg_clk = 1'b0;
      #HALF_PERIOD;
    end
  end

  int mismatches [CHAINS];
  int arrival [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain == CHAINS - 1) ? cfg_clk : clk;
    int edges = 0;

    initial begin
      mismatches[chain] = 0;
      arrival[chain] = 0;
      done[chain] = 1'b0;
      scan_in[chain] = pattern(1);
    end

    always @(posedge chain_clock) begin
      if (scan_en)
        edges <= edges + 1;
    end

    // check the output of the last edge, then present the next bit
    always @(negedge chain_clock) begin
      automatic logic expected;
      if (scan_en && !done[chain]) begin
        expected = (edges < length[chain]) ? invert[chain] : pattern(edges - length[chain] + 1) ^ invert[chain];
        if (arrival[chain] == 0 && scan_out[chain] === !invert[chain]) begin
          arrival[chain] = edges;
        end
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5) begin
            $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
          end
          mismatches[chain] = mismatches[chain] + 1;
        end
        scan_in[chain] = pattern(edges + 1);
        if (edges >= edges_to_run) begin
          done[chain] = 1'b1;
        end
      end
    end
  end

  initial begin
    int failed;
    do begin
      #(2 * HALF_PERIOD);
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) failed += !done[chain];
    end while (failed != 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, marker after %0d edges, %0d mismatches in %0d edges: %s",
        chain, chain == CHAINS - 1 ? "cfg_clk" : "clk", length[chain], arrival[chain], mismatches[chain],
        edges_to_run, mismatches[chain] == 0 && arrival[chain] == length[chain] ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || arrival[chain] != length[chain]) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d chains", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
