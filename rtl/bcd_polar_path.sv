module bcd_polar_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [9:2]         level,
  input  logic               pe_g,
  input  logic [5:0]         pe_index,
  input  logic               copy,
  input  logic [7:0]         llr_en,
  input  logic [1:0]         din_en,
  input  logic               cap_en,
  input  logic [8:0]         ps_en,
  input  logic [8:0]         ps_clear,
  input  logic [255:0]       ps_mask,
  input  logic               dec_en,
  input  logic               syn_en,
  input  logic               clear,
  input  logic [95:0]        q_hot,
  input  logic [23:0]        column,
  input  logic [23:0]        expected,
  input  logic [1:0]         sel,
  input  logic               decision,
  input  logic [1:0]         mem_sel,
  input  logic [3:0][510:0]  ps_all,
  input  logic [3:0][239:0]  llr_all,
  input  logic [3:0][95:0]   dec_all,
  input  logic [3:0][23:0]   syn_all,
  input  logic [3:0][63:0]   cap_all,
  input  logic [127:0]       bank_pair,
  input  logic [63:0]        mem_dout,
  output logic [510:0]       ps,
  output logic [239:0]       llr,
  output logic [95:0]        dec,
  output logic [23:0]        syn,
  output logic [63:0]        cap,
  output logic [63:0]        din,
  output logic               leaf_sign,
  output logic [6:0]         leaf_mag,
  output logic               pass
);

  // small nodes: llr k in bits 8k+7:8k, node 2 at 0, node 4 at 2, node 8 at 6, node 16 at 14
  logic [1:0][7:0]  n2;
  logic [3:0][7:0]  n4;
  logic [7:0][7:0]  n8;
  logic [15:0][7:0] n16;

  assign n2  = llr[15:0];
  assign n4  = llr[47:16];
  assign n8  = llr[111:48];
  assign n16 = llr[239:112];

  // partial sums of the left children, level s at 2^s-1
  logic [0:0]   ps0;
  logic [1:0]   ps1;
  logic [3:0]   ps2;
  logic [7:0]   ps3;
  logic [15:0]  ps4;
  logic [31:0]  ps5;
  logic [63:0]  ps6;
  logic [127:0] ps7;
  logic [255:0] ps8;

  assign ps0 = ps[0];
  assign ps1 = ps[2:1];
  assign ps2 = ps[6:3];
  assign ps3 = ps[14:7];
  assign ps4 = ps[30:15];
  assign ps5 = ps[62:31];
  assign ps6 = ps[126:63];
  assign ps7 = ps[254:127];
  assign ps8 = ps[510:255];

  // pe operands
  logic [63:0] cap_read;
  logic [3:0][7:0] pe_a;
  logic [3:0][7:0] pe_b;
  logic [3:0] pe_u;
  logic [3:0][7:0] pe_o;

  assign cap_read = cap_all[mem_sel];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pe_a[k] = '0;
      pe_b[k] = '0;
      if (level[9]) begin
        pe_a[k] = bank_pair[8*(4*pe_index[0] + k) +: 8];
        pe_b[k] = bank_pair[64 + 8*(4*pe_index[0] + k) +: 8];
      end
      if (level[8] | level[7] | level[6] | level[5]) begin
        pe_a[k] = cap_read[8*k +: 8];
        pe_b[k] = cap_read[32 + 8*k +: 8];
      end
      if (level[4]) begin
        pe_a[k] = n16[4*pe_index[0] + k];
        pe_b[k] = n16[8 + 4*pe_index[0] + k];
      end
      if (level[3]) begin
        pe_a[k] = n8[k];
        pe_b[k] = n8[4 + k];
      end
      if (level[2]) begin
        pe_a[k] = n4[k % 2];
        pe_b[k] = n4[2 + k % 2];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      pe_u[k] = (level[9] & ps8[{pe_index[5:0], 2'(k)}])
              | (level[8] & ps7[{pe_index[4:0], 2'(k)}])
              | (level[7] & ps6[{pe_index[3:0], 2'(k)}])
              | (level[6] & ps5[{pe_index[2:0], 2'(k)}])
              | (level[5] & ps4[{pe_index[1:0], 2'(k)}])
              | (level[4] & ps3[{pe_index[0], 2'(k)}])
              | (level[3] & ps2[k])
              | (level[2] & ps1[k % 2]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_pe
    bcd_polar_pe u_pe (
      .a (pe_a[k]),
      .b (pe_b[k]),
      .g (pe_g),
      .u (pe_u[k]),
      .o (pe_o[k])
    );
  end

  // leaf llr as sign and magnitude
  logic [7:0] leaf_a_mag;
  logic [7:0] leaf_b_mag;
  logic [7:0] leaf_f_mag;
  logic [8:0] leaf_sum;
  logic [7:0] leaf_sum_mag;

  assign leaf_a_mag = n2[0][7] ? -n2[0] : n2[0];
  assign leaf_b_mag = n2[1][7] ? -n2[1] : n2[1];
  assign leaf_f_mag = (leaf_a_mag < leaf_b_mag) ? leaf_a_mag : leaf_b_mag;
  assign leaf_sum = ps0[0] ? {n2[1][7], n2[1]} - {n2[0][7], n2[0]} : {n2[1][7], n2[1]} + {n2[0][7], n2[0]};
  assign leaf_sum_mag = leaf_sum[8] ? 8'(-leaf_sum) : leaf_sum[7:0];

  always_comb begin
    if (pe_g) begin
      leaf_sign = leaf_sum[8];
      leaf_mag = leaf_sum_mag[7] ? 7'd127 : leaf_sum_mag[6:0];
    end else begin
      leaf_sign = n2[0][7] ^ n2[1][7];
      leaf_mag = leaf_f_mag[7] ? 7'd127 : leaf_f_mag[6:0];
    end
  end

  // small node llrs, written by the pes or copied from the parent path
  logic [6:0][31:0] llr_next;
  logic [6:0][31:0] llr_copy;
  logic [15:0] n2_next;
  logic [239:0] llr_parent;

  assign llr_parent = llr_all[sel];

  always_comb begin
    for (int q = 0; q < 4; q++)
      llr_copy[q] = llr_parent[112 + 32*q +: 32];
    llr_copy[4] = llr_parent[48 +: 32];
    llr_copy[5] = llr_parent[80 +: 32];
    llr_copy[6] = llr_parent[16 +: 32];
    for (int q = 0; q < 7; q++)
      llr_next[q] = copy ? llr_copy[q] : pe_o;
    n2_next = copy ? llr_parent[15:0] : {pe_o[1], pe_o[0]};
  end

  logic [6:0][31:0] llr_group;
  logic [15:0] n2_q;

  for (genvar q = 0; q < 7; q++) begin : g_llr
    logic gclk;

    bcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (llr_en[q]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    logic [31:0] group_q;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        group_q <= '0;
      else
        group_q <= llr_next[q];
    end

    assign llr_group[q] = group_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      n2_q <= '0;
    else if (llr_en[7])
      n2_q <= n2_next;
  end

  assign llr = {llr_group[3], llr_group[2], llr_group[1], llr_group[0],
                llr_group[5], llr_group[4], llr_group[6], n2_q};

  // partial sums
  logic [510:0] ps_parent;

  assign ps_parent = ps_all[sel];

  for (genvar s = 0; s < 9; s++) begin : g_ps
    localparam int WIDTH = 1 << s;
    localparam int BASE = WIDTH - 1;
    logic [WIDTH-1:0] level_next;
    logic [WIDTH-1:0] level_q;

    always_comb begin
      for (int j = 0; j < WIDTH; j++)
        if (ps_clear[s])
          level_next[j] = (j == 0) & decision;
        else
          level_next[j] = ps_parent[BASE + j] ^ (ps_mask[j] & decision);
    end

    if (s < 3) begin : g_plain
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          level_q <= '0;
        else if (ps_en[s])
          level_q <= level_next;
      end
    end else begin : g_gated
      logic gclk;

      bcd_clock_gate u_gate (
        .clk         (clk),
        .enable      (ps_en[s]),
        .test_enable (scan_en),
        .gated_clk   (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
          level_q <= '0;
        else
          level_q <= level_next;
      end
    end

    assign ps[BASE +: WIDTH] = level_q;
  end

  // decided bits and syndrome
  logic dec_gclk;

  bcd_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_en),
    .test_enable (scan_en),
    .gated_clk   (dec_gclk)
  );

  always_ff @(posedge dec_gclk or negedge rst_n) begin
    if (!rst_n)
      dec <= '0;
    else if (clear)
      dec <= '0;
    else
      dec <= dec_all[sel] | (q_hot & {96{decision}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      syn <= '0;
    else if (syn_en) begin
      if (clear)
        syn <= '0;
      else
        syn <= syn_all[sel] ^ (column & {24{decision}});
    end
  end

  assign pass = (syn == expected);

  // own memory capture and write data
  logic cap_gclk;

  bcd_clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (cap_en),
    .test_enable (scan_en),
    .gated_clk   (cap_gclk)
  );

  always_ff @(posedge cap_gclk or negedge rst_n) begin
    if (!rst_n)
      cap <= '0;
    else
      cap <= mem_dout;
  end

  for (genvar h = 0; h < 2; h++) begin : g_din
    logic gclk;

    bcd_clock_gate u_gate (
      .clk         (clk),
      .enable      (din_en[h]),
      .test_enable (scan_en),
      .gated_clk   (gclk)
    );

    logic [31:0] half_q;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        half_q <= '0;
      else
        half_q <= pe_o;
    end

    assign din[32*h +: 32] = half_q;
  end

endmodule
