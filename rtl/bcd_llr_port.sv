module bcd_llr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_rst_n,
  input  logic        bank_open,
  input  logic        scan_en,
  input  logic        freeze,

  input  logic        beat_read,
  input  logic        beat_write,
  input  logic [7:0]  beat_addr,
  input  logic [63:0] beat_sum,
  output logic [63:0] capture,

  input  logic        cfg_go,
  input  logic        creq_write,
  input  logic [9:0]  creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  input  logic        job_here,
  input  logic        eng_rd,
  input  logic        eng_wr,
  input  logic [8:0]  eng_addr,
  input  logic [63:0] eng_wdata,
  input  logic [63:0] eng_bm,
  output logic [63:0] eng_rdata,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  output logic [63:0] sram_bm,
  input  logic [63:0] sram_dout
);

  // arbitration, every select comes from a register
  logic beat_go;
  logic eng_go;
  logic eng_write;

  assign beat_go = beat_read | beat_write;
  assign eng_go = job_here & ~freeze & (eng_rd | eng_wr);
  assign eng_write = eng_go & eng_wr;

  // a macro input that no access uses keeps the beat's value, so it moves only with the beat's sum
  logic access_men;
  logic access_wen;
  logic access_ren;

  always_comb begin
    if (beat_go) begin
      access_men = 1'b1;
      access_wen = beat_write;
      access_ren = beat_read;
      sram_addr = {1'b0, beat_addr};
      sram_din  = beat_sum;
      sram_bm   = '1;
    end else if (cfg_go) begin
      access_men = 1'b1;
      access_wen = creq_write;
      access_ren = ~creq_write;
      sram_addr = creq_addr[9:1];
      if (creq_write) begin
        sram_din = {creq_wdata, creq_wdata};
        sram_bm  = creq_addr[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
      end else begin
        sram_din = beat_sum;
        sram_bm  = '1;
      end
    end else begin
      access_men = eng_go;
      access_wen = eng_write;
      access_ren = eng_go & eng_rd;
      sram_addr = eng_go ? eng_addr : {1'b0, beat_addr};
      sram_din  = eng_write ? eng_wdata : beat_sum;
      sram_bm   = eng_write ? eng_bm : '1;
    end
  end

  // every register behind these pins takes its reset at an edge. The enables
  // also drop at the edge after the reset is asserted, because the drivers'
  // inputs may have been clearing as they loaded at the edge before
  assign sram_men = access_men & bank_open;
  assign sram_wen = access_wen & bank_open;
  assign sram_ren = access_ren & bank_open;

  // the freeze must cover every edge that a beat or the register port takes,
  // or the running job's request at that edge is lost
  assert property (@(posedge clk) disable iff (!rst_n) !(eng_go && (beat_go || cfg_go)))
    else $fatal(1, "bank port dropped an engine request at an unfrozen edge");

  // which requester the last read was for
  logic capture_load;
  logic engine_load;
  logic frozen_before;
  logic cfg_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load  <= 1'b0;
      engine_load   <= 1'b0;
      frozen_before <= 1'b0;
      cfg_step      <= 1'b0;
      cfg_done      <= 1'b0;
    end else begin
      capture_load  <= beat_read | (cfg_go & ~creq_write);
      engine_load   <= eng_go & eng_rd;
      frozen_before <= freeze;
      cfg_step      <= cfg_go;
      cfg_done      <= cfg_step;
    end
  end

  // combiner and register port share one capture register, their reads never
  // land on the same edge and each value is used before the other can load
  logic capture_clk;

  bcd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // the combiner's sum comes from the capture
  always_ff @(posedge capture_clk) begin
    if (!bank_rst_n)
      capture <= '0;
    else
      capture <= sram_dout;
  end

  assign cfg_rdata = creq_addr[0] ? capture[63:32] : capture[31:0];

  // engine capture, loaded after every engine read whatever the freeze
  logic        engine_clk;
  logic [63:0] engine_capture;

  bcd_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_load),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n)
      engine_capture <= '0;
    else
      engine_capture <= sram_dout;
  end

  // the capture reloads at a frozen edge after a read at the edge before, so
  // keep the word that the engine has not sampled yet
  logic        hold_clk;
  logic [63:0] engine_hold;

  bcd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (freeze & ~frozen_before),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      engine_hold <= '0;
    else
      engine_hold <= engine_capture;
  end

  assign eng_rdata = frozen_before ? engine_hold : engine_capture;

endmodule
