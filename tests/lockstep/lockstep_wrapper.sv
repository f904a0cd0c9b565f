module lahti_bcd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic [2:0]  llr_slot,
  input  logic        llr_start,
  input  logic        llr_end,

  output logic        res_valid,
  output logic        res_first,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic        res_valid;
    logic        res_first;
    logic        res_last;
    logic [63:0] res_data;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [7:0]  scan_out;
  } outputs_t;

  wire outputs_t reference;
  wire outputs_t current;

  // both copies
  ref_lahti_bcd u_reference (
    .*,
    .res_valid (reference.res_valid),
    .res_first (reference.res_first),
    .res_last  (reference.res_last),
    .res_data  (reference.res_data),
    .cfg_ack   (reference.cfg_ack),
    .cfg_rdata (reference.cfg_rdata),
    .scan_out  (reference.scan_out)
  );

  cur_lahti_bcd u_current (
    .*,
    .res_valid (current.res_valid),
    .res_first (current.res_first),
    .res_last  (current.res_last),
    .res_data  (current.res_data),
    .cfg_ack   (current.cfg_ack),
    .cfg_rdata (current.cfg_rdata),
    .scan_out  (current.scan_out)
  );

  assign {res_valid, res_first, res_last, res_data, cfg_ack, cfg_rdata, scan_out} = current;

  // comparison
  localparam int SHOWN = 10;

  longint edges = 0;
  longint differences = 0;

  function automatic string show(int width, logic [63:0] value);
    string text = $sformatf("%h", value);
    if (width == 1)
      return $sformatf("%b", value[0]);
    return $sformatf("%0d'h%s", width, text.substr(16 - (width + 3) / 4, 15));
  endfunction

  function automatic void check(string clock_edge, string port, int width, logic [63:0] expected, logic [63:0] found);
    if (expected !== found) begin
      differences++;
      if (differences <= SHOWN)
        $display("LOCKSTEP FAIL at %0.3f ns (%s): %s reference %s, current %s",
                 $realtime, clock_edge, port, show(width, expected), show(width, found));
    end
  endfunction

  function automatic void compare(string clock_edge, outputs_t expected, outputs_t found);
    edges++;
    check(clock_edge, "res_valid", 1, expected.res_valid, found.res_valid);
    check(clock_edge, "res_first", 1, expected.res_first, found.res_first);
    check(clock_edge, "res_last", 1, expected.res_last, found.res_last);
    check(clock_edge, "res_data", 64, expected.res_data, found.res_data);
    check(clock_edge, "cfg_ack", 1, expected.cfg_ack, found.cfg_ack);
    check(clock_edge, "cfg_rdata", 32, expected.cfg_rdata, found.cfg_rdata);
    check(clock_edge, "scan_out", 8, expected.scan_out, found.scan_out);
  endfunction

  // The outputs are sampled as they stood just before each edge. Inside the current copy a gated
  // clock reaches its registers a few delta cycles after the edge, so sampling in the edge's own
  // time step would race against them.
  clocking core_edges @(posedge clk or negedge clk);
    input #1step reference, current;
  endclocking

  clocking cfg_edges @(posedge cfg_clk or negedge cfg_clk);
    input #1step reference, current;
  endclocking

  always @(core_edges)
    compare(clk ? "clk rising" : "clk falling", core_edges.reference, core_edges.current);

  always @(cfg_edges)
    compare(cfg_clk ? "cfg_clk rising" : "cfg_clk falling", cfg_edges.reference, cfg_edges.current);

  final
    $display("LOCKSTEP: %0d edges compared, %0d differences", edges, differences);

endmodule
