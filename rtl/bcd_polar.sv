module bcd_polar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  input  logic         scan_en,
  input  logic         freeze,
  input  logic         job_start,
  input  logic [1:0]   job_type,
  input  logic [2:0]   job_slot,
  input  logic [6:0]   job_k,
  input  logic [8:0]   job_table,
  input  logic [23:0]  job_syndrome,
  input  logic [9:0]   slot_lap_start,
  input  logic [9:0]   slot_lap_length,
  input  logic [9:0]   slot_fill_end,
  input  logic         job_clear,
  output logic         eng_done,
  output logic [1:0]   eng_verdict,
  output logic [1:0]   eng_path,
  output logic [11:0]  eng_metric,
  output logic [127:0] eng_payload,
  output logic         eng_rd,
  output logic         eng_wr,
  output logic [8:0]   eng_addr,
  output logic [63:0]  eng_wdata,
  output logic [63:0]  eng_bm,
  input  logic [63:0]  eng_rdata,
  output logic [3:0]   path_mem_men,
  output logic [3:0]   path_mem_wen,
  output logic [3:0]   path_mem_ren,
  output logic [23:0]  path_mem_addr,
  output logic [255:0] path_mem_din,
  output logic [255:0] path_mem_bm,
  input  logic [255:0] path_mem_dout
);

  logic         mem_rd;
  logic         mem_wr;
  logic [5:0]   mem_addr;
  logic [1:0]   mem_half;
  logic [127:0] bank_pair;
  logic [9:2]   level;
  logic         pe_g;
  logic [5:0]   pe_index;
  logic         leaf;
  logic         leaf_info;
  logic         sort;
  logic         choose;
  logic         clear;
  logic [7:0]   llr_en;
  logic [1:0]   din_en;
  logic         cap_en;
  logic [8:0]   ps_en;
  logic [8:0]   ps_clear;
  logic [255:0] ps_mask;
  logic [3:0]   dec_en;
  logic         syn_en;
  logic [95:0]  q_hot;
  logic [23:0]  column;
  logic [3:0]   own;
  logic [3:0]   read_level;

  logic [7:0]   sel;
  logic [3:0]   decision;
  logic [7:0]   mem_sel;
  logic         fail;

  logic [3:0][510:0] ps_all;
  logic [3:0][239:0] llr_all;
  logic [3:0][95:0]  dec_all;
  logic [3:0][23:0]  syn_all;
  logic [3:0][63:0]  cap_all;
  logic [3:0][63:0]  din_all;
  logic [3:0]        leaf_sign;
  logic [3:0][6:0]   leaf_mag;
  logic [3:0]        pass;

  bcd_polar_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_rst_n     (bank_rst_n),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .job_start      (job_start),
    .job_slot       (job_slot),
    .job_k          (job_k),
    .job_table      (job_table),
    .slot_lap_start (slot_lap_start),
    .slot_fill_end  (slot_fill_end),
    .job_clear      (job_clear),
    .done           (eng_done),
    .bank_rd        (eng_rd),
    .bank_addr      (eng_addr),
    .bank_rdata     (eng_rdata),
    .mem_rd         (mem_rd),
    .mem_wr         (mem_wr),
    .mem_addr       (mem_addr),
    .mem_half       (mem_half),
    .bank_pair      (bank_pair),
    .level          (level),
    .pe_g           (pe_g),
    .pe_index       (pe_index),
    .leaf           (leaf),
    .leaf_info      (leaf_info),
    .sort           (sort),
    .choose         (choose),
    .clear          (clear),
    .llr_en         (llr_en),
    .din_en         (din_en),
    .cap_en         (cap_en),
    .ps_en          (ps_en),
    .ps_clear       (ps_clear),
    .ps_mask        (ps_mask),
    .dec_en         (dec_en),
    .syn_en         (syn_en),
    .q_hot          (q_hot),
    .column         (column),
    .own            (own),
    .read_level     (read_level)
  );

  bcd_list_sort u_list_sort (
    .clk       (clk),
    .rst_n     (rst_n),
    .freeze    (freeze),
    .leaf      (leaf),
    .leaf_info (leaf_info),
    .sort      (sort),
    .choose    (choose),
    .clear     (clear),
    .leaf_sign (leaf_sign),
    .leaf_mag  (leaf_mag),
    .pass      (pass),
    .sel       (sel),
    .decision  (decision),
    .metric    (eng_metric),
    .chosen    (eng_path),
    .fail      (fail)
  );

  bcd_path_ptr u_path_ptr (
    .clk        (clk),
    .rst_n      (rst_n),
    .freeze     (freeze),
    .copy       (sort),
    .copy_sel   (sel),
    .own        (own),
    .read_level (read_level),
    .mem_sel    (mem_sel)
  );

  for (genvar p = 0; p < 4; p++) begin : g_path
    bcd_polar_path u_path (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .level     (level),
      .pe_g      (pe_g),
      .pe_index  (pe_index),
      .copy      (sort),
      .llr_en    (llr_en),
      .din_en    (din_en),
      .cap_en    (cap_en),
      .ps_en     (ps_en),
      .ps_clear  (ps_clear),
      .ps_mask   (ps_mask),
      .dec_en    (dec_en[p]),
      .syn_en    (syn_en),
      .clear     (clear),
      .q_hot     (q_hot),
      .column    (column),
      .expected  (job_syndrome),
      .sel       (sel[2*p +: 2]),
      .decision  (decision[p]),
      .mem_sel   (mem_sel[2*p +: 2]),
      .ps_all    (ps_all),
      .llr_all   (llr_all),
      .dec_all   (dec_all),
      .syn_all   (syn_all),
      .cap_all   (cap_all),
      .bank_pair (bank_pair),
      .mem_dout  (path_mem_dout[64*p +: 64]),
      .ps        (ps_all[p]),
      .llr       (llr_all[p]),
      .dec       (dec_all[p]),
      .syn       (syn_all[p]),
      .cap       (cap_all[p]),
      .din       (din_all[p]),
      .leaf_sign (leaf_sign[p]),
      .leaf_mag  (leaf_mag[p]),
      .pass      (pass[p])
    );
  end

  // the four memories run in lock step
  assign path_mem_men = {4{(mem_rd | mem_wr) & !freeze}};
  assign path_mem_wen = {4{mem_wr & !freeze}};
  assign path_mem_ren = {4{mem_rd & !freeze}};
  assign path_mem_addr = {4{mem_addr}};
  assign path_mem_din = din_all;
  assign path_mem_bm = {4{{32{mem_half[1]}}, {32{mem_half[0]}}}};

  assign eng_verdict = {1'b0, fail};
  assign eng_payload = {32'd0, dec_all[0]};
  assign eng_wr = 1'b0;
  assign eng_wdata = '0;
  assign eng_bm = '0;

endmodule
