module bcd_metal_revision (
  output logic [2:0] revision
);

  // both tie nets stay in the layout, so a metal-only change can move any bit to the other one
  logic high;
  logic low;

  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign revision = {low, low, high};

endmodule
