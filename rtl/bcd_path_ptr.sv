module bcd_path_ptr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       freeze,
  input  logic       copy,
  input  logic [7:0] copy_sel,
  input  logic [3:0] own,
  input  logic [3:0] read_level,
  output logic [7:0] mem_sel
);

  // stage 0..3 holds the nodes of size 32, 64, 128 and 256
  logic [3:0][3:0][1:0] ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          ptr[p][s] <= 2'(p);
    end else if (!freeze) begin
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          if (own[s])
            ptr[p][s] <= 2'(p);
          else if (copy)
            ptr[p][s] <= ptr[copy_sel[2*p +: 2]][s];
    end
  end

  always_comb begin
    mem_sel = '0;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        if (read_level[s])
          mem_sel[2*p +: 2] = mem_sel[2*p +: 2] | ptr[p][s];
  end

endmodule
