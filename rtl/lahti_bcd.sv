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

  // 32 units came nearer the cell estimate at the first synthesis (55,067 cells against 58,748)
  localparam int ACS_UNITS = 32;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets, the register port's own ones also follow the other domain's pin
  logic rst_core_n;
  logic rst_bank_n;
  logic bank_open;
  logic rst_cfg_n;
  logic rst_link_n;
  logic either_rst_n;

  assign either_rst_n = rst_n & cfg_rst_n;

  // the registers that drive the llr banks take their reset only at an edge, so
  // that a reset landing next to a bank write cannot change its address or data
  bcd_reset_sync #(.EDGE_COPY(1'b1)) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rst_core_n),
    .edge_rst_n  (rst_bank_n),
    .edge_open   (bank_open)
  );

  bcd_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .async_rst_n (either_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rst_cfg_n),
    .edge_rst_n  (),
    .edge_open   ()
  );

  bcd_reset_sync u_link_reset (
    .clk         (cfg_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rst_link_n),
    .edge_rst_n  (),
    .edge_open   ()
  );

  // register port
  logic        creq_valid;
  logic        creq_write;
  logic [11:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        creq_done;
  logic [31:0] creq_rdata;

  bcd_cfg_port u_cfg_port (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .bank_rst_n       (rst_bank_n),
    .link_rst_n       (rst_link_n),
    .scan_en          (scan_en),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (rst_cfg_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .creq_valid       (creq_valid),
    .creq_write       (creq_write),
    .creq_addr        (creq_addr),
    .creq_wdata       (creq_wdata),
    .creq_done        (creq_done),
    .creq_rdata       (creq_rdata)
  );

  // scheduler
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic [255:0] slot_cfg;
  logic [7:0]   slot_lock;
  logic [1:0]   beat_read;
  logic [1:0]   beat_mid;
  logic [1:0]   beat_write;
  logic [7:0]   beat_addr;
  logic [63:0]  beat_sum;
  logic [1:0]   cfg_go;
  logic         slot_set;
  logic [2:0]   slot_set_index;
  logic         discard;
  logic         freeze;
  logic         lap_overrun;
  logic         own_next;
  logic         bank_next;
  logic         job_start;
  logic [1:0]   job_type;
  logic [2:0]   job_slot;
  logic [6:0]   job_k;
  logic [8:0]   job_table;
  logic [23:0]  job_syndrome;
  logic [9:0]   slot_lap_start;
  logic [9:0]   slot_lap_length;
  logic [9:0]   slot_fill_end;
  logic         job_clear;
  logic         job_running;
  logic         packet_empty;
  logic         packet_load;
  logic [63:0]  packet_header;
  logic [1:0]   packet_words;

  logic         eng_done;
  logic [1:0]   eng_verdict;
  logic [1:0]   eng_path;
  logic [11:0]  eng_metric;
  logic [127:0] eng_payload;
  logic         eng_rd;
  logic         eng_wr;
  logic [8:0]   eng_addr;
  logic [63:0]  eng_wdata;
  logic [63:0]  eng_bm;
  logic [63:0]  eng_rdata;

  bcd_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .bank_rst_n      (rst_bank_n),
    .scan_en         (scan_en),
    .creq_valid      (creq_valid),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .slot_cfg        (slot_cfg),
    .slot_lock       (slot_lock),
    .beat_read       (beat_read),
    .beat_mid        (beat_mid),
    .slot_set        (slot_set),
    .slot_set_index  (slot_set_index),
    .discard         (discard),
    .freeze          (freeze),
    .lap_overrun     (lap_overrun),
    .own_next        (own_next),
    .bank_next       (bank_next),
    .job_start       (job_start),
    .job_type        (job_type),
    .job_slot        (job_slot),
    .job_k           (job_k),
    .job_table       (job_table),
    .job_syndrome    (job_syndrome),
    .slot_lap_start  (slot_lap_start),
    .slot_lap_length (slot_lap_length),
    .slot_fill_end   (slot_fill_end),
    .job_clear       (job_clear),
    .job_running     (job_running),
    .eng_done        (eng_done),
    .eng_verdict     (eng_verdict),
    .eng_path        (eng_path),
    .eng_metric      (eng_metric),
    .packet_empty    (packet_empty),
    .packet_load     (packet_load),
    .packet_header   (packet_header),
    .packet_words    (packet_words)
  );

  // ingest combiner
  logic [63:0] bank_capture0;
  logic [63:0] bank_capture1;

  bcd_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bank_rst_n     (rst_bank_n),
    .scan_en        (scan_en),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_slot       (llr_slot),
    .llr_start      (llr_start),
    .llr_end        (llr_end),
    .slot_cfg       (slot_cfg),
    .slot_lock      (slot_lock),
    .own_next       (own_next),
    .bank_next      (bank_next),
    .creq_window    (creq_valid & creq_addr[11]),
    .creq_bank      (creq_addr[10]),
    .bank_capture0  (bank_capture0),
    .bank_capture1  (bank_capture1),
    .beat_read      (beat_read),
    .beat_mid       (beat_mid),
    .beat_write     (beat_write),
    .beat_addr      (beat_addr),
    .beat_sum       (beat_sum),
    .cfg_go         (cfg_go),
    .slot_set       (slot_set),
    .slot_set_index (slot_set_index),
    .discard        (discard),
    .freeze         (freeze),
    .lap_overrun    (lap_overrun)
  );

  // llr banks
  logic [1:0]       bank_men;
  logic [1:0]       bank_wen;
  logic [1:0]       bank_ren;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][63:0] bank_din;
  logic [1:0][63:0] bank_bm;
  logic [1:0][63:0] bank_dout;
  logic [1:0]       port_done;
  logic [1:0][31:0] port_rdata;
  logic [1:0][63:0] port_eng_rdata;

  bcd_llr_port u_llr_port0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bank_rst_n (rst_bank_n),
    .bank_open  (bank_open),
    .scan_en    (scan_en),
    .freeze     (freeze),
    .beat_read  (beat_read[0]),
    .beat_write (beat_write[0]),
    .beat_addr  (beat_addr),
    .beat_sum   (beat_sum),
    .capture    (bank_capture0),
    .cfg_go     (cfg_go[0]),
    .creq_write (creq_write),
    .creq_addr  (creq_addr[9:0]),
    .creq_wdata (creq_wdata),
    .cfg_done   (port_done[0]),
    .cfg_rdata  (port_rdata[0]),
    .job_here   (~job_slot[2]),
    .eng_rd     (eng_rd),
    .eng_wr     (eng_wr),
    .eng_addr   (eng_addr),
    .eng_wdata  (eng_wdata),
    .eng_bm     (eng_bm),
    .eng_rdata  (port_eng_rdata[0]),
    .sram_men   (bank_men[0]),
    .sram_wen   (bank_wen[0]),
    .sram_ren   (bank_ren[0]),
    .sram_addr  (bank_addr[0]),
    .sram_din   (bank_din[0]),
    .sram_bm    (bank_bm[0]),
    .sram_dout  (bank_dout[0])
  );

  bcd_llr_port u_llr_port1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .bank_rst_n (rst_bank_n),
    .bank_open  (bank_open),
    .scan_en    (scan_en),
    .freeze     (freeze),
    .beat_read  (beat_read[1]),
    .beat_write (beat_write[1]),
    .beat_addr  (beat_addr),
    .beat_sum   (beat_sum),
    .capture    (bank_capture1),
    .cfg_go     (cfg_go[1]),
    .creq_write (creq_write),
    .creq_addr  (creq_addr[9:0]),
    .creq_wdata (creq_wdata),
    .cfg_done   (port_done[1]),
    .cfg_rdata  (port_rdata[1]),
    .job_here   (job_slot[2]),
    .eng_rd     (eng_rd),
    .eng_wr     (eng_wr),
    .eng_addr   (eng_addr),
    .eng_wdata  (eng_wdata),
    .eng_bm     (eng_bm),
    .eng_rdata  (port_eng_rdata[1]),
    .sram_men   (bank_men[1]),
    .sram_wen   (bank_wen[1]),
    .sram_ren   (bank_ren[1]),
    .sram_addr  (bank_addr[1]),
    .sram_din   (bank_din[1]),
    .sram_bm    (bank_bm[1]),
    .sram_dout  (bank_dout[1])
  );

  bcd_sram_512x64 u_llr_bank0 (
    .clk  (clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .bm   (bank_bm[0]),
    .dout (bank_dout[0])
  );

  bcd_sram_512x64 u_llr_bank1 (
    .clk  (clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .bm   (bank_bm[1]),
    .dout (bank_dout[1])
  );

  assign eng_rdata = job_slot[2] ? port_eng_rdata[1] : port_eng_rdata[0];

  // register access done by whichever unit served it
  assign creq_done = reg_done | port_done[0] | port_done[1];
  assign creq_rdata = reg_rdata
                    | (port_done[0] ? port_rdata[0] : 32'h0)
                    | (port_done[1] ? port_rdata[1] : 32'h0);

  // engine branches, each open from its job's start edge to its completion edge
  logic polar_clk;
  logic viterbi_clk;

  bcd_clock_gate u_polar_gate (
    .clk         (clk),
    .enable      (((job_start | job_running) & ~job_type[1]) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (polar_clk)
  );

  bcd_clock_gate u_viterbi_gate (
    .clk         (clk),
    .enable      (((job_start | job_running) & job_type[1]) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (viterbi_clk)
  );

  // polar engine and its path memories
  logic         polar_done;
  logic [1:0]   polar_verdict;
  logic [1:0]   polar_path;
  logic [11:0]  polar_metric;
  logic [127:0] polar_payload;
  logic         polar_rd;
  logic         polar_wr;
  logic [8:0]   polar_addr;
  logic [63:0]  polar_wdata;
  logic [63:0]  polar_bm;
  logic [3:0]   path_mem_men;
  logic [3:0]   path_mem_wen;
  logic [3:0]   path_mem_ren;
  logic [23:0]  path_mem_addr;
  logic [255:0] path_mem_din;
  logic [255:0] path_mem_bm;
  logic [255:0] path_mem_dout;

  bcd_polar u_polar (
    .clk             (polar_clk),
    .rst_n           (rst_core_n),
    .bank_rst_n      (rst_bank_n),
    .scan_en         (scan_en),
    .freeze          (freeze),
    .job_start       (job_start & ~job_type[1]),
    .job_type        (job_type),
    .job_slot        (job_slot),
    .job_k           (job_k),
    .job_table       (job_table),
    .job_syndrome    (job_syndrome),
    .slot_lap_start  (slot_lap_start),
    .slot_lap_length (slot_lap_length),
    .slot_fill_end   (slot_fill_end),
    .job_clear       (job_clear),
    .eng_done        (polar_done),
    .eng_verdict     (polar_verdict),
    .eng_path        (polar_path),
    .eng_metric      (polar_metric),
    .eng_payload     (polar_payload),
    .eng_rd          (polar_rd),
    .eng_wr          (polar_wr),
    .eng_addr        (polar_addr),
    .eng_wdata       (polar_wdata),
    .eng_bm          (polar_bm),
    .eng_rdata       (eng_rdata),
    .path_mem_men    (path_mem_men),
    .path_mem_wen    (path_mem_wen),
    .path_mem_ren    (path_mem_ren),
    .path_mem_addr   (path_mem_addr),
    .path_mem_din    (path_mem_din),
    .path_mem_bm     (path_mem_bm),
    .path_mem_dout   (path_mem_dout)
  );

  bcd_sram_64x64 u_path_mem0 (
    .clk  (polar_clk),
    .men  (path_mem_men[0]),
    .wen  (path_mem_wen[0]),
    .ren  (path_mem_ren[0]),
    .addr (path_mem_addr[5:0]),
    .din  (path_mem_din[63:0]),
    .bm   (path_mem_bm[63:0]),
    .dout (path_mem_dout[63:0])
  );

  bcd_sram_64x64 u_path_mem1 (
    .clk  (polar_clk),
    .men  (path_mem_men[1]),
    .wen  (path_mem_wen[1]),
    .ren  (path_mem_ren[1]),
    .addr (path_mem_addr[11:6]),
    .din  (path_mem_din[127:64]),
    .bm   (path_mem_bm[127:64]),
    .dout (path_mem_dout[127:64])
  );

  bcd_sram_64x64 u_path_mem2 (
    .clk  (polar_clk),
    .men  (path_mem_men[2]),
    .wen  (path_mem_wen[2]),
    .ren  (path_mem_ren[2]),
    .addr (path_mem_addr[17:12]),
    .din  (path_mem_din[191:128]),
    .bm   (path_mem_bm[191:128]),
    .dout (path_mem_dout[191:128])
  );

  bcd_sram_64x64 u_path_mem3 (
    .clk  (polar_clk),
    .men  (path_mem_men[3]),
    .wen  (path_mem_wen[3]),
    .ren  (path_mem_ren[3]),
    .addr (path_mem_addr[23:18]),
    .din  (path_mem_din[255:192]),
    .bm   (path_mem_bm[255:192]),
    .dout (path_mem_dout[255:192])
  );

  // viterbi engine and its survivor memory
  logic         viterbi_done;
  logic [1:0]   viterbi_verdict;
  logic [1:0]   viterbi_path;
  logic [11:0]  viterbi_metric;
  logic [127:0] viterbi_payload;
  logic         viterbi_rd;
  logic         viterbi_wr;
  logic [8:0]   viterbi_addr;
  logic [63:0]  viterbi_wdata;
  logic [63:0]  viterbi_bm;
  logic         survivor_men;
  logic         survivor_wen;
  logic         survivor_ren;
  logic [7:0]   survivor_addr;
  logic [63:0]  survivor_din;
  logic [63:0]  survivor_bm;
  logic [63:0]  survivor_dout;

  bcd_viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk             (viterbi_clk),
    .rst_n           (rst_core_n),
    .bank_rst_n      (rst_bank_n),
    .scan_en         (scan_en),
    .freeze          (freeze),
    .job_start       (job_start & job_type[1]),
    .job_type        (job_type),
    .job_slot        (job_slot),
    .job_k           (job_k),
    .job_syndrome    (job_syndrome),
    .slot_lap_length (slot_lap_length),
    .slot_fill_end   (slot_fill_end),
    .job_clear       (job_clear),
    .eng_done        (viterbi_done),
    .eng_verdict     (viterbi_verdict),
    .eng_path        (viterbi_path),
    .eng_metric      (viterbi_metric),
    .eng_payload     (viterbi_payload),
    .eng_rd          (viterbi_rd),
    .eng_wr          (viterbi_wr),
    .eng_addr        (viterbi_addr),
    .eng_wdata       (viterbi_wdata),
    .eng_bm          (viterbi_bm),
    .eng_rdata       (eng_rdata),
    .survivor_men    (survivor_men),
    .survivor_wen    (survivor_wen),
    .survivor_ren    (survivor_ren),
    .survivor_addr   (survivor_addr),
    .survivor_din    (survivor_din),
    .survivor_bm     (survivor_bm),
    .survivor_dout   (survivor_dout)
  );

  bcd_sram_256x64 u_survivor (
    .clk  (viterbi_clk),
    .men  (survivor_men),
    .wen  (survivor_wen),
    .ren  (survivor_ren),
    .addr (survivor_addr),
    .din  (survivor_din),
    .bm   (survivor_bm),
    .dout (survivor_dout)
  );

  // the idle engine drives zeros
  assign eng_done    = polar_done | viterbi_done;
  assign eng_verdict = polar_verdict | viterbi_verdict;
  assign eng_path    = polar_path | viterbi_path;
  assign eng_metric  = polar_metric | viterbi_metric;
  assign eng_payload = polar_payload | viterbi_payload;
  assign eng_rd      = polar_rd | viterbi_rd;
  assign eng_wr      = polar_wr | viterbi_wr;
  assign eng_addr    = polar_addr | viterbi_addr;
  assign eng_wdata   = polar_wdata | viterbi_wdata;
  assign eng_bm      = polar_bm | viterbi_bm;

  // result unit
  bcd_result u_result (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .packet_load    (packet_load),
    .packet_header  (packet_header),
    .packet_payload (eng_payload),
    .packet_words   (packet_words),
    .packet_empty   (packet_empty),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

endmodule
