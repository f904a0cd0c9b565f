module bcd_polar_pe (
  input  logic       [7:0] a,
  input  logic       [7:0] b,
  input  logic             g,
  input  logic             u,
  output logic       [7:0] o
);

  logic [7:0] a_mag;
  logic [7:0] b_mag;
  logic [7:0] f_mag;
  logic [6:0] f_sat;
  logic [7:0] f_out;
  logic [8:0] sum;
  logic [7:0] g_out;

  // min-sum f, zero counts as positive, saturation to 127 for two -128s
  assign a_mag = a[7] ? -a : a;
  assign b_mag = b[7] ? -b : b;
  assign f_mag = (a_mag < b_mag) ? a_mag : b_mag;
  assign f_sat = f_mag[7] ? 7'd127 : f_mag[6:0];
  assign f_out = (a[7] ^ b[7]) ? -{1'b0, f_sat} : {1'b0, f_sat};

  // g with saturation to -127..127
  assign sum = u ? {b[7], b} - {a[7], a} : {b[7], b} + {a[7], a};

  always_comb begin
    if (!sum[8] && sum[7])
      g_out = 8'sd127;
    else if (sum[8] && (!sum[7] || sum[6:0] == 7'd0))
      g_out = -8'sd127;
    else
      g_out = sum[7:0];
  end

  assign o = g ? g_out : f_out;

endmodule
