module bcd_list_sort (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            freeze,
  input  logic            leaf,
  input  logic            leaf_info,
  input  logic            sort,
  input  logic            choose,
  input  logic            clear,
  input  logic [3:0]      leaf_sign,
  input  logic [3:0][6:0] leaf_mag,
  input  logic [3:0]      pass,
  output logic [7:0]      sel,
  output logic [3:0]      decision,
  output logic [11:0]     metric,
  output logic [1:0]      chosen,
  output logic            fail
);

  logic [3:0][11:0] pm;
  logic [7:0][11:0] cand;
  logic [7:0][11:0] cand_q;
  logic [27:0]      le;
  logic [27:0]      le_q;

  // candidates 2p (bit 0) and 2p+1 (bit 1) with their pairwise order
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [12:0] sum;
      logic [11:0] worse;
      sum = {1'b0, pm[p]} + 13'(leaf_mag[p]);
      worse = sum[12] ? 12'hfff : sum[11:0];
      cand[2*p]   = leaf_sign[p] ? worse : pm[p];
      cand[2*p+1] = leaf_sign[p] ? pm[p] : worse;
    end
    for (int c = 0, n = 0; c < 8; c++)
      for (int d = c + 1; d < 8; d++, n++)
        le[n] = cand[c] <= cand[d];
  end

  // rank of each candidate, the four best survive
  logic [7:0][2:0] rank;
  logic [3:0][7:0] win;
  logic [7:0] sort_sel;
  logic [3:0] sort_bit;
  logic [3:0][11:0] sort_metric;

  logic [7:0][7:0] beaten;

  always_comb begin
    beaten = '0;
    for (int c = 0, n = 0; c < 8; c++)
      for (int d = c + 1; d < 8; d++, n++) begin
        beaten[d][c] = le_q[n];
        beaten[c][d] = !le_q[n];
      end
    for (int c = 0; c < 8; c++) begin
      rank[c] = '0;
      for (int d = 0; d < 8; d++)
        rank[c] = rank[c] + 3'(beaten[c][d]);
    end
    for (int r = 0; r < 4; r++) begin
      sort_sel[2*r +: 2] = '0;
      sort_bit[r] = 1'b0;
      sort_metric[r] = '0;
      for (int c = 0; c < 8; c++) begin
        win[r][c] = rank[c] == 3'(r);
        sort_sel[2*r +: 2] = sort_sel[2*r +: 2] | ({2{win[r][c]}} & 2'(c >> 1));
        sort_bit[r] = sort_bit[r] | (win[r][c] & c[0]);
        sort_metric[r] = sort_metric[r] | ({12{win[r][c]}} & cand_q[c]);
      end
    end
  end

  // final choice: lowest metric among the paths that pass, or among all
  logic any_pass;
  logic [3:0] eligible;
  logic [3:0] best;
  logic [1:0] best_index;

  always_comb begin
    any_pass = |pass;
    eligible = any_pass ? pass : 4'hf;
    for (int p = 0; p < 4; p++) begin
      best[p] = eligible[p];
      for (int q = 0; q < 4; q++)
        if (q < p)
          best[p] = best[p] & (!eligible[q] | (pm[p] < pm[q]));
        else if (q > p)
          best[p] = best[p] & (!eligible[q] | (pm[p] <= pm[q]));
    end
    best_index = best[1] ? 2'd1 : best[2] ? 2'd2 : best[3] ? 2'd3 : 2'd0;
  end

  always_comb begin
    if (sort) begin
      sel = sort_sel;
      decision = sort_bit;
    end else begin
      sel = {2'd3, 2'd2, 2'd1, choose ? best_index : 2'd0};
      decision = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_q <= '0;
      le_q <= '0;
    end else if (!freeze && leaf) begin
      cand_q <= cand;
      le_q <= le;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm <= {12'hfff, 12'hfff, 12'hfff, 12'h000};
      chosen <= '0;
      fail <= 1'b0;
    end else if (!freeze) begin
      if (clear) begin
        pm <= {12'hfff, 12'hfff, 12'hfff, 12'h000};
        chosen <= '0;
        fail <= 1'b0;
      end else if (choose) begin
        pm[0] <= pm[best_index];
        chosen <= best_index;
        fail <= !any_pass;
      end else if (sort)
        pm <= sort_metric;
      else if (leaf && !leaf_info)
        for (int p = 0; p < 4; p++)
          pm[p] <= cand[2*p];
    end
  end

  assign metric = pm[0];

endmodule
