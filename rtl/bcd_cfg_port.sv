module bcd_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        creq_valid,
  output logic        creq_write,
  output logic [11:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        creq_done,
  input  logic [31:0] creq_rdata
);

  // front end, its reset also carries the core reset so that a pending request is sent again
  logic        req_toggle;
  logic        ack_sync;
  logic        waiting;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] rdata_hold;
  logic        take;
  logic        link_idle;

  bcd_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (link_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // the toggles follow only the core reset, so a configuration reset alone
  // changes nothing that the core end samples
  always_ff @(posedge cfg_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      req_toggle <= 1'b0;
    else if (take)
      req_toggle <= ~req_toggle;
  end

  // a new request waits until the last one is acknowledged, also one that a
  // configuration reset left unanswered. The two front-end resets both follow
  // rst_n through synchronizers of their own that may release an edge apart,
  // so a request is taken only while both are out of reset: otherwise a toggle
  // still held in reset would read as idle and acknowledge the request at once
  assign link_idle = ack_sync == req_toggle;
  assign take = cfg_rst_n & link_rst_n & cfg_req & ~waiting & ~cfg_ack & link_idle;

  // the held request follows the pins whenever the link is idle, on the core
  // reset only and with no dependence on take, so a configuration reset that
  // lands on the take edge can decide only whether the toggle moves, never
  // what the core reads
  always_ff @(posedge cfg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      held_write <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else if (cfg_req && link_idle) begin
      held_write <= cfg_write;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      waiting   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (cfg_ack) begin
      if (!cfg_req) begin
        cfg_ack   <= 1'b0;
        cfg_rdata <= '0;
      end
    end else if (waiting) begin
      if (ack_sync == req_toggle) begin
        waiting   <= 1'b0;
        cfg_ack   <= 1'b1;
        cfg_rdata <= held_write ? '0 : rdata_hold;
      end
    end else if (take) begin
      waiting <= 1'b1;
    end
  end

  // the held request must not move under an access that the core end has not
  // taken, and the core's copy must not move while the access lasts
  assert property (@(posedge cfg_clk) disable iff (!link_rst_n)
    $past(req_toggle != req_seen) && !$isunknown($past({held_write, held_addr, held_wdata}))
    |-> $stable({held_write, held_addr, held_wdata}))
    else $fatal(1, "held request changed while the core end had not taken it");

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(creq_valid) && creq_valid |-> $stable({creq_write, creq_addr, creq_wdata}))
    else $fatal(1, "core request changed while it was being carried out");

  // core end, all of it on the core reset
  logic req_sync;
  logic req_seen;
  logic accept;

  bcd_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  assign accept = ~creq_valid & (req_sync != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (accept)
        req_seen <= req_sync;
      if (creq_done)
        ack_toggle <= req_seen;
    end
  end

  logic request_clk;

  bcd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | creq_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      creq_valid <= 1'b0;
      rdata_hold <= '0;
    end else if (accept) begin
      creq_valid <= 1'b1;
    end else if (creq_done) begin
      creq_valid <= 1'b0;
      rdata_hold <= creq_rdata;
    end
  end

  // the bank window's address and data, on the bank drivers' reset
  always_ff @(posedge request_clk) begin
    if (!bank_rst_n) begin
      creq_write <= 1'b0;
      creq_addr  <= '0;
      creq_wdata <= '0;
    end else if (accept) begin
      creq_write <= held_write;
      creq_addr  <= held_addr;
      creq_wdata <= held_wdata;
    end
  end

endmodule
